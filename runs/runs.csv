stage,level,run,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
synth,dstt_port,synth_trial,28.2,0,,,,16380.5,51832,HEAPS=3; estimate at SS with ideal clocks
synth,dstt_port,synth_trial_heaps2,1.3,0,,,,14432.5,42866,HEAPS=2 trial; not kept
synth,dstt_port,synth_trial_heaps1,11.6,0,,,,12541.9,34620,HEAPS=1 trial; not kept
synth,dstt_top,synth_trial,15.7,0,,,,5705.6,33625,partition as a black box; estimate at SS with ideal clocks
place,dstt_port,port_place_1,27.0,0,9.0,7,,17591,56314,placement parasitics at SS with ideal clocks; overflow is gcell edges of a trial global route; cells without taps
