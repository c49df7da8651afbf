Scan chain reorder on the clock tree
====================================

In release 1.0 the scan chains are stitched by location right after the first global
placement, before any clock tree exists. A link from one flop's QN to the next flop's SI
then often runs between flops on different clock leaves, or between a clock gate's leaves
and an ungated leaf. Across leaves, the capture flop's late clock arrival below the common
tree cell, set against the launch flop's early arrival, takes away the hold slack that the
link has on one leaf. A one-off timing session at the clock tree step of the 1.0 partition,
outside the flow, found 28.6 ps of hold slack at FF on average over the 3,654 links within
one leaf, and 19.1 ps over the 7,089 links between leaves, 794 of which were under 10 ps. On
the 1.0 partition, 804 of its 10,747 scan inputs were under the 10 ps hold margin once the
tree stood, and the hold repair ended with 7,598 hold buffers, 3,144 of them at scan inputs.
The top carried 3,104 at its own scan inputs.

The flow now stitches the chains again once the tree is built
(``flow/common/scan_reorder.tcl``, sourced from both levels' ``post_cts.tcl`` after the
constraints are read again and before the timing repair). The script measures each scan
flop's clock arrival at the fast corner, then visits the clock tree depth first. The flops
of one clock net (leaf buffer or gated leaf) stay together, and the branches below each tree
cell are ordered by wire, with a penalty of 10 um for each ps that the predicted skew of the
link between two branches exceeds 10 ps. The order is cut into the stitched chain lengths,
the synchronizer first stages are kept off the chain ends as in the stitch, and each chain
keeps its scan input net and its scan output buffer, which moves beside the new last flop.
Buffers that the placement repair had put on the old links, left without loads, are removed.
The script stops with an error if a chain's ends or length change or a scan flop is left off
a chain.

Runs
----

Both levels were built in ``build/pnr`` with ``make final-port PNR_THREADS=4`` and then
``make final-top PNR_THREADS=4``, on the synthesized netlists of release 1.0. The layouts of
``release_1`` were copied to ``build/before/pnr`` as the reference. The partition's
placement is the same file in both (3_place.def has the same SHA-256), so the partition
differs from the clock tree on. The top was rebuilt from its floorplan, since the new
partition's views differ, so a third build (``build/iso/pnr``) placed and routed the top
with the reorder on the 1.0 partition to separate the two effects. Setup and hold are from
``make report-route-port`` and ``make report-route-top`` on each build (functional mode,
extracted wires). Hold buffers were counted in each final DEF with
``scripts/hold_buffers.py``, which follows each buffer named ``hold*`` through further
buffers to the pins it ends at. Cells and area are from the flow's cell type report
(``6_report.log``) without macros, fill and taps.

The reorder's own lines on the partition::

  scan: 10747 scan flops on clk in 443 clock groups, 4 chains
  scan: 10301 links within a clock group, 442 between groups, worst predicted hold skew between groups 31.8 ps at fast
  scan: flop to flop wire on clk 30745 um before, 23148 um after
  scan: scan inputs on clk under the hold margin at the fast corner: 804 before, 35 after
  scan: 2 buffers removed from the old scan links
  scan: 10747 of 10747 scan flops restitched

and on the top::

  scan: 11398 scan flops on clk in 814 clock groups, 1 chains
  scan: 10584 links within a clock group, 813 between groups, worst predicted hold skew between groups 36.0 ps at fast
  scan: flop to flop wire on clk 34816 um before, 28577 um after
  scan: scan inputs on clk under the hold margin at the fast corner: 637 before, 4 after
  scan: scan inputs on pclk under the hold margin at the fast corner: 0 before, 1 after
  scan: 20 buffers removed from the old scan links

Results
-------

=============================== =========== =========== =========== =========== ============
Routed layout                   Port 1.0    Port now    Top 1.0     Top now     Top now on
                                                                                port 1.0
=============================== =========== =========== =========== =========== ============
Hold buffers                    7,598       4,983       8,070       4,159       3,955
at scan inputs (SI)             3,144       103         3,104       47          32
at register data inputs         346         341         344         271         371
at memory inputs                189         174         0           0           0
at partition pins               0           0           2           1           2
at other pins                   3,202       3,790       2,842       2,687       2,426
at pins of several classes      717         575         1,778       1,153       1,124
Placed cells                    64,376      62,014      56,526      51,744      51,659
Cell area (um²)                 9,165.9     9,020.1     8,387.4     8,036.4     7,969.9
Setup SS (ps)                   +26.33      +26.94      +11.64      +7.78       +14.01
Hold SS (ps)                    +31.02      +29.80      +34.72      +32.08      +36.24
Setup FF (ps)                   +201.94     +201.33     +173.50     +182.07     +177.12
Hold FF (ps)                    +12.58      +12.36      +11.21      +10.50      +12.73
Setup TT (ps)                   +155.31     +145.67     +120.36     +118.67     +121.67
Hold TT (ps)                    +19.89      +19.84      +21.74      +20.83      +21.64
Routed wire (um)                459,465     450,552     878,047     870,430     863,469
=============================== =========== =========== =========== =========== ============

On the partition, the hold repair after the tree inserted 3,620 buffers (4,336 in 1.0), the
one after global routing 1,189 (1,393) and the one after detailed routing 160 (1,863). The
hold buffers that end at other pins (logic gate inputs, most of them inverters) rose by 588
on the partition. They are not on scan links, and their cause was not analysed.

On the 1.0 top and on the top rebuilt over the new partition, the worst setup path is an
input from ``t5g_time`` to ``time_now`` that carries hold buffers for the input's early
arrival, and it lost 3.9 ps on the rebuilt top. The top reordered over the 1.0 partition has
its worst setup path from ``mac2_tready`` into a partition pin, at +14.01 ps, better than in
1.0. The worst setup at a scan input, read once from each final database at SS outside the
flow, stays far from critical: +541.0 ps on the partition (+618.2 ps in 1.0) and +110.8 ps
on the top (+177.0 ps in 1.0). Links longer than 20 um are more frequent than before (71
against 6 on the partition, 162 against 46 on the top), because each change of tree branch
is one jump, but the longest links are no longer than in 1.0 (81 um against 87 um on the
partition, 184 um against 252 um on the top), and the flop to flop wire is 25% shorter on
the partition and 18% shorter on the top.

Checks
------

``make scan-shift-port`` and ``make scan-shift-top`` passed on the new routed netlists. The
chains keep their lengths and polarity (partition chain 0 not inverting, chains 1 to 3
inverting, every top chain not inverting)::

  scan: PASS  every chain shifts its pattern through, and no scan input reaches a register with scan_en at 0

``make check-floorplan-port`` and ``make check-floorplan-top`` passed. They read the placed
stage, which the reorder does not touch, so ``scripts/check_floorplan.tcl`` also ran by hand
on both final DEFs with ``CHECK_DEF``, and passed there too (4 and 2 chains from scan input
to scan output, every scan flop on a chain). ``make check-flow-port`` and ``make
check-flow-top`` passed (setup +27.4 ps and +0.4 ps at the slow corner, hold +11.3 ps and
+9.6 ps at the fast corner). The same check of ``release_1`` had +26.8 ps and +9.6 ps of
setup, so the top's margin in that check is now small. ``make equivalence-final`` proved
both routed netlists equal to the RTL with ``scan_en`` at 0.

The reorder's error path was seen to fire once on a bad input: with ``SCAN_CHAINS`` naming
only three of the partition's four chains, the clock tree step stopped with::

  Error: cts.tcl, 90 scan: the chains on clk hold 8060 of 10747 scan flops

On the gated partition
----------------------

On the partition with gated memory clocks, whose placement differs from release 1.0's, the
reorder stopped at its first chain::

  Error: cts.tcl, 90 scan: chain from scan_in[0] splits or stops after 0 flops

The placement repair had driven ``scan_in[0]`` through a pair of inverters (``rebuffer5274``,
an ``INVx1``), which the trace followed no further. The reorder now follows a link through
buffers and inverters alike, removes them with the old link, and stops if a link passes an
odd number of inverters, since the restitched chain would then change its polarity. That
partition's reorder then gave::

  scan: 10351 links within a clock group, 392 between groups, worst predicted hold skew between groups 59.5 ps at fast
  scan: scan inputs on clk under the hold margin at the fast corner: 1077 before, 43 after
  scan: 12 buffers removed from the old scan links

Not checked
-----------

The sign-off command was not run on the new layouts, and neither flat timing nor the
hand-off views were built from them. The top reordered over the 1.0 partition was only
counted and timed, with no scan simulation, floorplan check or equivalence check. Scan
timing in shift mode was not reported, since the flow times the scan links in the functional
mode. The hold buffers at other pins were not analysed beyond their class, and the worst
setup path of the top in ``make check-flow-top`` was not looked at. The 1.0 reference was
built with 8 layout threads and the new layouts with 4. The partition's placement is the
same file either way, but a share of the later differences can come from the thread count.
