Top rebuilt for its sign-off items
==================================

The top was rebuilt on the partition of ``port_signoff_3`` to clear three items of its first
sign-off checks (``top_signoff_partial_1``): the ``pclk`` chain that ended on a synchronizer's
first stage, the slew on the scan enable pins along the band, and the IR drop. Five trial
builds (``make final-top TOP_WORK=build/exp/top_X``, 3 to 9 minutes each at eight threads)
were judged with ``signoff run CONFIG --only slack,electrical,clocks -j 4`` on a copy of
``signoff/dstt_top.toml`` that points at the trial's layout, before the top in ``build/pnr``
was built again with the settings that passed.

Causes and fixes
----------------

- Crossings: the stitch's pattern for a synchronizer's first stage did not match the
  database's escaped brackets (``stage\[0\]``). It now allows a backslash before each
  bracket, and the crossings check of trial b passed (8 of 8).
- Scan enable slew: in the functional mode the constraints hold ``scan_en`` and
  ``test_mode`` by case analysis, under which the repair sees no slew on the nets behind
  them. The placement stage buffers them, and timing repair after the tree and after global
  routing then removed those buffers as idle (``RSZ-0059``, 593 and 1,718 buffers of all
  kinds). A repair of the test controls after the tree's timing repair, with case analysis
  lifted and 40% of the slew limit kept in hand, now builds their buffer trees, and the nets
  and buffers are then kept from later repair (534 nets and 532 buffers).
- Register clock slew: with the partition's tree settings, 40 band registers saw 62.0 ps at
  TT against 60 ps. The top's tree now also bounds the slew at register pins
  (``-max_sink_slew 55``), and the largest register slew in the tree's estimate fell from
  57.7 to 45.7 ps.
- IR drop: the grid and bump points of ``top_ir_1``.

================================ =================== ============================= ============== ===============
Trial                            Change              Scan enable slew, SS (worst)   Clock slew TT  Setup / hold
================================ =================== ============================= ============== ===============
first sign-off checks            none                116 pins over, 0.356 ns        not run        pass
b                                stitch, repair of   33 pins over, 0.334 ns         not run        +4.5 / +9.6 ps
                                 the case ports at
                                 the tree
b, second build                  40% margin, routed  pass                           not run        +17.8 / +10.5 ps
                                 repair of the ports
base after the grid              the grid            35 pins over, 0.372 ns         62.0 ps, fail  pass
c                                repair after the    34 pins over, 0.368 ns         not run        -1.2 / pass
                                 tree's repair
e                                case analysis       34 pins over, 0.381 ns         not run        pass
                                 lifted, clock slew
                                 bound
f                                buffer trees kept   pass                           pass           +13.6 / +10.2 ps
================================ =================== ============================= ============== ===============

Trial b was built before the grid of ``top_ir_1`` was final, and its pass on the scan enable
slew did not carry over to the new grid, which moved the band's wires. Trial f was kept, and the top in
``build/pnr`` built from the same settings gave the same DEF.

Results
-------

The flow check (``make check-flow-top``) on the rebuilt top::

  flow: pass  router DRC report 5_route_drc.rpt: 0 violations
  flow: pass  worst setup slack 23.3 ps at the slow corner, wires from 6_final.spef
  flow: pass  worst hold slack 9.1 ps at the fast corner, wires from 6_final.spef

The tree's latency runs from 554 to 849 ps at SS with the partitions' internal trees left
out, and the grid puts the M7 straps at a pitch of 10.944 um and the M9 straps at 5.472 um.
The die stays 1,233.792 x 196.560 um, with the west block 58.75 um wide and channels of
8.64 um.

Not checked
-----------

Trials c to e were not judged by the clocks check, and none of the trials by DRC. The
figures from the trials rest on the partition's typical-only memory views with the 10% derate.
