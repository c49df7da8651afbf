Routed partition
================

This run took ``dstt_port`` from its netlist through the floorplan, placement, the clock
tree, timing repair at the slow and fast corners, global and detailed routing, a repair on
extracted wires, fill and the merged GDS, and wrote the routed abstract and the SS, TT and
FF timing views. You can repeat it with ``make final-port report-route-port``. Timing is
read in mode ``func`` with extracted parasitics, the SPEF read once for each corner. Every
path through a memory rests on its typical view with the 10% derate, so those figures are
estimates.

Netlist
-------

The placed database had been built from a netlist that was synthesized before the heap's
register-file writes were registered, so the compare still drove the write pins. The
partition was synthesized again from the committed RTL, and once more after the egress
change that loads the output word only with a word (52,522 cells, 10,747 flops, estimated
slack +22.2 ps at SS). The outline is now 188.35 x 159.84 um.

Memory clocks
-------------

The 24 clock pins of the 15 memories are taken off the clock net before the tree is built,
and each memory is then hung on the register tree. The first version fed each memory from
the nearest cell that drives register clock pins. Three of those lay behind clock gates,
which would have clocked the memory only while the gate is open, so only buffers that
reach the clock port through buffers alone are taken now.

A copy of that leaf's own buffer at the memory arrived about 50 ps after the latest
register, since a memory's two clock pins load as much as a whole leaf. A BUFx12f next to
the leaf left the long wire on its output. A BUFx12f at the memory pin, fed from the
leaf's input, brought the memories within about 15 ps of the latest register, and took
900 hold buffers off the repair after the tree. These three were built on the first of
the two netlists:

==================================== ======================== =====================
Memory clock driver                  Latest memory (SS, late) Hold buffers, tree
==================================== ======================== =====================
Copy of the leaf buffer at the pin   334 ps                   4,650
BUFx12f beside the leaf              313 ps                   4,923
BUFx12f at the memory pin            300 ps                   4,024
==================================== ======================== =====================

The tree itself, 10,747 registers and 168 clock gates on LVT buffers with
``-max_slew 60`` and ``-max_skew 25``, gave on the final netlist::

  [INFO CTS-0901]  Latency 261.4 - 278.1 ps, skew 16.8 ps, largest slew at a register 59.3 ps

Heap compare paths
------------------

Read address bit 0 of each register file and the data inputs of each level's pending
write flops are kept free of buffers (288 nets), so that hold repair puts its delay on the
flop-sourced inputs of the write-data mux. The worst path into each level's write
registers, after routing:

==== ===== ============= ============= ============ ===========================================
Heap Level Setup SS (ps) Setup FF (ps) Hold FF (ps) Worst setup path at SS
==== ===== ============= ============= ============ ===========================================
0    0     +56.9         +433.2        +40.9        ``g_tree[1]`` node 0 to ``root_entry``
0    1     +44.3         +429.5        +26.8        ``g_stage[1].offset`` to ``g_tree[1]``
0    2     +36.8         +425.4        +23.4        ``g_stage[2].offset`` to ``g_tree[2]``
0    3     +43.5         +426.3        +35.6        ``g_stage[3].offset`` to ``g_tree[3]``
0    4     +72.6         +329.8        +47.1        level 5 pending write to ``g_tree[4]``
0    5     +24.2         +322.6        +52.7        level 6 pending write to level 5 pending write
0    6     +31.3         +322.7        +32.5        level 7 pending write to level 6 pending write
0    7     +642.0        +773.3        +29.5        ``g_stage[7].entry`` to level 7 pending write
1    0     +50.9         +446.1        +36.2        ``g_tree[1]`` node 1 to ``root_entry``
1    1     +50.2         +438.0        +37.0        ``g_tree[2]`` node 0 to ``g_tree[1]``
1    2     +46.7         +446.0        +29.8        ``g_stage[2].offset`` to ``g_tree[2]``
1    3     +47.5         +432.0        +52.1        ``g_stage[3].offset`` to ``g_tree[3]``
1    4     +45.2         +327.7        +47.8        level 5 pending write to ``g_tree[4]``
1    5     +25.4         +325.9        +59.6        level 6 pending write to level 5 pending write
1    6     +28.0         +322.8        +40.9        level 7 pending write to level 6 pending write
1    7     +648.3        +773.9        +28.0        ``g_stage[7].entry`` to level 7 pending write
2    0     +35.3         +439.2        +44.9        ``g_tree[1]`` node 0 to ``root_entry``
2    1     +37.0         +419.5        +33.1        ``g_stage[1].offset`` to ``g_tree[1]``
2    2     +48.9         +444.5        +25.2        ``g_stage[2].offset`` to ``g_tree[2]``
2    3     +52.1         +426.2        +36.3        ``g_stage[3].offset`` to ``g_tree[3]``
2    4     +60.3         +323.2        +61.3        level 5 pending write to ``g_tree[4]``
2    5     +25.2         +310.5        +55.9        level 6 pending write to level 5 pending write
2    6     +26.5         +321.7        +28.0        level 7 pending write to level 6 pending write
2    7     +668.4        +784.8        +21.6        ``g_stage[7].entry`` to level 7 pending write
==== ===== ============= ============= ============ ===========================================

The worst path of levels 4 to 6 starts at the pending write of the level below and runs
through the forwarding mux, the compare and the write-data mux. Level 7 has no children.

Routing
-------

The first detailed route left nine violations, all metal spacing on M1 to M3 between the
register files of heaps 0 and 1, which stood back to back on the spine with their
obstructions 10 nm apart::

  Violations left: 3 Metal Spacing on M1, 3 Metal Spacing on M2, 3 Metal Spacing on M3.

The two columns now stand four sites apart, and the route closes in six iterations. The
global route leaves ten gcell edges over the adjusted capacity by one track each, and no
edge short of tracks.

Hold at the fast corner came out at +0.27 ps after routing, on the input ``ing_ptp``,
where the repairs before routing had aimed at 10 ps. A repair on extracted wires after the
detailed route, to 5 ps of setup and 10 ps of hold, now follows it::

  [INFO RCX-0910] Routed: setup slack 25.613, total 0.000, hold slack -0.131, pins at or over limits 0.
  [INFO RCX-0911] Round 1 kept: setup slack 24.454, total 0.000, hold slack 11.806, pins at or over limits 0.

It added 1,856 hold buffers and routed them without a violation.

Views
-----

The first routed views were written after an extraction that the timer never read, so they
held the clock tree without wires (latency 119 to 184 ps at SS instead of 212 to 278 ps).
The script now writes the SPEF and reads it back. Each corner is written in a session of
its own, from the constraints without the driving cells.

Results
-------

=============================== =================== ======================
Figure                          Routed              Routed and repaired
=============================== =================== ======================
Setup, SS / FF                  +25.5 / +282.8 ps   +24.2 / +282.5 ps
Hold, SS / FF                   +21.4 / +0.3 ps     +28.3 / +11.8 ps
Hold at TT                      +6.6 ps             +19.5 ps
TNS, setup and hold             0                   0
=============================== =================== ======================

=============================== ===============================================
Figure                          Routed partition
=============================== ===============================================
Clock latency, SS / TT / FF     208 to 296 / 154 to 218 / 123 to 175 ps
Clock pin slew, TT / SS / FF    41.9 / 60.0 / 33.9 ps at most
Global route overflow           0 tracks short, 10 edges over the adjusted capacity
Router violations               0
Cells                           64,991 and 15 macros, 8,377 of them hold buffers
Area, utilization               18,484 um2, 63%
SLVT share                      5.2%
=============================== ===============================================

Latency runs from the earliest early arrival to the latest late one, derates included,
and the latest is a register file's clock pin.

============================= =========
Stage                          Time (s)
============================= =========
Floorplan                      9
Placement                      25
Clock tree and repair          14
Global route and repair        15
Detailed route and repair      24
Fill, final report, GDS merge  18
Three timing views             30
============================= =========

Not checked
-----------

Sign-off was not run on the routed partition, nor flat timing across both levels. Shift
mode was not reported on its own: the flow's constraints leave ``scan_en`` free, so both
the functional and the scan paths were repaired, and the scan paths are timed in mode
``func`` too. IR drop was not analysed. OpenROAD's own timer, run on the DEF and the SPEF,
did not annotate the partition's nets and gave no usable figures.
