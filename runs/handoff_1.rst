Hand-off views
==============

``make handoff`` gathered the views of both levels into ``build/handoff`` from the routed
databases that sign-off judged, the partition of ``port_signoff_4`` and the top of
``top_signoff_1``. Both routed levels were current, so no layout step ran. The first run took
53 s, most of it in the three sessions of the top's timing views and the four sessions of the
hand-off constraints, and a run with every view up to date took 14 s. The views were written
while the scripts of the target were not yet committed, so the constraint files name commit
``9d38d5e`` with uncommitted changes in their first line. The manifest begins::

  Kariba-DSTT hand-off
  Signed off: dstt_port and dstt_top are SIGNOFF PASS, and the handed GDS and netlists are the ones sign-off judged.
  Commit 8f0f3383be150644b3a9a45237511503daff54ca (tree with uncommitted changes in 4 files).

Both GDS files and the partition's abstract and timing views have the checksums that the two
sign-off reports list, and each netlist has every instance and cell of the DEF that sign-off
judged. The top's GDS places the partition six times with all of the partition's cells and
shapes. 371 of those cells, the standard cells and vias, hold each of their shapes twice,
because the merge joins the kit's copy and the partition's copy of each cell. No layer
changes by it. The kit's extraction rules hold one RC corner, so each level has one SPEF for
SS, TT and FF.

Views
-----

========== ============================ ===================================================
Level      Views                        Source
========== ============================ ===================================================
dstt_port  GDS, LEF, SS/TT/FF Liberty,  ``build/pnr/port/final``, as sign-off read them
           netlist
dstt_port  SPEF                         the flow's extraction of the routed partition
dstt_port  SDC, func and shift          a router session on the routed partition
dstt_top   GDS, netlist                 ``build/pnr/top/final``, as sign-off read them
dstt_top   LEF, SS/TT/FF Liberty        one router session a corner, without driving cells
dstt_top   SPEF                         the flow's extraction of the routed top
dstt_top   SDC, func and shift          a router session on the routed top
flat       summary, run tables and      ``build/flat`` and ``flat_timing_1``,
           worst paths, records         ``flat_timing_2``
========== ============================ ===================================================

The top's abstract has 139 signal pins on the north edge and 450 on the south edge on M5, 99
on the west edge on M4, and VDD and VSS on M9. Each SDC counts the port budgets from one
register clock pin (``-reference_pin``), which the project constraints picked nearest the
mean clock arrival at SS and FF together.

Timing of the hand-off alone
----------------------------

``make check-handoff`` (3 minutes 20 s, two sessions of two threads) read each level's handed
netlist, SPEF and SDC in OpenSTA with the kit cells, the memories and, at the top, the
partition's handed Liberty. Setup and hold slack in ps, against sign-off's; the last column
gives the gap when the same SDC is timed on sign-off's own extraction
(``make check-handoff HANDOFF_CHECK_SPEF=signoff HANDOFF_TOLERANCE=4 HANDOFF_TOLERANCE_PCT=0``):

========= ===== ====== ========= ======== ======== ======== ===============
Level     Mode  Corner Setup     Sign-off Hold     Sign-off Gap, sign-off's
                                                            SPEF (setup/hold)
========= ===== ====== ========= ======== ======== ======== ===============
dstt_port func  SS     +26.8     +36.6    +31.0    +30.3    0.0 / 0.0
dstt_port func  FF     +211.7    +213.6   +12.6    +12.5    +0.2 / 0.0
dstt_port shift SS     +6739.1   +6741.7  +31.0    +30.3    +0.5 / 0.0
dstt_port shift FF     +6851.7   +6851.8  +12.6    +12.5    -0.2 / 0.0
dstt_top  func  SS     +16.9     +13.6    +36.1    +35.3    -2.2 / 0.0
dstt_top  func  FF     +172.9    +173.4   +10.9    +10.2    -3.6 / 0.0
dstt_top  shift SS     +7565.6   +7620.6  +36.1    +35.3    +0.1 / 0.0
dstt_top  shift FF     +7905.9   +7909.9  +10.9    +10.2    -0.1 / 0.0
========= ===== ====== ========= ======== ======== ======== ===============

No endpoint is unconstrained in any run, and ``check_setup`` finds nothing else. The two
resets of the top and their synchronizers' first stages are timed by ``set_max_delay`` alone,
which the check counts as constrained, as sign-off does. The flow's extraction accounts for
the gaps in the second and fourth columns: the worst heap path of the partition reads 9.8 ps
worse, as in ``flat_timing_2``, and the 2.0 ns wire from ``u_port5`` to ``scan_out[1]`` reads
55 ps worse in shift mode. On sign-off's extraction the constraints reproduce sign-off's
figures within 3.6 ps. The rest comes from the single reference pin: at FF its late clock
arrival is 3.6 ps after that of the pin that sign-off picks at FF alone. Drivers without
wires are 71 in the partition and 93 at the top, which add up to the 519 of
``flat_timing_2`` (6 x 71 + 93), where every one drives nothing.

Checks seen to fail
-------------------

The target runs the check once more on the partition's func constraints without their
``set_output_delay`` lines, where it must fail::

  check-handoff: FAIL dstt_port func SS: 111 unconstrained endpoints, see .../broken/check_setup.txt

The manifest's checks were each run on a hard-linked copy of the hand-off with one file
changed, and each failed: a ``source /opt/signoff/sdc.tcl`` line in an SDC, an SDC without
its first line, a pin of the top's abstract on the east edge, one byte added to the top's GDS
(written as NOT SIGNED OFF with ``HANDOFF_UNSIGNED=1``), one buffer of another size in the
partition's netlist, and one shape taken out of the partition's GDS.

After this run the partition in ``build/pnr/port`` was routed again from the same inputs. Its
layout is the same, but its GDS carries new dates and its timing views a new comment line.
``make handoff`` now stops on the top, whose copies of the partition views differ, and leaves
``build/handoff`` as written here::

  handoff: the routed dstt_top is not current (unfinished, or its netlist, constraints or
    partition views have changed since); make final-top first, or set HANDOFF_REBUILD=1

Not run
-------

The hand-off was not timed at TT. A build from a clean checkout was only followed with
``make -n handoff`` in a fresh clone, which runs synthesis, both layouts with four threads,
flat timing and the copies in that order. The top's abstract and timing views were not read
into another tool, and the GDS files were not checked for DRC or LVS beyond sign-off's runs
on the same files. Shift mode in OpenSTA relies on the kit's sequential Liberty without the
condition on the clock gates' clock arc, as ``make flat-timing`` does; with the kit's own file
the gated registers go untimed.
