# Kariba-DSTT

Kariba-DSTT is the device-side TSN translator of a 5G industrial modem, built in ASAP7 for a
1.1 GHz core clock. It takes downlink Ethernet frames from the modem's user-plane block,
strips their ingress timestamp, looks them up in a 32-entry stream table and holds each frame
in one of six identical port partitions until its release time, when the frame leaves to its
Ethernet MAC with the gPTP correction field updated in flight. The top level also translates
5G system time into four TSN time domains and holds the APB register file. The design has two
hardened levels: the top `dstt_top` and six copies of the port partition `dstt_port`, about 345,000
synthesized cells and 90 SRAM macros in all.

![Routed top level with its six partitions, run release_4](doc/images/dstt_top.png)

**Release 1.1** is commit `decdaaf`, the power and area recovery of release 1.0 with the same
function, ports, outlines, constraints and budgets. Each memory now clocks its macro through a
clock gate fed so that every macro clock pin keeps its release 1.0 arrival within 5 ps, the
scan chains follow the clock tree, and the top's pre-route estimate follows extraction, so that
far fewer hold cells go in. One `make release` from a clean clone at that commit (run
`release_4`) built both levels from RTL to GDS and gave SIGNOFF PASS at both under the sign-off
command's release bars, with both power goals met: 37.3 mW a partition against 54, and
243.8 mW for the whole block against 335, at TT on the workload (1.0: 108.4 and 670 mW).
The routed netlists were proved equal to the RTL, the project's own checks passed, flat timing
across both levels met setup and hold in all six contexts with every share of the top within
the partition's budgets, and the hand-off views were built and timed alone: all eleven steps
passed. The earlier release runs of 1.1 (`release_2` at `c1fa953`, `release_3` at `003b2f0`)
fed the memory gates from the nearest leaf, which moved single macro clock pins by up to
29.9 ps. The release notes (`doc/release_1.1.rst`) give what changed, the verdicts and the
known limits.

**Release 1.0** is commit `fdf2a42` (run `release_1`, notes in `doc/release_1.0.rst`). A
checkout of that commit builds it with `make release`, which was not run again after
`release_1`. Its limits files lack the power goals that the locked limits now hold, so the
sign-off command's lock check would fail there.

## Targets and results

Every measured figure comes from run `release_4` at commit `decdaaf` (record in `runs/`),
from the sign-off report of the level named or from the project's own check named. Figures that rest
on the SRAMs' typical-only views are estimates.

| Target | Specification | Release 1.1 (`release_4`) | Release 1.0 (`release_1`) | From |
|---|---|---|---|---|
| Size | about 330,000 cells, 90 SRAM macros | 344,077 synthesized cells over both levels, 90 SRAM macros (15 a partition) | 344,797 | top sign-off |
| Partition size | about 50,000 cells, `HEAPS` 1 to 3 | 51,884 synthesized cells with `HEAPS` = 3 | 52,003 | partition sign-off |
| Top size | about 30,000 cells | 33,634 synthesized cells | 33,634 | top sign-off |
| Core clock `clk` | 909 ps (1.1 GHz), setup and hold in every mode at SS, TT and FF | partition setup +41.8 ps, hold +11.8 ps; top setup +21.6 ps, hold +9.3 ps | partition +36.6 / +12.5 ps; top +13.7 / +10.4 ps | sign-off of each level |
| Flat timing | the partition's one constraint set closes in all six contexts | setup +8.5 ps at SS, hold +10.3 ps at FF, every share within the budgets | +23.1 / +11.2 ps, every share within | `make flat-timing` |
| Power at TT on the workload | goals: 54 mW a partition, 335 mW in all | 37.3 mW a partition, 243.8 mW in all (estimates) | 108.4 and 670 mW | sign-off power and goals |
| Memory clock arrivals | release 1.0's within about 10 ps at SS and FF (design review P2) | every macro clock pin within 5.0 ps at SS and 4.5 ps at FF | as built | `make report-recovery` |
| Uncertainty | setup 27 ps, hold 8 ps | in the SDC of every mode | same | `constraints/` |
| Port budgets | 410, 500 and 365 ps, APB 1.8 ns | in the SDC of every mode, counted from the mean clock arrival, and met with the slacks above | same | sign-off of each level |
| Vt mix | SLVT at most 25% of cells | partition 9.8%, top 6.2% | 10.5%, 13.5% | `make check-vt` |
| Partition utilization | 62% | 61.5% (cells, taps and macros over the core) | 62.6% | partition sign-off |
| Channels between partitions | at most 12 um | 8.64 um | 8.64 um | `make check-channels` |
| Routing layers | partition M1 to M6, top M1 to M7 | partition on M2 to M6, top on M2 to M7, 0 router and 0 DRC violations at both | same | sign-off of each level |
| Static IR drop | 3% a rail, 0.5% in a partition and 2.5% at the top | partition 0.237%, top 0.54% on VDD and 0.55% on VSS, together 0.774% and 0.687% (estimates) | 1.895% and 1.919% together | sign-off of each level, `make check-ir-sum` |
| Hold cells | none set; aim of release 1.1: half | partition 2,962 of 60,358 cells (39%), top 1,632 of 49,454 (20%) | 7,598 of 64,376; 8,070 of 56,526 | `make report-hold-port`, `make report-hold-top` |
| Throughput | 2,500 Mb/s a port, 100% burst acceptance | lowest port 7,115 Mb/s, 100% of burst words accepted | same | sign-off bench |
| Coverage | 90% of lines and branches | partition 99.0% and 99.2%, top 99.8% and 99.6% | 99.0 / 99.2%, 99.8 / 99.6% | sign-off of each level |
| Mutants caught | 85% of 30, 70% of 20 in control logic | partition 93.3% and 100%, top 96.7% and 85% | 93.3 / 100%, 96.7 / 85% | sign-off of each level |

## Closed and open

Both levels are SIGNOFF PASS under the release bars with `signoff/pending` empty, both power
goals are met, every macro clock pin keeps its release 1.0 arrival within 5 ps (design review
P2), and the hold cells fell under half of release 1.0's at both levels. These remain, and the
release notes give each:

- Setup and hold margins moved, as the release records explain: partition +41.8 and +11.8 ps
  (1.0: +36.6 and +12.5), top +21.6 and +9.3 ps (+13.7 and +10.4), flat
  +8.5 and +10.3 ps (+23.1 and +11.2). Flat setup at SS lies on the time bus
  inputs into `time_now`, which are padded for hold at FF and then cost setup at SS.
- The top's budget views were correlated against flat timing on this release's layouts, and a
  change of the partition's clock tree moved that correlation by about 30 ps (`top_eco_2`).
- The SRAMs have typical-only views, so memory timing, power and IR drop are estimates. The
  views charge every clock edge, so a compiled memory that gates its own clock on its enable
  would show a smaller saving than release 1.1's.
- The sign-off command's DRC covers the windows that it samples.
- Two of the partition's sign-off mutants survive without a test, as do a memory clock gate
  held open, which changes only power, and the top's four survivors (verification plan).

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
| `make final` | both levels through routing to GDS, the partition first, into `build/pnr/LEVEL/final/`; the top's routing ends with the budget ECO (`flow/common/budget_eco.tcl`), which sizes the top's buffers on a partition input that misses its early budget and swaps hold cells to a faster Vt on paths under their late target |
| `make equivalence-final` | equivalence of each routed netlist with its RTL |
| `make checks` | the project's own checks (Vt mix, reset X, channels, flow, memory clock gates, scan shift and capture) |
| `make check-memory-gates` | fails where a memory clock pin of the routed partition is not driven by its own strong clock gate on the ungated tree |
| `make check-ir-sum` | the IR drops of both levels' sign-off reports added per rail, against 3% |
| `make flat-timing` | flat timing of both levels with the six partition copies at SS and FF in both modes, failing on any negative slack or any share of the top outside the partition's budgets (about 35 minutes) |
| `make signoff` | both levels from synthesis to GDS, the sign-off command on the partition and then the top, the equivalence of the routed netlists, the own checks, the IR sum and flat timing; passes only on SIGNOFF PASS at both levels (about 2 hours; flat timing needs about 16 GB to itself) |
| `make release` | `make signoff` with the sign-off command's release bars at both levels (`--release`: nothing may be open), then `make handoff` and `make check-handoff` on the layouts just signed off |
| `make handoff` | gathers the views of both levels (GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF, self-contained SDC of each mode), the flat timing results and records into `build/handoff/`, with `MANIFEST.txt`; stops unless both levels are SIGNOFF PASS on those files |
| `make check-handoff` | times each level's hand-off alone in OpenSTA in both modes at SS and FF, and fails on any unconstrained endpoint |
| `make report-recovery LEVEL=port` | power at TT by group, hold buffers by the pin their chain ends at, placed cells and area, the memory clock pins at SS and FF and the slack of each mode and corner of a level (`port` or `top`), from `RECOVERY_BUILD` (default `build`) and its sign-off run, into `build/recovery/NAME/` (about a minute) |
| `make report-hold-port`, `make report-hold-top` | each routed level's hold cells by the stage that put them in and by the kind of end of their worst hold path |
| `make correlate-top` | the routed top's clock and data arrivals on its global routes against extraction, at SS and FF |
| `make budget-shares-top` | the router's share at each partition pin group on the budget views against flat timing, with the offsets that would cancel the gap (run `make flat-timing` first) |
| `make enables-bench` | the read and write enables of every memory in one bench run (`ENABLES_RUN=heap_fill:12`) in the simulator, counted from `tests/activity/macro_enables.sv` beside the unchanged bench |

The project needs the installed `signoff` command, which is its sign-off, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and the team's synthesis,
layout, simulation and equivalence tools. `tools/README.rst` names those four tools, their
versions and the step that each runs.

## RTL freeze

The RTL is frozen. From here an RTL change needs a reason from a report, a review or a
failing test, and neither outline grows. Release 1.1 changed the memory wrappers alone, for
the power report of release 1.0. The outlines stand in `flow/dstt_port/config.mk`
and `flow/dstt_top/config.mk`, and the floorplan scripts stop where a netlist needs more core
than they give.

| Level | Die (um) | Die area (um2) | Core (um) | Core area (um2) |
|---|---|---|---|---|
| `dstt_port` | 188.352 x 159.840 | 30,106 | 186.624 x 157.680 | 29,427 |
| `dstt_top` | 1,233.792 x 196.560 | 242,514 | 1,232.064 x 194.400 | 239,513 |

The partition's core is sized for 62% utilization (61.5% routed, `release_4`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package, memory, clock gate and synchronizer wrappers), `port/` (partition), `top/` |
| `model/` | untimed reference model used by the bench's scoreboard |
| `tb/` | top-level bench, heap unit test, reset X test, macro and cell models |
| `constraints/` | SDC of each level for the modes `func` and `shift` and the flow |
| `flow/` | floorplan, macro, pin, power grid, scan, placement, clock tree, repair and ECO scripts |
| `tools/` | the make includes and scripts that hold the four tools' commands |
| `scripts/` | the project's own checks and the CI step runner |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `doc/` | specification, interface, integration notes, verification plan, design review, release notes |
| `runs/` | run table (`runs.csv`) and a record of each run that decided something |
