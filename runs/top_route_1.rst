Routed top
==========

This run took ``dstt_top`` from its netlist through the floorplan, placement, the clock
trees, timing repair, global and detailed routing, a repair on extracted wires, fill and
the GDS, with the routed partition's abstract and views in all six places and its GDS
merged into each. You can repeat it with ``make final-top report-route-top``, which builds
the partition first. Timing is read in mode ``func`` with extracted parasitics, the SPEF
read once for each corner. Every arc of a partition rests on its timing view, so the top's
figures leave out the paths inside the partitions.

Netlist and outline
-------------------

The top RTL had changed since its last synthesis, so it was synthesized again (33,634
cells, 11,484 flops, estimated slack +16.4 ps). The routed partition is 188.35 um wide, so
the die is now 1,228.61 x 196.56 um, with the same west block, channels, band and south
strip.

Scan chain
----------

In mode ``func`` the first tree left a scan link of 1.1 mm at -84 ps, from the stream
table in the west block to ``u_band_feed5`` at the east end::

  u_distribute.u_band_feed5.data_out[16]$_DFF_P_/SI  1612.28 1696.68  -84.40 (VIOLATED)

Chain 4 ran out east through the lower half of its flops and back through the upper half.
The band's flops all lie in the upper half, so the lower half ended in the west block and
the return started at the east end. The chain now runs out over the even columns of
10 um and back over the odd ones, and the turn joins two neighbouring columns.

Clock trees
-----------

The tree builder reads each partition's internal clock latency from its view and hangs
the partition's clock pin that much earlier than the top's registers. Its upper levels form
a trunk along the band from the west pin to the middle of the row, at x = 1, 127, 238,
353, 463 and 566 um, and the tree spreads both ways from there, so the west block is fed
from the west end of the band. A script then compares each partition's registers (pin
arrival plus the view's internal latency) with the top's mean arrival at SS, and puts
delay buffers in front of a clock pin that leads by more than half a buffer (13 ps):

======== ============= =============== ==========
Level    Lead at SS    Delay buffers   Left
======== ============= =============== ==========
u_port0  +8.7 ps       0               +8.7 ps
u_port1  +3.1 ps       0               +3.1 ps
u_port2  -0.3 ps       0               -0.3 ps
u_port3  +17.0 ps      1               -8.0 ps
u_port4  -10.9 ps      0               -10.9 ps
u_port5  -21.5 ps      0               -21.5 ps
======== ============= =============== ==========

A partition that lags cannot be mended this way, and ``u_port5`` lags by 21.5 ps. ``pclk``
has a tree of its own for its 86 registers in the west block (latency 130 to 131 ps,
skew 1.5 ps by the estimate). Two variants of the ``clk`` tree were tried at the tree stage
on the first netlist and not kept: larger buffers up to BUFx24 (latency 547 to 842 ps) and
buffers at most 150 um apart (529 to 804 ps), against 518 to 786 ps for the one kept. The
far partitions' pins and their internal latency set the latency, not the buffers.

Mode of the repairs
-------------------

The flow's constraints leave ``scan_en`` free and time it in one core period from the
west edge to every partition. After the tree that path missed by 766 ps, and repair then
worked only on ends within reach and skipped its costlier steps, which left the time
translator's adder at -72 ps::

  [INFO LPN-0116] The worst path runs from scan_en to u_port5/scan_en, with slack -766.848.
  [INFO RSZ-9962] The miss is over 4 % of the period, so it was not closed at higher prices

From the tree on, the top is now timed in mode ``func``, where ``scan_en`` and
``test_mode`` are held. Scan data paths are still timed there. Setup after the tree went
from -72 ps to +6.9 ps.

The MAC ready inputs
--------------------

``macN_tready`` goes through a port buffer straight to the partition's ``m_axis_tready``.
The port is timed from the clock at the reference register that ``at_mean_arrival``
chooses, and no reconvergence credit is given between that register's clock path and the
partition's, although they share the trunk. The 5% derate on both paths then costs about
40 ps at FF, out of a budget of 365 ps outside and 400 ps at the partition pin. Any delay on
such a path moves setup at SS and hold at FF together. On the first routed partition
these ports missed hold at FF, and for ``u_port1`` and ``u_port5`` no delay could mend
hold without breaking setup. OpenROAD's own timer gave -14.8 ps on ``u_port1`` there::

   0.00  366.90   clock reconvergence pessimism
 106.66  473.57   library hold time
         -14.78   slack (VIOLATED)

The partition built from the new egress netlist, with its routed repair, leaves every port
a window:

======== ============================ ============================
Port     First partition: setup SS,   Final partition: setup SS,
         hold FF (ps)                 hold FF (ps)
======== ============================ ============================
u_port0  +12.0, -9.7                  +12.7, +17.0
u_port1  +5.9, -10.5                  +6.6, +10.3
u_port2  +14.3, -9.0                  +13.9, +8.3
u_port3  +1.5, +0.9                   +5.6, +18.9
u_port4  +21.4, -5.6                  +4.3, +10.4
u_port5  +1.6, -2.1                   +6.2, +7.0
======== ============================ ============================

These windows are a few ps wide, and they move with every partition build. They belong
to the rebudget of the south pins from flat timing.

Results
-------

The repair on extracted wires after the detailed route closed the last setup misses::

  [INFO RCX-0910] Routed: setup slack 13.565, total 0.000, hold slack -2.897, pins at or over limits 6.
  [INFO RCX-0911] Round 2 kept: setup slack 4.016, total 0.000, hold slack 3.369, pins at or over limits 6.

================================ ============================= ==========================
Figure                           First routed top               Final routed top
================================ ============================= ==========================
Setup, SS                        -9.8 ps (``u_port1`` tready)    +4.3 ps
Hold, SS                         +1.2 ps                        +20.7 ps
Setup, FF                        +184.9 ps                      +179.5 ps
Hold, FF                         -22.5 ps (``u_port0`` tready)   +7.0 ps
Hold at TT                       not read                       +15.2 ps
TNS, setup and hold              -9.8 and -56.9 ps              0
================================ ============================= ==========================

The first routed top had no repair after the detailed route and was built on the first
partition.

=============================== =============================================
Figure                          Final routed top
=============================== =============================================
Clock latency, SS               513 to 807 ps by the estimate, partition pins included
Clock pin slew, TT / SS         48.6 / 61.6 ps at most
Global route overflow           0 tracks short, 370 edges over the adjusted capacity
Router violations               0
Cells of its own                53,122, of which 573 clock buffers
Area, utilization               189,056 um2 with the partitions, 79% of the core
SLVT share                      12.1%
=============================== =============================================

The global route was at -28.7 ps of setup at SS when detailed routing started.

============================= =========
Stage                          Time (s)
============================= =========
Floorplan                      9
Placement                      77
Clock trees and repair         53
Global route and repair        64
Detailed route and repair      33
Fill, final report, GDS merge  49
============================= =========

Not checked
-----------

Sign-off was not run on the routed top, nor flat timing across both levels. The flow's own
mode (``scan_en`` free) misses by over 700 ps on ``scan_en`` and is left to the
constraints. IR drop and the shift mode were not analysed.
