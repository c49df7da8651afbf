Kariba-DSTT release 1.1
=======================

Release 1.1 of Kariba-DSTT is commit ``003b2f0`` of this repository, the power and area
recovery of release 1.0. One ``make release`` from a clean clone at that commit, run
``release_3`` (record in ``runs/release_3.rst``), built both levels from RTL to GDS, gave
SIGNOFF PASS at both with the sign-off command's release bars and both power goals met, met
setup, hold and every budget share in flat timing, and built and timed the hand-off views: all
eleven steps passed. The first release run, ``release_2`` at ``c1fa953`` (record in
``runs/release_2.rst``), found one share of the top 2.0 ps outside the partition's budgets; the
budget ECO below closed it, and the partition's layout is byte for byte that of ``release_2``.
Every figure below comes from ``release_3`` unless it names another. Release 1.0 is commit ``fdf2a42`` (``doc/release_1.0.rst``), from which a checkout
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
       macro pin, fed from the tree point that fed the release 1.0 buffer, and ``make
       check-memory-gates`` fails where a memory clock pin is not behind its own gate.
     - ``port_gate_1``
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
       integration build of this release.
     - ``top_grt_1``, ``release_2``
   * - Budget ECO
     - After the top's routing, ``flow/common/budget_eco.tcl`` sizes the top's buffers on the
       path of a partition input that still misses its early budget at FF, keeping the sizes
       that leave the most late slack at SS, and routes only their nets again. In this release
       it sizes the input buffer of ``mac1_tready`` from BUFx2 to BUFx12.
     - ``top_eco_1``, ``release_3``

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
     - every check passed: Vt mix (8.3% SLVT in the partition, 6.6% in the top), reset X, channels, the flow checks of both routed levels, the memory clock gates, and the scan shift and capture simulation of every chain
   * - IR drop of both levels (``make check-ir-sum``)
     - 0.753% on VDD and 0.683% on VSS over both levels, against 3%
   * - Flat timing (``make flat-timing``)
     - setup +20.6 ps at SS and hold +4.4 ps at FF in all six contexts, and every share of the
       top within the partition's budgets; the ready input of ``u_port1``, sized by the ECO,
       at 487.0 ps late at SS and -15.9 ps early at FF, against 490 and -18
   * - Hand-off views (``make handoff``)
     - 35 files with ``MANIFEST.txt``, the GDS and netlists being those that sign-off judged
   * - Hand-off timed alone (``make check-handoff``)
     - no unconstrained endpoint in either mode at SS or FF, worst slacks within 2.9 ps of sign-off's

Figures
-------

Release 1.0's figures come from ``release_1``, the hold cells from ``make report-hold-port``
and ``make report-hold-top`` on both releases' layouts (for 1.1 on those of ``release_2``,
which differ from ``release_3``'s only in the top's one sized buffer, no hold cell).

=========================================  ==================  ==================  ==================  ==================
Figure                                     ``dstt_port`` 1.0   ``dstt_port`` 1.1   ``dstt_top`` 1.0    ``dstt_top`` 1.1
=========================================  ==================  ==================  ==================  ==================
Power at TT on the workload (estimate)     108.4 mW            37.0 mW             670 mW              242 mW
Setup slack, worst mode and corner         +36.6 ps            +28.3 ps            +13.7 ps            +7.9 ps
Hold slack, worst mode and corner          +12.5 ps            +11.3 ps            +10.4 ps            +6.3 ps
Static IR drop, worst rail                 0.334%              0.219%              1.587%              0.54%
Hold cells                                 7,598               4,761               8,070               2,003
Placed cells                               64,376              61,885              56,526              49,707
Cell area                                  9,165.9 um2         9,022.4 um2         8,387.4 um2         7,817.0 um2
Synthesized cells                          52,003              51,884              33,634              33,634
=========================================  ==================  ==================  ==================  ==================

In the workload the heap register files are never enabled. In the bench's ``heap_fill`` run
they are read in 0.58% and written in 0.53% of cycles on average, at most 1.60% and 1.48% in
one port (``make enables-bench``). At the views' 1.345 pJ an edge, two edges a cycle at
1.1 GHz, that adds about 0.3 mW to a partition's 37.0 mW on average and 0.8 mW at the busiest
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
   * - Budget ECO
     - The ready input of ``u_port1`` had 10.7 ps of its budget window left in flat timing, all
       on the late side. Meeting its early budget at FF took 9.7 ps of late slack at SS on the
       same pin, so the top's setup at SS fell to +7.9 ps there, and flat setup to +20.6 ps.
     - ``top_eco_1``, ``release_3``
   * - Margins
     - Partition setup fell from +36.6 to +28.3 ps and hold from +12.5 to +11.3 ps, top setup
       from +13.7 to +7.9 ps and hold from +10.4 to +6.3 ps, and flat setup from +23.1 to
       +20.6 ps and hold from +11.2 to +4.4 ps. The release records give each path and its
       cause.
     - ``release_2``, ``release_3``
   * - Hold cells
     - The partition keeps 63% of release 1.0's hold cells. Most sit in front of memory
       inputs, whose typical views ask 50 ps of hold, and about 3,550 of those 3,792 keep
       more than 30 ps of hold slack after routing, which the trim at global routing does not
       see. The aim of half was met at the top (25%) and not at the partition.
     - ``port_hold_1``, ``release_2``
   * - SRAM views
     - The SRAMs have typical-only timing views, used at every corner with a 10% derate, and
       fixed power figures. Every slack through a memory, the power and both IR drops are
       estimates. The views charge every clock edge, so a compiled memory that gates its own
       clock on its enable would show a smaller saving than the gates of release 1.1.
     - sign-off ``slack``, ``power`` and ``ir`` notes
   * - Memory clock arrivals
     - Each memory gate adds no more delay than release 1.0's buffer (39.0 to 45.3 ps at SS
       from its tree point, against 35.1 to 52.8 ps), but the tree of the new placement moved
       single macro pins by up to 29.9 ps at SS and 20.2 ps at FF, and 16 of the 24 pins lie
       more than 10 ps from their 1.0 arrival at SS, where the design review's P2 asks about
       10 ps. The heap compare paths and sign-off slacks that P2 guards are met.
     - ``release_2``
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
   * - Budget views
     - The top's route stage and its budget ECO work on budget views of the partition, whose
       offsets were correlated on the integration build of this release. Flat timing stays the
       judge of the partition's budgets.
     - ``top_grt_1``, ``release_2``, ``top_eco_1``
