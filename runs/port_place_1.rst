First placement of the partition
================================

This run took the synthesized ``dstt_port`` (53,372 cells, 10,605 flops, HEAPS = 3)
through the floorplan, the scan swap, global placement with timing at SS, the scan stitch
and detailed placement, with ``make place-port`` and ``make report-port``. It decided the
outline and the macro arrangement. Slack comes from placement parasitics with ideal
clocks, and every path through a macro rests on the macros' typical view with its 10%
derate, so all figures here are estimates.

Outline
-------

The floorplan script counted 8,328 um2 of cells with every flop taken as its scan twin
and 9,129 um2 of macros. With 8% for placement repair and port buffers and 0.6% of the
core for taps, 62% gives a core of 188.35 x 157.68 um and a die of 190.08 x 159.84 um.
Placement repair added 2.8% (233 um2), so the placed partition holds 60.1% of its core.
The tree and hold repair are expected to bring it to about 62%.

::

  floorplan: netlist cells 8328 um2 (scan flops), macros 9129 um2
  floorplan: core 188.35 x 157.68 um, 61.6% expected after placement
  [INFO GPL-1013] Total timing-driven delta area: 233.29 (+2.79%)
  check: pass  utilization 60.1% within 62 +- 3%

Macro arrangement
-----------------

Three arrangements of the payload banks were placed from the same netlist and compared
at global placement and at a trial global route. In the kept one, the banks stand in
pairs at the west and east edges on the south edge, each pair facing one channel of
17.28 um. The trial route then left 7 gcell edges one track over, all at the north mouth
of the west channel (31.9, 88.9) and at the read data pins low in the east channel,
where the read data of two banks leave through one opening.

Turning the inner banks to face the centre moved the hotspot into the strip between the
inner bank and the heap spine, which then carries a bank and a heap, and doubled the
overflow. Lifting the bank pairs off the south edge, so that each channel opens at both
ends, spread the read data better but put the write data and the heap logic into the
same strip, with six times the overflow and 5% more wire. Both were dropped.

========================== ============ ============ ============ ===================
Arrangement                Slack at GP  HPWL (um)    Overflow     Tightest gcell
========================== ============ ============ ============ ===================
Pairs on the south edge    +24.5 ps     364,476      7 edges      98% at (31.9, 88.9)
Inner banks face centre    +16.7 ps     not recorded 13 edges     102% at (29.6, 80.9)
Pairs lifted off the edge  +17.0 ps     381,118      44 edges     104% at (54.7, 67.3)
========================== ============ ============ ============ ===================

Timing
------

Placed setup at SS meets, with the scan flops, clock gates, 5% derate and 27 ps of setup
uncertainty in place. The worst path runs through the correction tracker's scaled
residence adder (``u_egress.u_correction.part_q[0][31]`` to ``scaled_q[26]``, +27.0 ps).
The heaps' worst is the root entry of heap 0 at +33 ps. A second run, on the netlist
synthesized again and with setup repair after detailed placement, gave +30.7 ps at
``u_egress.u_correction.part_q[0][44]`` and the same placement otherwise; the heap
figures below are from that run.

::

  wns max 0.00
  tns max 0.00
  worst slack min 8.99

The compare-and-swap paths into and out of every heap register file meet with 85 ps or
more. The worst out of one runs from ``g_heap[0].u_heap.g_ram[5]`` read data (240 ps with
the derate) through the compare to its own write data (``wdata_in[22]``, +119 ps), and the
worst into one from the stage 5 offset flop to the same pin (+85 ps).

======= ======= ============================== ==============================
Heap    Level   Worst path out (ps)            Worst path in (ps)
======= ======= ============================== ==============================
0       5       +119.1 to own write data       +85.5 write data
0       6       +112.5 to own write data       +104.3 write data
0       7       +104.6 to level 6 forward      +219.2 read address
1       5       +114.0 to own write data       +110.8 write data
1       6       +110.3 to level 6 forward      +112.7 write data
1       7       +106.8 to level 6 forward      +173.6 read address
2       5       +119.4 to own write data       +96.6 write data
2       6       +127.7 to level 6 forward      +104.7 write data
2       7       +104.7 to level 6 write data   +118.5 read address
======= ======= ============================== ==============================

Scan
----

All 10,605 flops became SDFH scan flops and were stitched into four chains of 2,651 or
2,652 flops, by location in columns 10 um wide. The floorplan check passed every rule on
the placed DEF.

Not checked
-----------

No tree, hold repair, detailed routing or extraction was run, so hold and slew at FF and
the routed congestion are open. The trial global route ran on the placed database only.
