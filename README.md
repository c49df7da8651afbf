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

**Release 1.2** is commit `a5bf3c9`. It adds FREE_CELLS_MIN, the lowest number of free
payload cells that a port has reached, as word 0x0A of each port window, and sets PORT_STATUS
bit 4 where the register exists (`doc/interface.rst`). It is made as an ECO on release 1.1's
routed partition: the RTL, model and bench changes are patches in `eco/`, the ECO stage copies
the changed register cones into the routed database and routes only the changed nets with the
clock nets held, and the top is not built again but merged with the new partition GDS. One
`make release-1.2` from a clean clone at that commit (run `release_5`) rebuilt release 1.1's
layouts byte for byte, ran the ECO, and gave SIGNOFF PASS at both ECO configurations under the
sign-off command's release bars, with every margin of release 1.1 held but flat setup, which
moved by 0.5 ps. The patched bench, the ECO netlist's equivalence with the patched RTL, the
own checks, flat timing in all six contexts and the release 1.2 hand-off with its timing check
all passed: fifteen of fifteen steps in 2 hours 11 minutes. The release notes
(`doc/release_1.2.rst`) give what changed, the verdicts and the known limits.

**Release 1.1** is commit `decdaaf` (run `release_4`, notes in `doc/release_1.1.rst`), the
power and area recovery of release 1.0: 37.3 mW a partition and 243.8 mW in all at TT on the
workload (1.0: 108.4 and 670 mW), with each memory clocked through a gate fed at its release
1.0 clock arrival. `make release` at the release 1.2 commit still builds release 1.1 with the
same scripts; it was not run there, but `release_5` rebuilt release 1.1's layouts byte for byte
on its way.

**Release 1.0** is commit `fdf2a42` (run `release_1`, notes in `doc/release_1.0.rst`). A
checkout of that commit builds it with `make release`, which was not run again after
`release_1`. Its limits files lack the power goals that the locked limits now hold, so the
sign-off command's lock check would fail there.

## Targets and results

Every measured figure of release 1.2 comes from run `release_5` at commit `a5bf3c9` (record in
`runs/`), from the sign-off report of the level's ECO configuration or from the project's own
check named; release 1.1's come from `release_4`. Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Specification | Release 1.2 (`release_5`) | Release 1.1 (`release_4`) | From |
|---|---|---|---|---|
| Size | about 330,000 cells, 90 SRAM macros | 344,803 synthesized cells over both levels, 90 SRAM macros (15 a partition) | 344,077 | top sign-off |
| Partition size | about 50,000 cells, `HEAPS` 1 to 3 | 51,985 synthesized cells with `HEAPS` = 3 | 51,884 | partition sign-off |
| Top size | about 30,000 cells | 33,634 synthesized cells | 33,634 | top sign-off |
| Core clock `clk` | 909 ps (1.1 GHz), setup and hold in every mode at SS, TT and FF | partition setup +41.8 ps, hold +11.8 ps; top setup +21.6 ps, hold +9.3 ps | partition +41.8 / +11.8 ps; top +21.6 / +9.3 ps | sign-off of each level |
| Flat timing | the partition's one constraint set closes in all six contexts | setup +8.0 ps at SS, hold +10.3 ps at FF, every share within the budgets | +8.5 / +10.3 ps, every share within | `make flat-timing-eco` |
| Power at TT on the workload | goals: 54 mW a partition, 335 mW in all | 37.3 mW a partition, 243.78 mW in all (estimates) | 37.3 and 243.8 mW | sign-off power and goals |
| ECO size | goals from the trial route: 190 cells added, 70 removed, 0 moved, 460 nets routed again | 174 added, 66 removed, 0 resized, 0 moved, 422 nets routed again | (none) | partition sign-off, frozen check |
| Memory clock arrivals | release 1.0's within about 10 ps at SS and FF (design review P2) | every macro clock pin within 1.5 ps of release 1.1's | within 5.0 ps at SS and 4.5 ps at FF of 1.0's | ECO stage report |
| Uncertainty | setup 27 ps, hold 8 ps | in the SDC of every mode | same | `constraints/` |
| Port budgets | 410, 500 and 365 ps, APB 1.8 ns | in the SDC of every mode, counted from the mean clock arrival, and met with the slacks above | same | sign-off of each level |
| Vt mix | SLVT at most 25% of cells | partition 9.8%, top 6.2% | 9.8%, 6.2% | `make checks-eco` |
| Partition utilization | 62% | 61.6% (cells, taps and macros over the core) | 61.5% | partition sign-off |
| Channels between partitions | at most 12 um | 8.64 um | 8.64 um | `make checks-eco` |
| Routing layers | partition M1 to M6, top M1 to M7 | partition on M2 to M6, top on M2 to M7, 0 router and 0 DRC violations at both | same | sign-off of each level |
| Static IR drop | 3% a rail, 0.5% in a partition and 2.5% at the top | partition 0.237%, top 0.546%, together 0.775% and 0.688% (estimates) | partition 0.237%, top 0.546%, together 0.774% and 0.687% | sign-off of each level, `make check-ir-sum-eco` |
| Scan chains | every chain shifts and captures | partition chain 0 2,695 flops (top 16,170), chains 1 to 3 2,687 (16,122), none inverting at the top | 2,686 (16,116) and 2,687 | `make checks-eco` |
| Throughput | 2,500 Mb/s a port, 100% burst acceptance | lowest port 7,115 Mb/s, 100% of burst words accepted | same | sign-off bench |
| Coverage | 90% of lines and branches | partition 99.0% and 99.2%, top 99.8% and 99.6% | 99.0 / 99.2%, 99.8 / 99.6% | sign-off of each level |
| Mutants caught | 85% of 30, 70% of 20 in control logic | partition 93.3% and 100%, top 96.7% and 85% | 93.3 / 100%, 96.7 / 85% | sign-off of each level |

## Closed and open

Both ECO configurations are SIGNOFF PASS under the release bars with `signoff/pending` empty,
both power goals are met, the base rebuild equals release 1.1 byte for byte, and the ECO moved
no start cell and no clock wire. These remain, and the release notes give each:

- Margins: every sign-off slack of release 1.1 holds at both levels. Flat setup moved from
  +8.5 to +8.0 ps on the top's time input path into `time_now`, whose input delay counts from
  the mean register clock arrival, which the nine new flops moved by 0.4 ps. Against release
  1.0 (+36.6 / +12.5, +13.7 / +10.4 and +23.1 / +11.2 ps) partition and top hold and flat
  setup are lower, as the release 1.1 records explain.
- Known limits of release 1.1 that release 1.2 keeps:
  - Each memory clock gate is fed through a chain of BUFx2 delay cells in three Vt flavours
    (SLVT, LVT and RVT). Sign-off's flat 5% derate does not model the local variation of
    such chains or the different spread of the flavours.
  - The per-pin arrival targets of those chains, and the estimate's bias, were fitted on one
    layout.
- The top's frozen check starts from release 1.1's routed top netlist, because the sign-off
  command refuses a start DEF that is the final DEF byte for byte. `make check-top-eco` holds
  the top's DEF to release 1.1's SHA-256 instead.
- The top's budget views were correlated against flat timing on release 1.1's layouts, and
  `make budget-shares-eco` shows them within 2 ps on release 1.2. A change of the
  partition's clock tree moved that correlation by about 30 ps (`top_eco_2`).
- The SRAMs have typical-only views, so memory timing, power and IR drop are estimates. The
  views charge every clock edge, so a compiled memory that gates its own clock on its enable
  would show a smaller saving than release 1.1's.
- The sign-off command's DRC covers the windows that it samples.
- Two of the partition's sign-off mutants survive without a test, as do a memory clock gate
  held open, which changes only power, and the top's four survivors (verification plan).

## Hand-off views

    make release-1.2      # from a clean clone: release 1.1 rebuilt, the ECO, sign-off, hand-off and check (about 2 hours 15 minutes)
    make handoff-eco      # release 1.2 hand-off, on ECO layouts that sign-off has passed
    make check-handoff-eco
    make release          # release 1.1: build, sign off, hand off and check (about 2 hours)
    make handoff          # release 1.1 hand-off
    make check-handoff    # time the handed views alone

`make handoff` gathers every view of both levels into `build/handoff/` from the routed
layouts that sign-off judged: GDS (the top with the six partitions merged), LEF abstract,
Liberty at SS, TT and FF, routed netlist, SPEF, and a self-contained SDC of each mode
(`func`, `shift`), with the flat timing results and the rebudget record. It writes
`build/handoff/MANIFEST.txt` with every file's size and SHA-256, the commit and each level's
sign-off verdict, and stops unless both levels are SIGNOFF PASS on the handed files.
`make check-handoff` then times each level's views alone in OpenSTA in both modes at SS and
FF. `make handoff-eco` does the same for release 1.2 into `build/handoff_1.2/`, from the ECO
partition in `build/eco/port/final`, the merged top in `build/eco/top/final` and both ECO
sign-off runs, and its manifest names the ECO partition's GDS. The integration notes
(`doc/integration.rst`) say how to place, power, clock and test the block.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the bench's twelve runs and the heap's unit test in the simulator, the sign-off
command's lock, design, bench and coverage checks at both levels, synthesis and the layout flow of both
levels at full size through detailed routing and GDS, the floorplan checks and the early
sign-off runs on the placed layouts, the equivalence proofs of the synthesized and the routed
netlists and the project's own checks, which hold each routed level to the flow rules. It
then holds the routed layouts to release 1.1's SHA-256, runs the patched bench of release 1.2,
the ECO of the partition with its equivalence proof, and the floorplan and scan checks on the
ECO layouts, and ends with a count of passed and failed steps. The sign-off mutant checks of
both levels run beside the rest. Other targets:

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
| `make signoff` | both levels from synthesis to GDS, the sign-off command on the partition and then the top, the equivalence of the routed netlists, the own checks, the IR sum and flat timing, then the release 1.2 ECO steps of `make release-1.2` without the release bars or the hand-off; passes only on SIGNOFF PASS at every level and configuration (about 3.5 hours; flat timing needs about 16 GB to itself) |
| `make release` | release 1.1: the base steps of `make signoff` with the sign-off command's release bars at both levels (`--release`: nothing may be open), then `make handoff` and `make check-handoff` on the layouts just signed off |
| `make handoff` | gathers the views of both levels (GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF, self-contained SDC of each mode), the flat timing results and records into `build/handoff/`, with `MANIFEST.txt`; stops unless both levels are SIGNOFF PASS on those files |
| `make check-handoff` | times each level's hand-off alone in OpenSTA in both modes at SS and FF, and fails on any unconstrained endpoint |
| `make report-recovery LEVEL=port` | power at TT by group, hold buffers by the pin their chain ends at, placed cells and area, the memory clock pins at SS and FF and the slack of each mode and corner of a level (`port` or `top`), from `RECOVERY_BUILD` (default `build`) and its sign-off run, into `build/recovery/NAME/` (about a minute) |
| `make report-hold-port`, `make report-hold-top` | each routed level's hold cells by the stage that put them in and by the kind of end of their worst hold path |
| `make correlate-top` | the routed top's clock and data arrivals on its global routes against extraction, at SS and FF |
| `make budget-shares-top` | the router's share at each partition pin group on the budget views against flat timing, with the offsets that would cancel the gap (run `make flat-timing` first) |
| `make test-bench-eco` | the twelve runs of the patched bench of release 1.2 on the patched RTL, both applied from `eco/` to a copy in `build/eco/src` (about 25 s) |
| `make check-base-eco` | the routed DEFs and netlists of both levels against release 1.1's SHA-256 in `eco/release_1.1.sha256` |
| `make eco-merge-top` | the patched synthesis, the changed cones (`scripts/eco_cones.py`), the ECO stage on the routed partition (`flow/dstt_port/eco.tcl`), its fill, GDS and views into `build/eco/port/final`, and the release 1.2 top GDS merged from release 1.1's top DEF into `build/eco/top/final` (about 2 minutes) |
| `make prove-eco-port` | equivalence of the ECO partition's routed netlist with the patched RTL |
| `make checks-eco` | the own checks on the ECO layouts: the top's DEF against release 1.1's, Vt mix, channels, memory clock gates, scan shift and capture at both levels, floorplan |
| `make flat-timing-eco`, `make budget-shares-eco` | flat timing on the ECO partition's netlist and wires with the unchanged top, and the top router's budget shares against it |
| `make picture-eco` | the picture of the ECO's region of the partition, its new cells marked |
| `make release-1.2` | release 1.1's layouts rebuilt and held to its SHA-256, the ECO, both ECO configurations signed off with the release bars, the own checks, IR sum, flat timing and budget shares on the ECO layouts, then `make handoff-eco` and `make check-handoff-eco`; `make signoff` runs the same ECO steps without the release bars after the base |
| `make enables-bench` | the read and write enables of every memory in one bench run (`ENABLES_RUN=heap_fill:12`) in the simulator, counted from `tests/activity/macro_enables.sv` beside the unchanged bench |

The project needs the installed `signoff` command, which is its sign-off, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and the team's synthesis,
layout, simulation and equivalence tools. `tools/README.rst` names those four tools, their
versions and the step that each runs.

## RTL freeze

The RTL is frozen. From here an RTL change needs a reason from a report, a review or a
failing test, and neither outline grows. Release 1.1 changed the memory wrappers alone, for
the power report of release 1.0. `rtl/`, `constraints/`, the bench and the model stay as
released in 1.1, and release 1.2's change stands as patches in `eco/`. The outlines stand in `flow/dstt_port/config.mk`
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
