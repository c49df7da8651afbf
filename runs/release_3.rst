Release 1.1 run, with the budget ECO
====================================

The first release run of 1.1 (``release_2``, commit ``c1fa953``) passed sign-off at both
levels with both power goals met, but its flat timing found the MAC ready input of ``u_port1``
2.0 ps before its early budget at FF. Since then the top's flow ends its routing with a budget
ECO (``top_eco_1``), which sizes the top's buffers on such a path, and the sign-off record
holds the top's new slacks. Nothing else changed in the RTL, constraints, budgets, settings of
the partition, bench or model.

``make release`` ran in a fresh clone of main at commit ``003b2f0`` with an empty ``build/``
folder, 8 threads for the layout and ``-j 8`` for the sign-off command. The clone stood beside
the working copy, so the lock check was judged at both levels. The run started at 15:39 UTC,
beside a clean-clone CI rehearsal for its first 25 minutes and layout trials on 6 threads.

Steps
-----

The run took 1 hour 58 minutes, and all eleven steps passed::

  == pass: synthesis of both levels (11 s)
  == pass: layout of the partition to GDS (118 s)
  == pass: sign-off: dstt_port (1171 s)
  == pass: layout of the top to GDS (217 s)
  == pass: sign-off: dstt_top (3218 s)
  == pass: equivalence of the routed netlists (23 s)
  == pass: own checks (222 s)
  == pass: IR drop of both levels together (0 s)
  == pass: flat timing across both levels (1860 s)
  == pass: hand-off views (54 s)
  == pass: hand-off views timed alone (171 s)
  11 passed, 0 failed

The partition's routed DEF and netlist are byte for byte those of ``release_2``. The top's are
byte for byte those of the integration build after the ECO (``top_eco_1``), and differ from
``release_2``'s only in the sized input buffer ``input187`` (BUFx2_ASAP7_75t_R to
BUFx12_ASAP7_75t_R), its 0.16 um move within its row, four fillers beside it that became two,
and the wires of its two nets. The ECO's log in this run is the same as in ``top_eco_1``::

  eco: u_port1/m_axis_tready: early -3.84 ps at fast, late 13.89 ps at slow, through hold28987, input187 (BUFx4_ASAP7_75t_R, BUFx2_ASAP7_75t_R)
  eco: size input187 from BUFx2_ASAP7_75t_R to BUFx12_ASAP7_75t_R
  eco: u_port1/m_axis_tready after routing: early 0.20 ps at fast, late 4.13 ps at slow

Sign-off under the release bars
-------------------------------

``scripts/signoff.sh`` ran ``signoff run signoff/dstt_port.toml -j 8 --release`` and then the
same for ``dstt_top``, with ``signoff/pending`` empty. Both reports carry ``"release": true``,
and the record check compared every main figure with ``runs/signoff.csv``::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dstt_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dstt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The reports' main figures::

  dstt_port  power 37.038 mW, setup +28.3 ps, hold +11.3 ps, cell area 9,022.4 um2
  dstt_top   power 242.220 mW, setup +7.9 ps, hold +6.3 ps, cell area 7,817.0 um2

The partition's figures are those of ``release_2``. At the top, power and cell area moved by
the one sized cell (242.219 to 242.220 mW, 7,816.8 to 7,817.0 um2). The top's setup slack at SS
fell from +12.8 to +7.9 ps and now lies on ``mac1_tready`` into ``u_port1``, the path that the
ECO slowed; hold at FF stays +6.3 ps on ``t5g_time[26]`` into ``time_now[26]``. Both power goals
are met: 37.0 mW against at most 54 mW for ``dstt_port``, and 242.2 mW against at most 335 mW
for ``dstt_top``. ``release_2`` gives the power split, the memory clock arrivals and slews, the
heap compare paths and the hold cells, all of which come from layouts that this run rebuilt
unchanged, except that the top's sized buffer is no hold cell.

Flat timing
-----------

``make flat-timing`` timed the top with the six partition copies on the flow's extraction of
each level, in both modes at SS and FF. Every context meets setup and hold, and every share of
the top lies within the partition's budgets::

  run            setup        tns      hold  worst setup path
  SS_func         20.6        0.0      28.8  mac1_tready -> u_port1/u_egress.u_skid.out_data_q[3]$_SDFFE_PP0P_/D
  SS_shift      7562.9        0.0      28.8  u_port5/g_heap[0]...value[2]$_SDFFE_PP0P_/QN -> scan_out[0]
  FF_func        198.2        0.0       4.4  t5g_time[51] -> time_now[51]$_DFF_P_/D
  FF_shift      7899.9        0.0       4.4  apb_penable -> u_apb_bridge.apb_prdata[23]$_DFFE_PP_/D
  flat: PASS every run meets setup and hold, and every share of the top lies within the partition's budgets

The MAC ready pins, late share at SS and early share at FF against budgets of 490 and -18 ps::

  m_in        u_port0   u_port1   u_port2   u_port3   u_port4   u_port5
  SS late       471.2     487.0     469.7     476.5     479.3     481.5
  FF early      -12.5     -15.9      -2.8     -12.8      -8.0     -10.2

The summary is the same file as that of ``eco_flat_1``. Flat setup at SS moved from +24.3 to
+20.6 ps onto the sized path; flat hold at FF stays +4.4 ps.

Own checks and hand-off
-----------------------

The routed netlists were proved equal to the RTL with ``scan_en`` at 0 (``make
equivalence-final``), and ``make checks`` passed every check: Vt mix (SLVT 8.3% of the
partition's cells and 6.6% of the top's), reset X, channels, the flow checks of both levels,
the memory clock gates and the scan shift and capture simulation::

  gates: pass  24 memory clock pins, each behind its own ICGx8DC_ASAP7_75t_L on the ungated tree
  flow: pass  worst setup slack 7.6 ps at the slow corner, wires from 6_final.spef
  flow: pass  worst hold slack 7.9 ps at the fast corner, wires from 6_final.spef
  ir-sum: pass  VDD 0.753% over all levels, limit 3.0%
  ir-sum: pass  VSS 0.683% over all levels, limit 3.0%

The two flow lines are the top's, on the flow's own extraction. ``make handoff`` wrote 35 files
into ``build/handoff/`` from the signed-off layouts; its manifest names commit ``003b2f0`` with
a clean tree, says that both levels are SIGNOFF PASS and that the handed GDS and netlists are
the ones sign-off judged, and lists no open item. ``make check-handoff`` timed each level's
views alone in both modes at SS and FF, found no unconstrained endpoint, and passed, its worst
slacks within 3 ps of sign-off's::

  level      mode   corner check          handoff_ps signoff_ps   gap_ps  endpoint
  dstt_port  func   SS     setup                27.8       28.3     -0.5  u_egress.u_skid.out_data_q[3]$_SDFFE_PP0P_/D
  dstt_port  func   FF     hold                 11.3       11.3     -0.0  g_heap[0].u_heap.g_stage[6].offset[5]$_DFF_P_/SI
  dstt_top   func   SS     setup                 5.0        7.9     -2.9  u_port1/m_axis_tready
  dstt_top   func   FF     hold                  5.6        6.3     -0.6  time_now[26]$_DFF_P_/D

Margins
-------

==================================  ==================  ==================  ==================
Worst slack (ps)                    release 1.0         ``release_2``       ``release_3``
==================================  ==================  ==================  ==================
Partition setup, func SS            +36.6               +28.3               +28.3
Partition hold, func FF             +12.5               +11.3               +11.3
Top setup, func SS                  +13.7               +12.8               +7.9
Top hold, func FF                   +10.4               +6.3                +6.3
Flat setup at SS                    +23.1               +24.3               +20.6
Flat hold at FF                     +11.2               +4.4                +4.4
==================================  ==================  ==================  ==================

The ready input of ``u_port1`` has a budget window of 508 ps between its early budget at FF
and its late budget at SS, and in ``release_2`` its top path used 497.3 ps of it, all the
room being on the late side. In the trials of ``top_eco_1`` each ps gained at FF on that path
cost 2.4 to 2.8 ps at SS, so closing the early share cost the top's setup at SS on the same
pin: sign-off reads it at +7.9 ps through the partition's timing view, and flat timing at
+20.6 ps, since the view reads that path 12.7 ps tighter than flat timing does.

Not met
-------

- The design review's P2 asks each macro clock pin to keep its release 1.0 arrival within
  about 10 ps at SS and FF. The memory gates add no more delay than release 1.0's buffers, but
  the rebuilt tree moved single pins by up to 29.9 ps at SS and 20.2 ps at FF (``release_2``),
  and 16 of the 24 pins lie more than 10 ps from their 1.0 arrival at SS. The compare paths and
  the sign-off slacks that P2 guards are met.
- The partition keeps 63% of release 1.0's hold cells against the aim of half
  (``release_2``).

Not checked
-----------

Flat timing ran at SS and FF, not at TT. The sign-off command's DRC covered the windows that it
samples. The heap register files' power rests on an estimate from enable rates
(``release_2``).
