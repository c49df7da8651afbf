stage,level,run,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth,dstt_port,synth_trial,28.2,0,,,,16380.5,51832,HEAPS=3; estimate at SS with ideal clocks
synth,dstt_port,synth_trial_heaps2,1.3,0,,,,14432.5,42866,HEAPS=2 trial; not kept
synth,dstt_port,synth_trial_heaps1,11.6,0,,,,12541.9,34620,HEAPS=1 trial; not kept
synth,dstt_top,synth_trial,15.7,0,,,,5705.6,33625,partition as a black box; estimate at SS with ideal clocks
place,dstt_port,port_place_1,27.0,0,9.0,7,,17591,56314,placement parasitics at SS with ideal clocks; overflow is gcell edges of a trial global route; cells without taps
place,dstt_port,port_place_2,30.7,0,9.0,8,,17591,56314,new netlist; setup repair after detailed placement; placement parasitics at SS with ideal clocks; overflow is gcell edges of a trial global route
place,dstt_top,top_place_1,-1557,-2455010,,,,,,band 19.44 um; band registers fenced by name only; flow constraints; west block logic spread along the band
place,dstt_top,top_place_2,-1714,-288172,,,,,,func; band fences with their own gates; west stage beside the hub; 16% of the die over routing capacity
place,dstt_top,top_place_3,-661,-1850,19.7,238,,189183,42368,func; band 30.24 um; only scan_out[0..3] miss; worst other end +2.05 ps; area includes the six partitions; cells without taps
place,dstt_top,top_place_4,-27.0,-42.1,3.5,177,,,,func; scan outputs dropped from setup outside shift; worst path in the time translator's multiplier
cts,dstt_port,port_route_1,15.3,0,10.0,,,,,func; placement parasitics at SS and FF after the tree; memories on the register tree; 14 s
grt,dstt_port,port_route_1,19.9,0,10.2,10,,,,func; global route parasitics; overflow is edges over the adjusted capacity with free tracks; 15 s
route,dstt_port,port_route_1,25.5,0,0.3,10,0,,,func; extracted at SS and FF; before the routed repair
route,dstt_port,port_route_1,24.2,0,11.8,10,0,18484,64991,func; extracted at SS and FF; routed repair to 5 and 10 ps; hold at FF; cells without taps and fill; 24 s
cts,dstt_top,top_route_1,7.3,0,-8.0,,,,,func from the tree on; placement parasitics at SS and FF; 53 s
grt,dstt_top,top_route_1,-28.7,-97.2,-2.6,370,,,,func; global route parasitics; overflow is edges over the adjusted capacity with free tracks; 64 s
route,dstt_top,top_route_1,-9.8,-9.8,-22.5,298,0,,,first partition build; no routed repair; misses are macN_tready into the partitions
route,dstt_top,top_route_1,4.3,0,7.0,370,0,189056,53122,func; extracted at SS and FF; routed repair to 3 ps; area includes the six partitions; cells without taps and fill; 33 s
place,dstt_top,top_place_5_halo,-123.6,-1446,,,,,43167,flow mode at SS by the flow check; halo 4.32 um; placed partition views; 792 west block cells in the south strip; key adder paths
place,dstt_top,top_place_5,22.7,0,,,,,42328,flow mode at SS by the flow check; halo 4.32 um and west block 58.75 um; placed partition views; south strip holds port buffers only
route,dstt_top,top_place_5,4.3,0,9.7,,0,,,func; flow check on 6_final.spef at SS and FF; halo 4.32 um and west block 58.75 um; routed setup margin 10 ps; 3 ps gave -2.5 ps after fill
flat,dstt_top,flat_timing_1,-4.8,-22.8,8.0,,,,,func; flat with the six partitions on both levels' extracted wires; setup at SS and hold at FF; misses are macN_tready into the partitions and t5g_time into time_now
flat,dstt_top,flat_timing_1,7427.6,0,8.0,,,,,shift; flat with the six partitions on both levels' extracted wires; setup at SS and hold at FF
place,dstt_top,top_place_5_old,37.1,0,,,,,41885,flow mode at SS by the flow check; halo 1.08 um and west block 53.57 um; placed partition views; repeated for comparison
signoff,dstt_port,port_ir_1,33.5,0,11.7,21,0,,,before; sign-off at SS and FF; ir drop 0.547 % on VDD and 0.528 % on VSS (estimates); overflow is edges over the adjusted capacity
signoff,dstt_port,port_ir_1,27.5,0,10.8,25,0,,,register file straps at 1.08 um; ir drop 0.483 % on VDD and 0.332 % on VSS (estimates); not kept
signoff,dstt_port,port_ir_1,40.2,0,11.8,48,0,,,register file straps and core straps added beside the columns; ir drop 0.334 % on VDD and 0.332 % on VSS (estimates)
signoff,dstt_port,port_signoff_2,40.2,0,11.8,,0,9184.5,,SIGNOFF PASS; all modes and corners; IR 0.334% VDD (estimate)
route,dstt_top,top_route_2,6.7,0,2.0,,0,,,func; flow check on 6_final.spef at SS and FF; routed hold margin 10 ps (3 ps left -0.4 ps at FF after fill); on the partition of port_signoff_2
signoff,dstt_port,port_signoff_3,36.6,0,12.5,,0,9165.9,,SIGNOFF PASS with --record (record written not compared); all modes and corners; IR 0.334% VDD (estimate); after the tready change and the rebudget
route,dstt_top,top_route_3,23.3,0,9.1,,0,,,func; flow check on 6_final.spef at SS and FF; grid of top_ir_1; test control trees kept; register clock slew bound; trials b to f judged by sign-off slack electrical and clocks
signoff,dstt_port,port_signoff_4,36.6,0,12.5,,0,9165.9,,SIGNOFF PASS; record compared; the GDS that the top reads
flat,dstt_top,flat_timing_2,26.8,0,10.9,,,,,func and shift at SS and FF; all six contexts meet; cfg out of u_port1 11.3 ps over its budget and tready into u_port2 2.1 ps early with positive flat slack
signoff,dstt_top,top_signoff_1,13.6,0,10.2,,0,8387.3,344797,SIGNOFF PASS with --record (record written not compared); all modes and corners; IR 1.561% VDD 1.587% VSS (estimates); levels check on port_signoff_4
handoff,dstt_port,handoff_1,26.8,0,12.6,,,,,hand-off netlist and SPEF and SDC alone in OpenSTA; func and shift at SS and FF; 0 unconstrained endpoints; within 3.6 ps of sign-off on sign-off's SPEF; port_signoff_4 files
handoff,dstt_top,handoff_1,16.9,0,10.9,,,,,hand-off netlist and SPEF and SDC alone in OpenSTA with the partition's hand-off Liberty; 0 unconstrained endpoints; shift SS 55 ps worse on the flow's SPEF at scan_out[1]; top_signoff_1 files
signoff,both,make_signoff_1,13.6,0,10.2,,0,,,make signoff in a clean clone at 112ddd4; SIGNOFF PASS at both levels with records compared; flat timing stopped for memory at FF; 2 h 8 min
route,dstt_top,top_c,,,,,0,,,routed repair against the partition's budget views with the correlated offsets; u_port1 ready 0.3 ps early of its budget at SS (router's flat look); not kept
route,dstt_top,top_f,13.7,0,10.4,,0,,,routed repair against the budget views with the SS input hold offset at 21 ps; sign-off slack electrical and clocks pass
flat,dstt_top,flat_timing_3,23.1,0,11.2,,,,,top_f on port_signoff_4; func and shift at SS and FF; every share within the partition's budgets; cfg out of u_port1 491.0 ps; earliest tready -11.2 ps
mutants,dstt_port,mut_port,,,,,,,,sign-off mutants on the old bench; 90% and 85%; same 6 survivors as port_signoff_4; 418 s at -j 6
mutants,dstt_port,mut_port2,,,,,,,,sign-off mutants on the new bench; 93.3% (28 of 30) and 100% (20 of 20); 318 s at -j 6
mutants,dstt_top,mut_top,,,,,,,,sign-off mutants on the new bench; 96.7% (29 of 30) and 85% (17 of 20); 959 s at -j 6
ci,both,ci_mut,,,,,,,,clean-clone CI rehearsal with both levels' mutant checks; 16 passed 0 failed; 1340 s
signoff,both,make_signoff_2,13.7,0,10.4,,0,8387.4,,make signoff in a clean clone at 9d4701c; SIGNOFF PASS at both levels with records compared; equivalence own checks IR sum and flat timing pass; 9 of 9 steps; 1 h 52 min
handoff,both,handoff_2,8.8,0,11.2,,,,,make handoff and make check-handoff in the make_signoff_2 clone; 34 files; 0 unconstrained endpoints; check fails on slack gaps of the flow's SPEF (top shift SS -82.6 ps at scan_out[1])
ci,both,ci_rehearsal_3,,,,,,,,clean-clone CI at d8ed86d with the budget-view route and both mutant checks; 16 passed 0 failed; 17 min 38 s
handoff,both,handoff_3,6.7,0,11.2,,,,,make handoff and make check-handoff in the make_signoff_2 clone at 45357e4 with sign-off's SPEF handed over; check passes at every level mode and corner; top func SS 7.0 ps under sign-off
release,both,release_1,13.7,0,10.4,,0,8387.4,,make release in a clean clone at fdf2a42; SIGNOFF PASS under --release at both levels with lock judged; equivalence own checks IR sum flat timing make handoff and make check-handoff pass; 11 of 11 steps; 1 h 55 min
ci,both,ci_rehearsal_4,,,,,,,,clean-clone CI at dffbfec after the release run; 16 passed 0 failed; 16 min 40 s
flat,both,flat_timing_4,128.9,0,19.9,,,,,flat timing of the release layouts at TT in both modes; every share within budget; shift setup 7800.6; 17 min
drc,dstt_port,drc_windows_1,,,,,0,,,sign-off DRC on the release partition with seeds 1 to 8; 61 of 304 windows each; all PASS
drc,dstt_top,drc_windows_1,,,,,0,,,sign-off DRC on the release top with seed 1; 496 of 2480 windows; PASS; 60 min
ci,both,ci_rehearsal_5,,,,,,,,clean-clone CI at 0ab80ea with the release records; 16 passed 0 failed; 17 min 7 s
signoff,dstt_port,port_gate_1,31.2,0,11.2,,,9404.1,64849,memory clock gates (ICGx8DC from the leaf input) on the release 1.0 flow; signoff --only power slack clocks electrical all pass; power 37.07 mW against 108.4; 8911 hold buffers
route,dstt_port,scan_reorder_1,26.9,0,12.4,,0,9020.1,62014,scan chains restitched along the clock tree on release 1.0 RTL; flow report; hold buffers 7598 to 4983 (3144 to 103 at scan inputs)
route,dstt_top,scan_reorder_1,7.8,0,10.5,,0,8036.4,51744,top reordered on the reordered partition; flow report; hold buffers 8070 to 4159 (3104 to 47 at scan inputs)
route,dstt_top,top_grt_1,6.1,0,4.3,,0,8115.1,53664,clock trunks on M6 and M7 and estimates from the extraction rules on the release 1.0 partition; global route clock within 1% of extraction; hold buffers 8070 to 6170; flat 12.5 setup 4.9 hold with one share 0.6 ps outside
route,dstt_port,port_hold_1,12.5,0,15.1,,0,9252.1,62674,hold padding of missed ends only at global routing and after routing with a 15 ps routed margin; hold cells 8911 to 6736; sign-off setup 18.0 hold 13.1; route stage parts not taken into the flow
signoff,dstt_port,port_int_4,28.3,0,11.3,,,9022.4,61885,integration build at 8 threads: gates reorder trim and missed-only padding at global routing; signoff --only slack clocks electrical power all pass; power 37.04 mW; 4761 hold buffers
signoff,dstt_top,top_int_4b,12.4,0,6.3,,,7816.8,49743,integration top with the estimate fix and the offsets of top_grt_1; signoff --only slack clocks electrical all pass; 2039 hold buffers
flat,both,flat_int_4,24.3,0,2.5,,,,,flat timing of the integration build; 8 misses: ready pins of u_port1 and u_port3 up to 11.9 ps before their early budget at SS and FF
flat,both,flat_int_8,24.3,0,4.4,,,,,flat timing after the offsets were correlated on the integration build (60.0 11.8 20.6 44.8 and 33.3 12.9 13.0 29.9); 2 misses: ready pin of u_port1 2.0 ps before its early budget at FF
eco,dstt_top,top_eco_1,7.9,0,6.3,,0,,,budget ECO after routing on the integration build: input187 of mac1_tready sized from BUFx2 to BUFx12; budget views early -3.84 to +0.20 ps at FF and late 13.89 to 4.13 ps at SS; top sign-off slack electrical and clocks pass
flat,both,eco_flat_1,20.6,0,4.4,,,,,flat timing after the budget ECO; every share within the budgets; u_port1 ready late 487.0 ps at SS and early -15.9 ps at FF; 14 min at FLAT_JOBS=4 FLAT_THREADS=3
release,both,release_2,12.8,0,6.3,,0,7816.8,49707,make release in a clean clone at c1fa953; SIGNOFF PASS under --release at both levels with both power goals met (37.0 and 242.2 mW); equivalence own checks IR sum make handoff and make check-handoff pass; flat timing fails one share (u_port1 ready 2.0 ps before its early budget at FF); 10 of 11 steps; 2 h 19 min
ci,both,ci_rehearsal_6,,,,,,,,clean-clone CI at c1fa953 beside the release run with reduced threads; 16 passed 0 failed; 26 min
ci,both,ci_rehearsal_7,,,,,,,,clean-clone CI at d3a104a beside the release run with reduced threads; 16 passed 0 failed; 25 min
release,both,release_3,7.9,0,6.3,,0,7817.0,49707,make release in a clean clone at 003b2f0 with the budget ECO; SIGNOFF PASS under --release at both levels with both power goals met (37.0 and 242.2 mW); equivalence own checks IR sum flat timing make handoff and make check-handoff pass; flat setup 20.6 hold 4.4 with every share within the budgets; 11 of 11 steps; 1 h 58 min
ci,both,ci_rehearsal_8,,,,,,,,clean-clone CI at 8d1c441 beside the release run with reduced threads; 16 passed 0 failed; 24 min
ci,both,ci_rehearsal_9,,,,,,,,clean-clone CI at 7812e06 alone on the machine; 16 passed 0 failed; 17 min
signoff,dstt_port,port_clock_1,41.8,0,11.8,,0,8840.3,60358,memory clock gates fed from tree points chosen once for all gates through a tap buffer and a delay chain fitted at SS and FF; every macro clock pin within 5.0 ps of its 1.0 arrival at SS and 4.5 ps at FF; 2962 hold cells; SIGNOFF PASS with --record on the integration build
eco,dstt_top,top_eco_2,18.2,0,9.0,,0,,,top on the partition of port_clock_1 with budget offsets correlated again and a north input hold offset; routed ECO swaps 135 hold cells to a faster Vt of the same size; flow check slacks; not signed off on the integration build
flat,both,eco_flat_2,8.5,0,10.3,,,,,flat timing of top_eco_2; every share within the budgets; ready inputs 473.8 to 487.3 ps late at SS and -12.4 to 1.2 ps early at FF; 13 min at FLAT_JOBS=4 FLAT_THREADS=3
release,both,release_4,21.6,0,9.3,,0,7815.4,49454,make release in a clean clone at decdaaf with the refitted memory clock feeds; SIGNOFF PASS under --release at both levels with both power goals met (37.3 and 243.8 mW); every macro clock pin within 5.0 ps of its 1.0 arrival at SS and 4.5 ps at FF; equivalence own checks IR sum flat timing make handoff and make check-handoff pass; flat setup 8.5 hold 10.3 with every share within the budgets; 11 of 11 steps; 2 h 4 min
ci,both,ci_rehearsal_10,,,,,,,,clean-clone CI at decdaaf beside the release run with reduced threads; 15 passed 1 failed: the top mutant check stopped on a missing proof file while a process of a stopped earlier rehearsal still ran in the same build folder; run again alone in the same clone it passed
ci,both,ci_rehearsal_11,,,,,,,,clean-clone CI at decdaaf beside two short sign-off runs that renewed the top's record; 16 passed 0 failed; 21 min
eco,dstt_port,eco_port_1,41.8,0,11.8,,0,8852.2,60466,functional ECO of FREE_CELLS_MIN on release 1.1's routed partition (integration build); 174 cells added 66 removed 0 moved 422 nets rerouted; clock nets held as special nets; every macro clock pin within 1.5 ps; SIGNOFF PASS with --record
flat,both,eco_flat_3,8.0,0,10.3,,,,,flat timing on the ECO partition of eco_port_1 and the unchanged top; every share within the budgets; setup moved 0.5 ps with the mean register clock arrival; 34 min at FLAT_JOBS=2 FLAT_THREADS=3 beside a sign-off run
ci,both,ci_rehearsal_12,,,,,,,,clean-clone CI at a5bf3c9 beside the release 1.2 run with reduced sign-off threads; the base layouts matched release 1.1's SHA-256 and the ECO ran with its equivalence and checks; 21 passed 0 failed; 23 min
release,both,release_5,21.6,0,9.3,,0,7815.4,49454,make release-1.2 in a clean clone at a5bf3c9: release 1.1's layouts rebuilt byte for byte and the FREE_CELLS_MIN ECO on the partition; SIGNOFF PASS under --release for dstt_port_eco (setup 41.8 hold 11.8) and dstt_top_eco; own checks IR sum (0.775 and 0.688%) flat timing (setup 8.0 hold 10.3) budget shares make handoff-eco (34 files) and make check-handoff-eco pass; 15 of 15 steps; 2 h 11 min
synth,dstt_port,repair_1,0.9,0,,,,16492.5,52240,repaired RTL (bank 0 queue and 24-bit key); estimate at SS; the partition floorplan first stopped on its 8% growth estimate (29559 um2 of core asked against 29427) and passed with the growth measured on release 1.1 (61.8% expected)
signoff,dstt_port,make_signoff_3,38.6,0,12.1,0,0,8953.6,59495,sign-off of the repaired partition at fc01682 with --record; SIGNOFF PASS; power 37.68 mW; coverage 99.4 / 99.6%; mutants 93.3 / 100% (12 and 26 survive); 3428 s at -j 6 beside flat timing
flat,both,repair_flat_1,0.0,0,-0.6,,,,,first top on the repaired partition; 12 shares fail: MAC ready of u_port0 to u_port2 up to 8.8 ps before the -18 ps early budget; time bus hold -0.6 ps at FF; u_port0 and u_port1 registers 31.4 and 24.6 ps after the top's at SS
flat,both,repair_flat_2,1.5,0,0.3,,,,,budget view offsets correlated again (2af81bf); u_port0 MAC ready 497.8 ps late at SS against 490 and -16.2 ps early at FF: no window; run cut after the func runs
flat,both,repair_flat_3,14.1,0,-5.1,,,,,partition clock lag of 27 and 26 ps on u_port0 and u_port1 (2ad0854); every share within the budgets; hold at FF -5.1 and -4.2 ps on t5g_time[15] and t5g_time[24] into time_now
signoff,dstt_top,top_signoff_try_3,14.7,0,-3.9,,,,,top of repair_flat_3; FAIL slack: hold at FF -3.9 ps on t5g_time[15] and -2.5 ps on t5g_time[24] (2 of 24784 ends); every other check run passed; stopped before drc and mutants
route,dstt_top,top_hold_eco_1,8.6,0,3.0,0,0,,,budget ECO gives t5g_time[15] and t5g_time[24] one LVT hold cell each in front of time_now (f673c2a); ECO timing 13.7 and 14.2 ps early at FF with 10.1 and 8.6 ps late at SS; an RVT cell left 1 to 2 ps late
signoff,dstt_top,make_signoff_3,10.8,0,1.1,0,0,7926.4,50593,sign-off of the final top at f673c2a with --record; SIGNOFF PASS; power 245.74 mW in all; coverage 100 / 99.8%; mutants 96.7 / 90% (28 96 109 survive); worst setup and hold on time bus inputs; 1 h 48 min at -j 8 beside flat timing
flat,both,make_signoff_3,12.5,0,1.4,,,,,flat timing of the final top; PASS in all six contexts with every share within the budgets; worst setup t5g_time[24] and hold t5g_time[25]; MAC ready at most 475.6 ps late and 17.3 ps early; 33 min at FLAT_JOBS=2 FLAT_THREADS=3 beside the top's sign-off
