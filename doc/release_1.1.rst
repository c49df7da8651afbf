Kariba-DSTT release 1.1
=======================

Release 1.1 of Kariba-DSTT is commit ``decdaaf`` of this repository, the power and area
recovery of release 1.0. One ``make release`` from a clean clone at that commit, run
``release_4`` (record in ``runs/release_4.rst``), built both levels from RTL to GDS, gave
SIGNOFF PASS at both with the sign-off command's release bars and both power goals met, met
setup, hold and every budget share in flat timing, and built and timed the hand-off views: all
eleven steps passed. Every macro clock pin keeps its release 1.0 clock arrival within 5.0 ps at
SS and 4.5 ps at FF. The earlier release runs of 1.1, ``release_2`` at ``c1fa953`` and
``release_3`` at ``003b2f0``, fed the memory clock gates from the nearest leaf, which moved
single pins by up to 29.9 ps. Every figure below comes from ``release_4`` unless it names
another. Release 1.0 is commit ``fdf2a42`` (``doc/release_1.0.rst``), from which a checkout
builds it again.

What changed
------------

Release 1.1 has the function, ports, outlines, constraints, budgets, bench and reference model
of release 1.0. It changes these:

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Change
     - What it does
     - Run
   * - Memory clock gates
     - Each memory wrapper clocks its macro through ``dstt_clock_gate``, opened by the SRAM's
       chip enable or the register file's read or write enable, with the test enable on
       ``test_mode``. After the clock tree each memory gate becomes an ``ICGx8DC`` beside its
       macro pin, and ``make check-memory-gates`` fails where a memory clock pin is not behind
       its own gate.
     - ``port_gate_1``
   * - Memory clock feeds
     - Each gate is fed through a buffer of its own from a tree point chosen once for all
       gates, and a chain of delay cells fitted at SS and FF brings its macro pin to the pin's
       release 1.0 arrival.
     - ``port_clock_1``
   * - Scan reorder
     - The chains are stitched again once the clock tree is built, with the flops of each
       leaf together, and keep their ends, lengths and polarity.
     - ``scan_reorder_1``
   * - Top estimate
     - The top's clock trunks are global-routed on M6 and M7, where the detailed router puts
       them, and every pre-route estimate prices wires by the extraction rules, so the
       global route's clock lies within 1% of extraction at SS and FF.
     - ``top_grt_1``
   * - Hold repair
     - At global routing both levels first take out the hold cells that the routes show to be
       spare, then pad only the ends that miss the margin.
     - ``port_hold_1``
   * - Budget view offsets
     - The offsets stand in ``flow/dstt_top/config.mk`` and were correlated again on the
       integration build of this release, with a hold offset of their own for the north
       inputs.
     - ``top_grt_1``, ``top_eco_2``
   * - Routed ECO of the top
     - After the top's routing, ``flow/common/budget_eco.tcl`` sizes the top's buffers on the
       path of a partition input that still misses its early budget at FF, and swaps hold
       cells to a faster Vt of the same size on paths under their late target at SS, both
       without moving another cell. In this release it swapped 135 cells.
     - ``top_eco_1``, ``top_eco_2``

Verdicts
--------

Both levels passed the sign-off command under its release bars (``signoff run ... --release``),
with ``signoff/pending`` empty and the lock check judged::

  SIGNOFF PASS dstt_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dstt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The run's other steps:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - Equivalence of the routed netlists
     - both levels proved equal to their RTL, with ``scan_en`` at 0
   * - Own checks (``make checks``)
     - every check passed: Vt mix (9.8% SLVT in the partition, 6.2% in the top), reset X, channels, the flow checks of both routed levels, the memory clock gates, and the scan shift and capture simulation of every chain
   * - IR drop of both levels (``make check-ir-sum``)
     - 0.774% on VDD and 0.687% on VSS over both levels, against 3%
   * - Flat timing (``make flat-timing``)
     - setup +8.5 ps at SS and hold +10.3 ps at FF in all six contexts, and every
       share of the top within the partition's budgets; the MAC ready inputs at most
       487.3 ps late at SS and at least -12.4 ps early at FF, against 490 and -18
   * - Hand-off views (``make handoff``)
     - 35 files with ``MANIFEST.txt``, the GDS and netlists being those that sign-off judged
   * - Hand-off timed alone (``make check-handoff``)
     - no unconstrained endpoint in either mode at SS or FF, worst slacks within 5.2 ps of sign-off's

Figures
-------

Release 1.0's figures come from ``release_1``, the hold cells from ``make report-hold-port``
and ``make report-hold-top`` on both releases' layouts (for 1.1 on those of the integration
build, which this run rebuilt byte for byte).

=========================================  ==================  ==================  ==================  ==================
Figure                                     ``dstt_port`` 1.0   ``dstt_port`` 1.1   ``dstt_top`` 1.0    ``dstt_top`` 1.1
=========================================  ==================  ==================  ==================  ==================
Power at TT on the workload (estimate)     108.4 mW            37.3 mW             670 mW              243.8 mW
Setup slack, worst mode and corner         +36.6 ps            +41.8 ps            +13.7 ps            +21.6 ps
Hold slack, worst mode and corner          +12.5 ps            +11.8 ps            +10.4 ps            +9.3 ps
Static IR drop, worst rail                 0.334%              0.237%              1.587%              0.546%
Hold cells                                 7,598               2,962               8,070               1,632
Placed cells                               64,376              60,358              56,526              49,454
Cell area                                  9,165.9 um2         8,840.3 um2         8,387.4 um2         7,815.4 um2
Synthesized cells                          52,003              51,884              33,634              33,634
=========================================  ==================  ==================  ==================  ==================

The hold cells fell to 39% of release 1.0's in the partition and to 20% in the top, under the
aim of half at both levels.

In the workload the heap register files are never enabled. In the bench's ``heap_fill`` run
they are read in 0.58% and written in 0.53% of cycles on average, at most 1.60% and 1.48% in
one port (``make enables-bench``). At the views' 1.345 pJ an edge, two edges a cycle at
1.1 GHz, that adds about 0.3 mW to a partition's 37.3 mW on average and 0.8 mW at the busiest
port, where release 1.0's register files drew about 53 mW whatever the traffic. This is an
estimate from the enable rates, not a sign-off figure.

Known limits
------------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Limit
     - What it means for you
     - Where
   * - Margins
     - Partition setup rose from +36.6 to +41.8 ps and top setup from +13.7 to +21.6 ps, but
       partition hold fell from +12.5 to +11.8 ps and top hold from +10.4 to +9.3 ps, both on
       scan links that the routed repair pads only to its 10 ps margin. Flat setup fell from
       +23.1 to +8.5 ps, on the time bus inputs into ``time_now``, which must be padded
       for hold at FF and then cost setup at SS, and flat hold went from +11.2 to +10.3
       ps. The release record gives each path.
     - ``release_4``, ``top_eco_2``
   * - Budget views
     - The top's route stage and its ECO work on budget views of the partition, whose offsets
       were correlated against flat timing on the integration build of this release. A change
       of the partition's clock tree moved them by about 30 ps, so they must be correlated
       again after any such change. Flat timing stays the judge of the partition's budgets.
     - ``top_eco_2``
   * - SRAM views
     - The SRAMs have typical-only timing views, used at every corner with a 10% derate, and
       fixed power figures. Every slack through a memory, the power and both IR drops are
       estimates. The views charge every clock edge, so a compiled memory that gates its own
       clock on its enable would show a smaller saving than the gates of release 1.1.
     - sign-off ``slack``, ``power`` and ``ir`` notes
   * - Memory clock fit
     - The memory clock feeds are fitted to release 1.0's arrivals on the estimate after the
       tree, with a bias correlated on one routed layout. ``make report-recovery`` shows any
       pin that drifts after a change.
     - ``port_clock_1``
   * - Heap power
     - The workload never enables the heap register files, so sign-off's power leaves their
       traffic out. The estimate above uses the enable rates of ``heap_fill``.
     - ``make enables-bench``
   * - DRC sample
     - The sign-off command ran the deck on the windows that it samples in each level.
       Windows that no draw reached were not checked.
     - sign-off ``drc`` notes
   * - Scan in equivalence
     - Both levels were proved equal to their RTL with ``scan_en`` and ``test_mode`` at 0, and
       the scan outputs were not compared. The chains are checked by the project's shift and
       capture simulation instead.
     - sign-off ``equiv`` and ``rtl`` notes, ``make checks``
   * - Power
     - Switching activity comes from the workload run without cell delays, so glitch power
       is left out.
     - sign-off ``power`` note
   * - Mutants without a test
     - Two of the partition's 30 sign-off mutants survive, as in release 1.0, and so does a
       memory clock gate held open, which changes only power. The top keeps its four
       survivors. The verification plan gives the reasons.
     - sign-off ``mutants``, verification plan
