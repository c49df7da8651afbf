Kariba-DSTT release 1.2
=======================

Release 1.2 of Kariba-DSTT is commit ``a5bf3c9`` of this repository. It adds one register to
each port partition, FREE_CELLS_MIN, the lowest number of free payload cells that the port has
reached, which software reads to size the payload buffer in the field, and sets PORT_STATUS
bit 4 so that software can tell such a port from a release 1.1 port. The change is made as an
ECO on release 1.1's routed partition: the top level is not built again. One
``make release-1.2`` from a clean clone at that commit, run ``release_5`` (record in
``runs/release_5.rst``), rebuilt release 1.1's layouts byte for byte, ran the ECO, gave SIGNOFF
PASS at both levels' ECO configurations under the sign-off command's release bars, and built
and timed the release 1.2 hand-off: all fifteen steps passed in 2 hours 11 minutes. Every
figure below comes from ``release_5`` unless it names another. Release 1.1 is commit
``decdaaf`` (``doc/release_1.1.rst``), and ``make release`` at the release 1.2 commit still
builds it with the same scripts (not run there).

What changed
------------

The register is specified in the interface (Kariba-DSTT interface, Port window), and the ECO
method in the specification (Functional ECO). Release 1.2 changes these:

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Change
     - What it does
     - Run
   * - FREE_CELLS_MIN
     - Word 0x0A of each port window (APB 0x428 + 0x100 p), read-write, reset 256. It keeps the
       lowest free count since the last write or core reset, and a write restarts it from the
       present count whatever its data.
     - ``eco_port_1``
   * - PORT_STATUS bit 4
     - Reads 1 on a port with FREE_CELLS_MIN. On a release 1.1 port it reads 0, and word 0x0A
       reads 0 as a reserved word.
     - ``eco_port_1``
   * - ECO of the partition
     - The RTL, model and bench changes are patches in ``eco/``. The ECO stage copies the
       changed register cones of the patched synthesis into release 1.1's routed partition,
       removes the 66 cells left dead, adds the nine flops as scan flops on one leaf of the
       ungated tree, and routes only the changed nets with every clock net held.
     - ``eco_port_1``
   * - Top
     - Release 1.1's routed top, unchanged, merged with the ECO partition's GDS. The top's
       scan chain 0 grows from 16,116 to 16,170 flops.
     - ``release_5``

Nothing else changes: no port, clock, reset, memory, constraint, budget or other register, and
neither outline.

Verdicts
--------

Both ECO configurations passed the sign-off command under its release bars
(``signoff run ... --release``), with ``signoff/pending`` empty and the lock check judged::

  SIGNOFF PASS dstt_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dstt_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The run's other steps:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - Base layouts (``make check-base-eco``)
     - both routed DEFs and netlists of the rebuild equal release 1.1's by SHA-256
   * - Patched bench (``make test-bench-eco``)
     - all twelve runs pass on the patched RTL
   * - ECO equivalence (``make prove-eco-port``)
     - the ECO partition's routed netlist proved equal to the patched RTL, with ``scan_en`` at 0
   * - Own checks (``make checks-eco``)
     - every check passed: the top's DEF equals release 1.1's, Vt mix (9.8% SLVT in the partition,
       6.2% in the top), channels, the 24 memory clock gates, the floorplan, and the scan shift
       and capture simulation of every chain at both levels
   * - IR drop of both levels (``make check-ir-sum-eco``)
     - 0.775% on VDD and 0.688% on VSS over both levels, against 3%
   * - Flat timing (``make flat-timing-eco``)
     - setup +8.0 ps at SS and hold +10.3 ps at FF in all six contexts, and every share of the
       top within the partition's budgets
   * - Budget shares (``make budget-shares-eco``)
     - the router's shares on the budget views within 2 ps of flat timing's with the offsets in use
   * - Hand-off (``make handoff-eco``)
     - 34 files with ``MANIFEST.txt``, which names the ECO partition's GDS, LEF and Liberty as the files that sign-off judged
   * - Hand-off timed alone (``make check-handoff-eco``)
     - CHECK_34 files with ``MANIFEST.txt``, which names the ECO partition's GDS, LEF and Liberty as the files that sign-off judged

Figures
-------

Release 1.1's figures come from ``release_4``.

=========================================  ==================  ==================  ==================  ==================
Figure                                     ``dstt_port`` 1.1   ``dstt_port`` 1.2   ``dstt_top`` 1.1    ``dstt_top`` 1.2
=========================================  ==================  ==================  ==================  ==================
Power at TT on the workload (estimate)     37.27 mW            37.29 mW            243.76 mW           243.78 mW
Setup slack, worst mode and corner         +41.8 ps            +41.8 ps            +21.6 ps            +21.6 ps
Hold slack, worst mode and corner          +11.8 ps            +11.8 ps            +9.3 ps             +9.3 ps
Static IR drop, worst rail                 0.237%              0.237%              0.546%              0.546%
Placed cells                               60,358              60,466              49,454              49,454
Cell area                                  8,840.3 um2         8,852.2 um2         7,815.4 um2         7,815.4 um2
Synthesized cells                          51,884              51,985              33,634              33,634
Scan chain 0, flops                        2,686               2,695               16,116              16,170
=========================================  ==================  ==================  ==================  ==================

The ECO added 174 cells (164 of logic, nine flops and one inverter), removed 66, resized and
moved none, and routed 422 nets again, by sign-off's frozen check against release 1.1's routed
partition. The goals in ``signoff/dstt_port_eco.toml`` hold it to 190, 70, 0 and 460, set
from the trial route ``eco_port_1``. Every macro clock pin kept its release 1.1 arrival within
1.5 ps at SS and 0.82 ps at FF. From a clean clone the ECO, from the patched synthesis to the
merged top GDS, took 101 s, and its equivalence proof 35 s, where the base build of both
levels took 403 s (synthesis and both layouts).

Known limits
------------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Limit
     - What it means for you
     - Where
   * - Margins
     - Every sign-off slack of release 1.1 stands at both levels. Flat setup moved from +8.5 to
       +8.0 ps on the top's own time input path, because its input delay counts from the mean
       register clock arrival, which the nine new flops moved by 0.4 ps. Flat hold stays
       +10.3 ps.
     - ``eco_port_1``, ``release_5``
   * - Top frozen check
     - The sign-off command refuses release 1.1's top DEF as the start of its frozen check,
       because the release 1.2 top DEF is the same file byte for byte. The top's frozen check
       therefore starts from release 1.1's routed top netlist and holds netlist, clock tree
       and ports, and ``make check-top-eco`` holds the whole DEF to release 1.1's SHA-256,
       which covers placement, base layers, pins and outline.
     - ``signoff/dstt_top_eco.toml``
   * - Memory clock delay chains
     - Since release 1.1 each memory clock gate is fed through a chain of BUFx2 delay cells in
       SLVT, LVT and RVT fitted to its pin's arrival. The sign-off timing applies one flat 5%
       derate to every cell, which does not model the local variation of such chains or the
       different spread of the three flavours, so the real skew between a memory's clock and
       its neighbours' can be wider than timed.
     - ``port_clock_1``
   * - Memory clock targets
     - The per-pin arrival targets of those chains, and the estimate's bias against the routed
       layout, were fitted on one layout. A rebuild that moves the tree keeps the chains but
       not necessarily the arrivals; ``make report-recovery`` shows any pin that drifts.
     - ``port_clock_1``
   * - ECO clock leaf
     - The nine new flops hang on one leaf of the ungated tree, which now carries 50 sinks.
       Its clock pin slew is 59.3 ps at SS and 42.8 ps at TT, against sign-off's 60 ps limit
       at TT.
     - ``eco_port_1``
   * - First read after a reset
     - The testbench reads FREE_CELLS_MIN after a core reset as early as the APB bridge allows,
       17 to 26 clk cycles after the partition's reset ends, since the bridge answers earlier
       accesses with an error.
     - verification plan
   * - Mutants
     - The sign-off mutant check drew the same mutants of the partition as in release 1.1,
       none in the new logic, and the same two survive. The new logic's mutants were run
       through the patched bench, where every one but an equivalent one fails.
     - sign-off ``mutants``, verification plan
   * - SRAM views, DRC sample, power
     - As in release 1.1: the SRAMs' typical-only views make memory timing, power and IR drop
       estimates, the DRC deck ran on the windows that sign-off samples, and glitch power is
       left out.
     - sign-off notes
