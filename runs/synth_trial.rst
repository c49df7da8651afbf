First synthesis of both levels
==============================

This run took both levels through synthesis at full size for the first time, with
HEAPS = 3, to find the partition's cell count before the heap count is fixed. The RTL was
that of commit 47d0da6, with the heap (``dstt_heap``, ``dstt_heap_stage``) and the register
file wrapper (``dstt_rf_64x64``) taken from the working tree, as they were not committed
yet. You can repeat it with ``make synth equivalence``.

Both levels were built from the slow (SS) Liberty files, LVT before RVT, with registers
kept one to one with the RTL, every clock gate kept and the flops without a scan twin
barred. The top was built with ``dstt_port`` as a black box. The slack figures rest on the
synthesis estimate of the layout at SS with ideal clocks, and the macros' figures on their
typical view with the 10% derate, so all of them are estimates.

Results
-------

=============================== ================ ==================
Figure                          ``dstt_port``    ``dstt_top``
=============================== ================ ==================
Cells, macros included          51,832           33,625
Logic cells (no buffers, ties)  51,687           33,622
Flops                           10,684           11,484
Clock gates                     168              141
Macros                          15               0 (6 partitions)
Cell area (um2)                 16,381           5,706
LVT / RVT / SLVT                41.3 / 58.7 / 0% 38.0 / 62.0 / 0%
Estimated worst slack at SS     +28 ps           +16 ps
=============================== ================ ==================

The top's own count is about 3,600 over the estimate of 30,000, and a third of it is
flops (the stream table, the band's pipeline stages and the time translator).

Heap count
----------

The partition was built again with HEAPS = 1 and 2, from a copy of ``dstt_pkg`` with
HEAPS changed, kept outside the repository.

======= ======== ======= ============ =================
HEAPS   Cells    Flops   Area (um2)   Worst slack (ps)
======= ======== ======= ============ =================
1       34,620   7,022   12,542       +12
2       42,866   8,853   14,432       +1
3       51,832   10,684  16,381       +28
======= ======== ======= ============ =================

Each heap adds about 8,600 cells. HEAPS = 3 gives the count nearest 50,000 (1,832
over), so it stays as planned. The count grows further with scan, the clock tree and
repair.

Worst paths
-----------

The latest path of each kind, by the estimate:

=========== ================================================================ ========
Level       Path                                                             Slack
=========== ================================================================ ========
dstt_port   ``u_correction.deviation_q`` to ``part_q`` (deviation product)   +28 ps
dstt_port   heap level 7 register file read data to level 6 write data       +29 ps
dstt_port   ``g_stage[2].offset`` to ``g_tree[2]`` node value (flop levels)  +30 ps
dstt_port   ``u_skid.out_valid_q`` to ``m_axis_tvalid`` (400 ps budget)      +291 ps
dstt_top    ``u_time_translator.partial`` to ``total`` (rate product)        +16 ps
dstt_top    partition ``m_axis_tkeep`` to ``mac4_tkeep`` (365 ps budget)     +51 ps
=========== ================================================================ ========

The heap's compare-and-swap path leaves the level 7 register file and reaches the level
6 write data 749 ps after the edge, against 778 ps needed. That leaves no room for hold
buffers at the register file pins, so hold repair must go on the flop-sourced inputs of
the write-data mux.

Equivalence
-----------

Both netlists were proved equal to their RTL by the equivalence check, in under 20 s
each, with the 15 macros and the 6 partitions compared at their pins. The top's check runs with both clocks and without the control rule, so glitches and
crossings are not covered there. A copy of the partition netlist with one AND2 cell
changed to OR2 failed the same job, as it should.

What was not checked
--------------------

- Hold is not timed by synthesis. The port paths into the top's black box rest on guesses
  (outputs valid at 40% of the period), until the partition's timing view exists.
- The slack by ideal clocks, before the buffering of high fan-out nets, reads about
  -2,400 ps on the heap's count registers. The estimate counts those buffers as built,
  and the layout has to confirm it.
- An early sign-off run (lock, sdc, constrained, exceptions) passed at both levels on
  these netlists, with the project's configurations. The top's run could not judge the
  paths into the partitions, which have no timing view yet.
- The lint of both levels passed with two warnings on the heap, whose arrays of 255 and
  31 entries can be read past their end, where the RTL and the netlist may differ.
