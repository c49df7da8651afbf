The top on the partition with refitted memory clock feeds
=========================================================

The partition of ``port_clock_1`` feeds its memory clock gates from new tree points, which
changed its timing views: the registers' mean clock arrival behind ``clk`` went from 238.7 to
243.2 ps at SS, and the earliest and latest tree paths at an ideal edge from 219.7 and 285.7 ps
to 212.1 and 272.6 ps, the extremes now being memory clock pins. The top, built on those views,
came out with two faults that the sign-off of either level does not see. This record covers
them and the changes that closed them, all on the integration build (``build/pnr``), ending
at commit ``a46afed``.

Time input paths
----------------

On the first top built on the new partition, the flow's own check read the top's setup at SS
at +1.2 ps, on ``t5g_time[56]`` into ``time_now[56]``. That path carries seven hold cells and
had 23.7 ps of hold slack at FF, so the routed repair had left padding that the routed wires
did not need. It pads hold with whole cells, and its setup repair does not take one out.

The routed ECO (``flow/common/budget_eco.tcl``) now also takes every register end of the top
under ``ECO_LATE_TARGET`` at SS and tries, on up to three listed cells of its worst path, every
master of ``ECO_LATE_BUFFERS`` that has the same width. It keeps the masters that reach the
late target with the most early slack at FF, never under ``ECO_HOLD_TARGET`` (10 ps), so no
cell moves and only the swapped cells' nets are routed again. With a target of 15 ps, 50 swaps
took the flow's reading of the top's setup from +1.2 to +11.1 ps, with hold unchanged.

Budget shares
-------------

``make flat-timing`` on that top then failed 14 shares. Every MAC ready input took 494.2 to
516.7 ps of the top at SS, over its 490 ps budget, and the configuration inputs of ``u_port4``
arrived 4.2 ps before their early budget of 0 at FF. ``make budget-shares-top`` showed why the
routed repair had not seen it: on the budget views with the offsets of ``release_3`` the router
read the ready pins' late shares 31 to 35 ps earlier than flat timing at SS, and their early
shares 26 to 29 ps earlier at SS and 10 to 12 ps earlier at FF. A pin that the router takes
for safe on the late side and short on the early side gets one more hold cell, and one more
hold cell costs about 30 ps at SS.

A trial that balanced each partition's registers on the view's mean register arrival, moving
its clock pin up the top's tree where it lagged, moved the partitions by up to 26 ps in flat
timing, but the ready inputs still took 496.1 to 513.9 ps. It was not kept.

The offsets were correlated again on the first top, from the mean gap of the ready pins:

======  ===================================  ===================================
Corner  ``release_3``                        this build
======  ===================================  ===================================
SS      60.0  11.8  20.6  44.8               27.6  39.3  20.9  42.1  -29.7
FF      33.3  12.9  13.0  29.9               20.3  24.3  13.4  27.6  -18.5
======  ===================================  ===================================

The offsets are input setup, input hold, output late, output early and, new here, the north
inputs' hold. The router then read the ready pins up to 10.0 ps over their late budget, and
the routed repair could not mend them. The ECO therefore takes partition inputs over their
late budget on the budget views as well, to ``ECO_BUDGET_LATE_TARGET`` (3 ps) with the early
target of 0 kept, and HB1xp67 in SLVT was added to its list.

The next flat run had every ready input within its budgets, but the configuration inputs of
``u_port4`` were 4.3 ps before their early budget at FF, and the time input path into
``time_now[27]`` missed setup by 0.3 ps, where the ECO's extraction had read it at +13.2 ps.
The north inputs start at the top's registers, and the router credits their hold with the
clock's common path (31.9 ps on a configuration path of ``u_port4``), which a budget share
does not count. Their early shares read 43 ps later in the router than in flat timing at FF
(spread 11 ps) and 69 ps later at SS, so they now take a hold offset of their own (the fifth
column above, from ``make budget-shares-top``, which now prints it), and the ECO's late target
went to 25 ps. The routed repair then padded the north inputs that flat timing reads short.

Result
------

On the final integration top the ECO swapped 135 cells, every one to a master of the same
width (53 BUFx2 and 18 BUFx4 from RVT to LVT, 31 BUFx4 and 15 BUFx2 to SLVT, 17 HB1xp67
among the three Vt and one BUFx2 from LVT to RVT), and left 14 of its 118 ends as they were, where no swap kept the early
target. Its log for the ready inputs::

  eco: u_port4/m_axis_tready: late -16.21 ps at slow, early 12.50 ps at fast, through input190, hold22323, hold22322 (HB1xp67_ASAP7_75t_R, HB1xp67_ASAP7_75t_R, HB1xp67_ASAP7_75t_SL)
  eco: u_port4/m_axis_tready after routing: early 7.54 ps at fast, late 3.86 ps at slow
  eco: u_port1/m_axis_tready after routing: early 20.24 ps at fast, late 4.71 ps at slow
  eco: u_port3/m_axis_tready after routing: early 8.37 ps at fast, late 6.12 ps at slow

``make flat-timing`` passed::

  flat: PASS every run meets setup and hold, and every share of the top lies within the partition's budgets

============  ==========  ==========  ==========  ==========  ==========  ==========
m_in          u_port0     u_port1     u_port2     u_port3     u_port4     u_port5
============  ==========  ==========  ==========  ==========  ==========  ==========
SS late       477.1       486.0       473.8       485.4       487.3       485.7
FF early      -7.4        1.2         -12.4       -9.1        -9.9        -4.1
============  ==========  ==========  ==========  ==========  ==========  ==========

The budgets are 490 ps late at SS and -18 ps early at FF. The configuration inputs of
``u_port4`` arrive 19.2 ps after the partition's mean clock at FF. Flat setup at SS is
+8.5 ps, on ``t5g_time[28]`` into ``time_now[28]``, and flat hold at FF +10.3 ps, on a scan
link of the east band (``release_3``: +20.6 and +4.4 ps). The flow's own check reads the top at
+18.2 ps of setup at SS and +9.0 ps of hold at FF.

Not checked
-----------

The top was not signed off on the integration build, since a sign-off run with flat timing
beside it ran out of memory. The release run ``release_4`` signs it off. Why the ready pins'
gap to flat timing moved by about 30 ps with the new partition views was not traced beyond the
changes of the views above, and the correlation holds only as far as the next change of the
partition's clock tree.
