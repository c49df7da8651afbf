# Kariba-DSTT

Kariba-DSTT is the device-side TSN translator of a 5G industrial modem, built in ASAP7 for a
1.1 GHz core clock. It takes downlink Ethernet frames from the modem's user-plane block,
strips their ingress timestamp, looks them up in a 32-entry stream table and holds each frame
in one of six identical port partitions until its release time, when the frame leaves to its
Ethernet MAC with the gPTP correction field updated in flight. The top level also translates
5G system time into four TSN time domains and holds the APB register file. The design has two
hardened levels: the top `dstt_top` and six copies of the port partition `dstt_port`, about 345,000
synthesized cells and 90 SRAM macros in all.

![Routed top level with its six partitions, run release_1](doc/images/dstt_top.png)

**Release 1.0** is commit `fdf2a42`. One `make release` from a clean clone at that commit
(run `release_1`, 1 hour 55 minutes) built both levels from RTL to GDS and gave SIGNOFF PASS at both
under the sign-off command's release bars (`--release`, with nothing open): the port partition
`dstt_port` and the top `dstt_top` on that partition's GDS, in both modes at SS, TT and FF.
In the same run the routed netlists were proved equal to the RTL, the project's own checks
passed, the two levels' IR drops add to 1.92% at most, flat timing across both levels met
setup and hold with every share of the top inside the partition's budgets, and the hand-off
views were built and timed alone. The release notes (`doc/release_1.0.rst`) list what the
release holds and its known limits.

## Targets and results

Every measured figure comes from run `release_1` at commit `fdf2a42` (record in `runs/`),
from the sign-off report of the level named or from the project's own check named. Figures that rest
on the SRAMs' typical-only views are estimates.

| Target | Specification | Release 1.0 (`release_1`) | From |
|---|---|---|---|
| Size | about 330,000 cells, 90 SRAM macros | 344,797 synthesized cells over both levels, 90 SRAM macros (15 a partition) | top sign-off |
| Partition size | about 50,000 cells, `HEAPS` 1 to 3 | 52,003 synthesized cells with `HEAPS` = 3 | partition sign-off |
| Top size | about 30,000 cells | 33,634 synthesized cells | top sign-off |
| Core clock `clk` | 909 ps (1.1 GHz), setup and hold in every mode at SS, TT and FF | partition setup +36.6 ps, hold +12.5 ps; top setup +13.7 ps, hold +10.4 ps | sign-off of each level |
| Flat timing | the partition's one constraint set closes in all six contexts | setup +23.1 ps at SS, hold +11.2 ps at FF, every share of the top within the partition's budgets | `make flat-timing` |
| Uncertainty | setup 27 ps, hold 8 ps | in the SDC of every mode | `constraints/` |
| Port budgets | 410, 500 and 365 ps, APB 1.8 ns | in the SDC of every mode, counted from the mean clock arrival, and met with the slacks above | sign-off of each level |
| Vt mix | SLVT at most 25% of cells | partition 10.5%, top 13.5% | `make check-vt` |
| Partition utilization | 62% | 62.6% (cells, taps and macros over the core) | partition sign-off |
| Channels between partitions | at most 12 um | 8.64 um | `make check-channels` |
| Routing layers | partition M1 to M6, top M1 to M7 | partition on M2 to M6, top on M2 to M7, 0 router and 0 DRC violations at both | sign-off of each level |
| Static IR drop | 3% a rail, 0.5% in a partition and 2.5% at the top | partition 0.334%, top 1.561% on VDD and 1.587% on VSS, together 1.895% and 1.919% (estimates) | sign-off of each level, `make check-ir-sum` |
| Power at TT | none set | 670 mW, 108.4 mW a partition (estimates) | top and partition sign-off |
| Throughput | 2,500 Mb/s a port, 100% burst acceptance | lowest port 7,115 Mb/s, 100% of burst words accepted | sign-off bench |
| Coverage | 90% of lines and branches | partition 99.0% and 99.2%, top 99.8% and 99.6% | sign-off of each level |
| Mutants caught | 85% of 30, 70% of 20 in control logic | partition 93.3% and 100%, top 96.7% and 85% | sign-off of each level |

## Closed and open

Every target of the specification is met, and `signoff/pending` is empty, so no check of the
sign-off command is open at either level. These remain, and the release notes give each:

- The SRAMs have typical-only views, so memory timing, power and IR drop are estimates.
- The sign-off command's DRC covers the windows that it samples (61 of the partition's 304
  windows, 496 of the top's 2,480). Eight more draws on the partition and one more on the
  top passed on the release layouts (`drc_windows_1`), and windows that no draw reached were
  not checked.
- The release run's flat timing covers SS and FF. TT was timed flat on the release layouts
  afterwards and passes (`flat_timing_4`).
- Two of the partition's sign-off mutants survive without a test: one that no port or
  register can see, and one that only a run far longer than the bench would reach. The
  verification plan gives both, with the top's four survivors.

## Hand-off views

    make release          # from a clean clone: build, sign off, hand off and check (about 2 hours)
    make handoff          # on layouts that sign-off has passed
    make check-handoff    # time the handed views alone

`make handoff` gathers every view of both levels into `build/handoff/` from the routed
layouts that sign-off judged: GDS (the top with the six partitions merged), LEF abstract,
Liberty at SS, TT and FF, routed netlist, SPEF, and a self-contained SDC of each mode
(`func`, `shift`), with the flat timing results and the rebudget record. It writes
`build/handoff/MANIFEST.txt` with every file's size and SHA-256, the commit and each level's
sign-off verdict, and stops unless both levels are SIGNOFF PASS on the handed files.
`make check-handoff` then times each level's views alone in OpenSTA in both modes at SS and
FF. The integration notes (`doc/integration.rst`) say how to place, power, clock and test
the block.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the bench's twelve runs and the heap's unit test in the simulator, the sign-off
command's lock, design, bench and coverage checks at both levels, synthesis and the layout flow of both
levels at full size through detailed routing and GDS, the floorplan checks and the early
sign-off runs on the placed layouts, the equivalence proofs of the synthesized and the routed
netlists and the project's own checks, which hold each routed level to the flow rules, and
ends with a count of passed and failed steps. The sign-off mutant checks of both levels run
beside the rest. Other targets:

| Target | What it does |
|---|---|
| `make test` | bench runs and heap unit test in the simulator (about 25 s) |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make equivalence` | equivalence of each synthesized netlist with its RTL |
| `make place` | floorplan, scan and placement of both levels into `build/pnr/` |
| `make final` | both levels through routing to GDS, the partition first, into `build/pnr/LEVEL/final/` |
| `make equivalence-final` | equivalence of each routed netlist with its RTL |
| `make checks` | the project's own checks (Vt mix, reset X, channels, flow, scan shift and capture) |
| `make check-ir-sum` | the IR drops of both levels' sign-off reports added per rail, against 3% |
| `make flat-timing` | flat timing of both levels with the six partition copies at SS and FF in both modes, failing on any negative slack or any share of the top outside the partition's budgets (about 35 minutes) |
| `make signoff` | both levels from synthesis to GDS, the sign-off command on the partition and then the top, the equivalence of the routed netlists, the own checks, the IR sum and flat timing; passes only on SIGNOFF PASS at both levels (about 2 hours; flat timing needs about 16 GB to itself) |
| `make release` | `make signoff` with the sign-off command's release bars at both levels (`--release`: nothing may be open), then `make handoff` and `make check-handoff` on the layouts just signed off |
| `make handoff` | gathers the views of both levels (GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF, self-contained SDC of each mode), the flat timing results and records into `build/handoff/`, with `MANIFEST.txt`; stops unless both levels are SIGNOFF PASS on those files |
| `make check-handoff` | times each level's hand-off alone in OpenSTA in both modes at SS and FF, and fails on any unconstrained endpoint |
| `make report-recovery LEVEL=port` | power at TT by group, hold buffers by the pin their chain ends at, placed cells and area, the memory clock pins at SS and FF and the slack of each mode and corner of a level (`port` or `top`), from `RECOVERY_BUILD` (default `build`) and its sign-off run, into `build/recovery/NAME/` (about a minute) |
| `make enables-bench` | the read and write enables of every memory in one bench run (`ENABLES_RUN=heap_fill:12`) in the simulator, counted from `tests/activity/macro_enables.sv` beside the unchanged bench |

The project needs the installed `signoff` command, which is its sign-off, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and the team's synthesis,
layout, simulation and equivalence tools. `tools/README.rst` names those four tools, their
versions and the step that each runs.

## RTL freeze

The RTL is frozen. From here an RTL change needs a reason from a report, a review or a
failing test, and neither outline grows. The outlines stand in `flow/dstt_port/config.mk`
and `flow/dstt_top/config.mk`, and the floorplan scripts stop where a netlist needs more core
than they give.

| Level | Die (um) | Die area (um2) | Core (um) | Core area (um2) |
|---|---|---|---|---|
| `dstt_port` | 188.352 x 159.840 | 30,106 | 186.624 x 157.680 | 29,427 |
| `dstt_top` | 1,233.792 x 196.560 | 242,514 | 1,232.064 x 194.400 | 239,513 |

The partition's core is sized for 62% utilization (62.6% routed, `release_1`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package, memory, clock gate and synchronizer wrappers), `port/` (partition), `top/` |
| `model/` | untimed reference model used by the bench's scoreboard |
| `tb/` | top-level bench, heap unit test, reset X test, macro and cell models |
| `constraints/` | SDC of each level for the modes `func` and `shift` and the flow |
| `flow/` | floorplan, macro, pin, power grid, scan and placement scripts |
| `tools/` | the make includes and scripts that hold the four tools' commands |
| `scripts/` | the project's own checks and the CI step runner |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `doc/` | specification, interface, integration notes, verification plan, design review, release notes |
| `runs/` | run table (`runs.csv`) and a record of each run that decided something |
