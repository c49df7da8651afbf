Release 1.0 run
===============

``make release`` ran in a fresh clone of main at commit ``fdf2a42`` with an empty ``build/``
folder, 8 threads for the layout and ``-j 8`` for the sign-off command. The clone stood
beside the working copy, so the sign-off command found the locked limits and judged its lock
check at both levels. The run started at 01:06 UTC and took 1 hour 55 minutes (115 min). Every step
passed::

  == pass: synthesis of both levels (11 s)
  == pass: layout of the partition to GDS (120 s)
  == pass: sign-off: dstt_port (1148 s)
  == pass: layout of the top to GDS (187 s)
  == pass: sign-off: dstt_top (3204 s)
  == pass: equivalence of the routed netlists (18 s)
  == pass: own checks (206 s)
  == pass: IR drop of both levels together (1 s)
  == pass: flat timing across both levels (1769 s)
  == pass: hand-off views (60 s)
  == pass: hand-off views timed alone (179 s)
  11 passed, 0 failed

Sign-off under the release bars
-------------------------------

``scripts/signoff.sh`` ran the sign-off command as ``signoff run signoff/dstt_port.toml -j 8
--release`` and then the same for ``dstt_top``, with ``signoff/pending`` empty. Both reports
carry ``"release": true`` and verdict PASS, and their last lines are::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dstt_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed, 0 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dstt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The checks that did not apply have nothing to judge in this design. The configurations
freeze nothing and list no rebuilt view and no fault, the kit has no antenna rules, and the
partition holds no hardened block. Every figure of both reports equals that of
``make_signoff_2`` apart from the bench's run time, and the routed DEFs and netlists of both
levels are byte for byte those of ``make_signoff_2``. The notes of both reports state what
sign-off left out: the deck ran on 61 of the partition's 304 windows and 496 of the top's
2,480, both levels were compared with ``scan_en`` and ``test_mode`` at 0 and without their
scan outputs, and 269 of the partition's 34,350 compare points in the RTL comparison rest on
20,000 random cycles.

Own checks
----------

The routed netlists were proved equal to the RTL with ``scan_en`` at 0 (``make
equivalence-final``), and ``make checks`` passed every check::

  vt: pass  dstt_port DEF build/pnr/port/final/dstt_port.def: SLVT 6733 of 64376 cells = 10.5% (LVT 11329, RVT 46314; 15 macros, 77796 physical cells left out)
  vt: pass  dstt_top DEF build/pnr/top/final/dstt_top.def: SLVT 7634 of 56526 cells = 13.5% (LVT 7799, RVT 41093; 6 macros, 187817 physical cells left out)
  reset-x: PASS  RTL and netlists
  channels: pass  no logic cell in the 5 channels
  flow: pass  worst setup slack 26.8 ps at the slow corner, wires from 6_final.spef
  flow: pass  worst hold slack 11.9 ps at the fast corner, wires from 6_final.spef
  flow: pass  worst setup slack 9.6 ps at the slow corner, wires from 6_final.spef
  flow: pass  worst hold slack 9.9 ps at the fast corner, wires from 6_final.spef
  scan: PASS  every chain shifts its pattern through, and no scan input reaches a register with scan_en at 0
  scan: PASS  every chain shifts its pattern through, and no scan input reaches a register with scan_en at 0
  checks: failed: none

The flow check's slacks are the flow's own, on its extraction, the first pair for the
partition and the second for the top. The IR drops of both sign-off reports add to less
than 3% on each rail::

  ir-sum: pass  VDD 1.895% over all levels, limit 3.0%
  ir-sum: pass  VSS 1.919% over all levels, limit 3.0%

Flat timing
-----------

Flat timing across both levels (``make flat-timing``, the top with the six partition copies
and the flow's extraction of each level) gave the figures of ``flat_timing_3`` and
``make_signoff_2``, since both layouts are the same. Every share of the top lies within the
partition's budgets in all six contexts::

  run            setup        tns      hold  worst setup path
  SS_func         23.1        0.0      31.0  t5g_time[50] -> time_now[50]$_DFF_P_/D
  SS_shift      7523.6        0.0      31.0  u_port5/...pending_entry[10]$_DFF_P_/QN -> scan_out[1]
  FF_func        177.8        0.0      11.2  t5g_time[5] -> time_now[5]$_DFF_P_/D
  FF_shift      7905.1        0.0      11.2  apb_penable -> u_apb_bridge.apb_prdata[29]$_DFFE_PP_/D
  flat: PASS every run meets setup and hold, and every share of the top lies within the partition's budgets

Flat timing took 1,769 s with the machine to itself. TT was not run flat.

Hand-off views
--------------

``make handoff`` took 60 s on the signed-off layouts, built no layout again, and wrote 33 files
and ``MANIFEST.txt`` into ``build/handoff/``: for each level the GDS, LEF abstract, Liberty at
SS, TT and FF, routed netlist, SPEF and the SDC of ``func`` and ``shift``, with the flat timing
results and the rebudget record. The manifest begins::

  Kariba-DSTT hand-off
  Signed off: dstt_port and dstt_top are SIGNOFF PASS, and the handed GDS and netlists are the ones sign-off judged.
  Commit fdf2a427bc40e7df333ef0f1e8cdc095d95c80cd (clean tree).
  Written by make handoff at 2026-12-26 02:58 UTC.

Its open items section reads ``none``. ``make check-handoff`` timed each level's views alone
in OpenSTA in both modes at SS and FF, found no unconstrained endpoint, and failed as it must
on the partition's constraints without output delays (111 unconstrained endpoints). The worst
slacks lie within 15 ps and 1% of sign-off's::

  level      mode   corner check          handoff_ps signoff_ps   gap_ps  endpoint
  dstt_port  func   SS     setup                36.6       36.6     -0.0  g_heap[1]...value[13]$_DFF_P_/D
  dstt_port  func   FF     hold                 12.5       12.5      0.0  g_heap[2]...offset[2]$_DFF_P_/SI
  dstt_top   func   SS     setup                 6.7       13.7     -7.0  time_now[61]$_DFF_P_/D
  dstt_top   func   FF     hold                 10.4       10.4      0.0  u_distribute.u_band_feed2.data_out[46]$_DFF_P_/SI
  dstt_top   shift  SS     setup              7618.7     7618.6      0.1  u_apb_bridge.apb_prdata[29]$_DFFE_PP_/D
  check-handoff: PASS every level, mode and corner

The top's 7.0 ps in ``func`` at SS is the gap that ``make_signoff_2`` found between the
hand-off constraints, whose budgets count from one reference pin at every corner, and
sign-off's.

Results
-------

==========================================  ================  ================
Figure                                      make_signoff_2    release_1
==========================================  ================  ================
Partition setup, worst mode and corner      +36.6 ps          +36.6 ps
Partition hold, worst mode and corner       +12.5 ps          +12.5 ps
Top setup, worst mode and corner            +13.7 ps          +13.7 ps
Top hold, worst mode and corner             +10.4 ps          +10.4 ps
Flat setup at SS, flat hold at FF           +23.1, +11.2 ps   +23.1, +11.2 ps
IR drop of both levels, VDD / VSS           1.895 / 1.919%    1.895 / 1.919%
Sign-off verdicts                           PASS, PASS        PASS, PASS under ``--release``
Lock check                                  not judged        passed at both levels
Time                                        1 h 52 min        1 h 55 min
==========================================  ================  ================

Nothing failed. The layout picture in ``doc/images/dstt_top.png`` was drawn again from this
run's top DEF with ``make picture-top`` after the run.
