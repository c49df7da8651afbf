Kariba-DSTT release 1.0
=======================

Release 1.0 of Kariba-DSTT is commit ``fdf2a42`` of this repository. One ``make release``
from a clean clone at that commit, run ``release_1`` (record in ``runs/release_1.rst``),
built both levels from RTL to GDS, gave SIGNOFF PASS at both with the sign-off command's
release bars, and built and timed the hand-off views. Every figure below comes from that run
unless it names another.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - What it holds
   * - RTL
     - ``rtl/``: the top ``dstt_top`` and the port partition ``dstt_port`` in SystemVerilog,
       frozen, with the memory, clock gate and synchronizer wrappers.
   * - Bench and model
     - ``tb/`` and ``model/``: the top-level bench with its twelve runs and its reference
       model, the heap unit test and the reset X test.
   * - Constraints
     - ``constraints/``: the SDC of each level for the modes ``func`` and ``shift``, the
       partition's with its budgets after the one rebudget.
   * - Floorplan and flow
     - ``flow/`` and ``tools/``: outlines, pins, macros, power grids, scan, clock trees and
       the route-stage repair of both levels; ``make release`` runs it all.
   * - Sign-off set-up
     - ``signoff/``: both levels' configurations with the locked limits; ``signoff/pending``
       is empty.
   * - Hand-off views
     - built by ``make handoff`` into ``build/handoff/``, not committed: each level's GDS
       (the top with the six partitions merged), LEF abstract, Liberty at SS, TT and FF,
       routed netlist, SPEF and self-contained SDC of each mode, the flat timing results, the
       rebudget record, and ``MANIFEST.txt`` with every file's size and SHA-256.
   * - Notes
     - ``doc/``: specification, interface, integration notes, verification plan, design
       review and these notes; ``runs/`` holds the record of every run that decided
       something.

Verdicts
--------

Both levels passed the sign-off command under its release bars (``signoff run ... --release``),
in which every check runs and nothing may stand on the pending list. The lock check, which
compares the project's limits files with the locked ones, was judged at both levels in this run::

  SIGNOFF PASS dstt_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dstt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The run's other steps, the project's own checks among them, all passed:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - Equivalence of the routed netlists
     - both levels proved equal to their RTL, with ``scan_en`` at 0
   * - Own checks (``make checks``)
     - every check passed: Vt mix (10.5% SLVT in the partition, 13.5% in the top), reset X, channels, the flow checks of both routed levels, and the scan shift and capture simulation of every chain
   * - IR drop of both levels (``make check-ir-sum``)
     - 1.895% on VDD and 1.919% on VSS over both levels, against 3%
   * - Flat timing (``make flat-timing``)
     - setup +23.1 ps at SS, hold +11.2 ps at FF, every share of the top within the partition's budgets
   * - Hand-off views (``make handoff``)
     - 33 files and ``MANIFEST.txt``, the GDS and netlists being those that sign-off judged
   * - Hand-off timed alone (``make check-handoff``)
     - no unconstrained endpoint in either mode at SS or FF, worst slacks within 7.0 ps of sign-off's

Figures
-------

The README's table of targets gives every figure of the run against the specification. The
main margins are these.

=========================================  ==================  ==================
Figure                                     ``dstt_port``       ``dstt_top``
=========================================  ==================  ==================
Setup slack, worst mode and corner         +36.6 ps            +13.7 ps
Hold slack, worst mode and corner          +12.5 ps            +10.4 ps
Static IR drop, worst rail                 0.334%              1.587%
Power at TT (estimate)                     108.4 mW            670 mW
Synthesized cells                          52,003              33,634
Lines and branches covered                 99.0%, 99.2%        99.8%, 99.6%
Mutants caught, all and control            93.3%, 100%         96.7%, 85%
=========================================  ==================  ==================

Flat timing across both levels, with the six partition copies in place, met setup by
+23.1 ps at SS and hold by +11.2 ps at FF.

Known limits
------------

Each limit below is written in the sign-off reports or in the notes that the run names.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Limit
     - What it means for you
     - Where
   * - SRAM views
     - The three SRAM types have typical-only timing views, used at every corner with a 10%
       derate, and fixed power figures. Every slack through a memory, the power and both IR
       drops are estimates.
     - sign-off ``slack``, ``power`` and ``ir`` notes
   * - Flat timing corners
     - The release run's flat timing covers SS and FF in both modes, and each level alone
       was signed off at SS, TT and FF. TT was timed flat on the same layouts after the
       release run and passes (setup +128.9 ps, hold +19.9 ps), but ``make flat-timing``
       runs it only when asked (``FLAT_CORNERS=TT``).
     - ``flat_timing_4``
   * - DRC sample
     - The sign-off command ran the deck on 61 of the partition's 304 windows and on
       496 of the top's 2,480. Eight more draws of the partition's windows and one more of
       the top's passed on the same layouts after the release run. Windows that no draw
       reached were not checked.
     - sign-off ``drc`` notes, ``drc_windows_1``
   * - Scan in equivalence
     - Both levels were proved equal to their RTL with ``scan_en`` and ``test_mode`` at 0,
       and the scan outputs were not compared. The scan chains are checked by the project's
       shift and capture simulation instead.
     - sign-off ``equiv`` and ``rtl`` notes, ``make checks``
   * - Partial RTL proof
     - In the comparison of the partition's final netlist with its RTL, 269 of 34,350
       compare points rest on 20,000 random cycles, not on a proof. The project's own
       equivalence run proves the routed netlists of both levels equal to the RTL with
       ``scan_en`` at 0.
     - sign-off ``rtl`` note, ``make equivalence-final``
   * - Power
     - Switching activity comes from the workload run without cell delays, so glitch power
       is left out.
     - sign-off ``power`` note
   * - Mutants without a test
     - Two of the partition's 30 sign-off mutants survive: the level 6 register file's write
       enable held at 1 in heap 1, which no port or register can see, and a constant of the
       buffer manager's link 89 join, which only a run far longer than the bench would reach.
       The top has one survivor of 30 and three of 20 in control logic, none of which a run
       can see at the top's pins. The verification plan gives the reasons.
     - sign-off ``mutants``, verification plan
   * - Budget views
     - The top's route stage repairs against budget views of the partition, whose offsets
       were correlated on one layout. Flat timing stays the judge of the partition's budgets,
       so run it again after any change of either level.
     - ``top_budget_1``
   * - Hand-off SDC
     - The top's hand-off SDC counts its budgets from one reference pin at every corner. On
       sign-off's extraction it reads the top's worst setup in ``func`` at SS 7.0 ps
       under sign-off's figure.
     - ``make check-handoff``
