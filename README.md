# Kariba-DSTT

Kariba-DSTT is the device-side TSN translator of a 5G industrial modem, built in ASAP7 for a
1.1 GHz core clock. It takes downlink Ethernet frames from the modem's user-plane block,
strips their ingress timestamp, looks them up in a 32-entry stream table and holds each frame
in one of six identical port partitions until its release time, when the frame leaves to its
Ethernet MAC with the gPTP correction field updated in flight. The top level also translates
5G system time into four TSN time domains and holds the APB register file. The design has two
hardened levels: the top `dstt_top` and six copies of the port partition `dstt_port`, about 345,000
synthesized cells and 90 SRAM macros in all.

![Routed top level with its six partitions, run make_signoff_3](doc/images/dstt_top.png)

**Release 1.3** is the repair release on commit `f673c2a`. It mends five defects that tests at
the top's pins found in release 1.2: a payload line lost when a one-word frame follows a frame
that ended on payload bank 0, frames more than 16.78 ms late held up to 10 ms, frames in flight
across the 2^64 wrap of the 5G time dropped as bad trailers, frames lost and delayed by steps of
the 5G time, and read data left on an APB error response. The release key is now 24 bits, so
the design takes a step of the 5G time of up to 16.8 ms forward and 23.5 ms back
(`doc/interface.rst`, Partition time). It also times `scan_en` and `test_mode` on the routed
top (`make check-test-controls`). Both levels were laid out again from synthesis with
FREE_CELLS_MIN and PORT_STATUS bit 4 of release 1.2 now in the RTL, model and bench, and the
steps of `make signoff` on that build (run `make_signoff_3`) gave SIGNOFF PASS at both levels,
flat timing passing in all six contexts with every share within the partition's budgets, and
every own check passing. The release notes (`doc/release_1.3.rst`) give what changed, the
verdicts and the known limits.

**Release 1.2** is commit `a5bf3c9` (run `release_5`, notes in `doc/release_1.2.rst`). It
added FREE_CELLS_MIN as word 0x0A of each port window and PORT_STATUS bit 4, as an ECO on
release 1.1's routed partition. Its ECO scripts and patches (`eco/`, `tools/eco.mk`,
`scripts/eco.mk`, `scripts/eco_cones.py`, `flow/dstt_port/eco.tcl`, `scripts/release_eco.sh`
and the ECO sign-off configurations) stay in the tree but are outside the build and CI, since
the sources now carry that change: `make release-1.2` at commit `a5bf3c9` runs them.

**Release 1.1** is commit `decdaaf` (run `release_4`, notes in `doc/release_1.1.rst`), the
power and area recovery of release 1.0: 37.3 mW a partition and 243.8 mW in all at TT on the
workload (1.0: 108.4 and 670 mW), with each memory clocked through a gate fed at its release
1.0 clock arrival.

**Release 1.0** is commit `fdf2a42` (run `release_1`, notes in `doc/release_1.0.rst`).

Releases 1.0 to 1.2 build from their own commits with `make release` or `make release-1.2`,
and their verdicts stand from their release records. The sign-off command's lock check would
fail there, because the locked limits and sources have changed since.

## Targets and results

Every measured figure of release 1.3 comes from run `make_signoff_3` (record in `runs/`), from
the sign-off report of the level or from the project's own check named; release 1.2's come from
`release_5`. Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Specification | Release 1.3 (`make_signoff_3`) | Release 1.2 (`release_5`) | From |
|---|---|---|---|---|
| Size | about 330,000 cells, 90 SRAM macros | 347,313 synthesized cells over both levels, 90 SRAM macros (15 a partition) | 344,803 | top sign-off |
| Partition size | about 50,000 cells, `HEAPS` 1 to 3 | 52,225 synthesized cells with `HEAPS` = 3 | 51,985 | partition sign-off |
| Top size | about 30,000 cells | 34,608 synthesized cells | 33,634 | top sign-off |
| Core clock `clk` | 909 ps (1.1 GHz), setup and hold in every mode at SS, TT and FF | partition setup +38.6 ps, hold +12.1 ps; top setup +10.8 ps, hold +1.1 ps | partition +41.8 / +11.8 ps; top +21.6 / +9.3 ps | sign-off of each level |
| Flat timing | the partition's one constraint set closes in all six contexts | setup +12.5 ps at SS, hold +1.4 ps at FF, every share within the budgets | setup +8.0 ps, hold +10.3 ps, every share within | `make flat-timing` |
| Power at TT on the workload | goals: 54 mW a partition, 335 mW in all | 37.7 mW a partition, 245.7 mW in all (estimates) | 37.3 and 243.8 mW | sign-off power and goals |
| Memory clock arrivals | release 1.0's within about 10 ps at SS and FF (design review P2) | from 9.7 ps before to 15.1 ps after at SS, 11.3 to 0.8 ps before at FF; four of 48 figures over 10 ps | within 5.0 ps at SS and 4.5 ps at FF | `make report-recovery LEVEL=port` |
| Uncertainty | setup 27 ps, hold 8 ps | in the SDC of every mode | same | `constraints/` |
| Port budgets | 410, 500 and 365 ps, APB 1.8 ns | in the SDC of every mode, counted from the mean clock arrival, and met with the slacks above | same | sign-off of each level |
| Vt mix | SLVT at most 25% of cells | partition 11.5%, top 5.9% | partition 9.8%, top 6.2% | `make checks` |
| Partition utilization | 62% | 61.9% (cells, taps and macros over the core) | 61.6% | partition sign-off |
| Channels between partitions | at most 12 um | 8.64 um | 8.64 um | `make checks` |
| Routing layers | partition M1 to M6, top M1 to M7 | partition on M2 to M6, top on M2 to M7, 0 router and 0 DRC violations at both | same | sign-off of each level |
| Static IR drop | 3% a rail, 0.5% in a partition and 2.5% at the top | partition 0.168%, top 0.552%, together 0.711% and 0.687% (estimates) | partition 0.237%, top 0.546%, together 0.775% and 0.688% | sign-off of each level, `make check-ir-sum` |
| Scan chains | every chain shifts and captures | chains 0 and 2 2,754 flops a partition (top 16,524), chains 1 and 3 2,755 (16,530); chain 4 (11,455) inverts at the top | chain 0 2,695 flops a partition (top 16,170), chains 1 to 3 2,687 (16,122) | `make checks` |
| Test controls | `scan_en` and `test_mode` within 10 ns of their pins | `scan_en` at most 3.38 ns at SS and 1.68 ns at FF over 11,547 pins, `test_mode` 1.57 and 0.87 ns over 147 | not measured | `make check-test-controls` |
| Throughput | 2,500 Mb/s a port, 100% burst acceptance | lowest port 7,115 Mb/s, 100% of burst words accepted | same | sign-off bench |
| Coverage | 90% of lines and branches | partition 99.4% and 99.6%, top 100% and 99.8% | 99.0 / 99.2%, 99.8 / 99.6% | sign-off of each level |
| Mutants caught | 85% of 30, 70% of 20 in control logic | partition 93.3% and 100%, top 96.7% and 90% | 93.3 / 100%, 96.7 / 85% | sign-off of each level |

## Closed and open

Both levels are SIGNOFF PASS in `make_signoff_3` with `signoff/pending` empty, and both power
goals are met. The steps of `make signoff` ran one by one on the integration build, partly at
an earlier commit, and `make release` (the release bars, from a clean clone) was not run at the
release 1.3 commit. These remain, and the release notes give each:

- Margins that moved against release 1.2, each explained in `make_signoff_3`: partition setup
  +38.6 ps (+41.8), top setup +10.8 ps (+21.6) and hold +1.1 ps (+9.3), both on the time bus
  inputs into `time_now`, and flat hold +1.4 ps (+10.3), while flat setup rose to +12.5 ps (+8.0).
- The time bus inputs t5g_time[15] and t5g_time[24] missed hold at FF by 3.9 and 2.5 ps in the
  top's sign-off until the budget ECO gave each one hold cell, named in the top's settings
  (`ECO_HOLD_ENDS`). The routed repair had left them under its margin; why is not traced.
- The partition clock balance takes a routed lag of 27 and 26 ps for `u_port0` and `u_port1`
  from one flat run (`PARTITION_CLOCK_LAG`), and the budget view offsets were correlated again
  on these layouts. A change of either level's clock tree needs both read again (`make
  flat-timing`, then `make budget-shares-top`).
- The memory clock pins lie up to 15.1 ps from their release 1.0 arrivals at SS and 11.3 ps at
  FF, against about 10 ps in design review P2 and within 5 ps in release 1.2: the feeds are
  fitted by estimate on the new partition's tree, and four of 48 figures came out over 10 ps.
- Each memory clock gate is fed through a chain of BUFx2 delay cells in three Vt flavours, which
  sign-off's flat 5% derate does not model, with per-pin targets fitted on one layout.
- A frame whose ingress time lies within a few cycles of 2^63 time units (about 39 hours) before
  T reads as ahead and is held 10 ms (design review D2). The heap's checks of read-back entries
  hold in four-state simulation only (D3).
- The SRAMs have typical-only views, so memory timing, power and IR drop are estimates.
- The sign-off command's DRC covers the windows that it samples.
- Two of the partition's sign-off mutants survive without a test, as do a memory clock gate
  held open, which changes only power, and the top's survivors (verification plan).

## Hand-off views

    make release          # from a clean clone: build, sign off with the release bars, hand off and check (about 2 hours)
    make handoff          # the hand-off, on layouts that sign-off has passed
    make check-handoff    # time the handed views alone

`make handoff` gathers every view of both levels into `build/handoff/` from the routed
layouts that sign-off judged: GDS (the top with the six partitions merged), LEF abstract,
Liberty at SS, TT and FF, routed netlist, SPEF, and a self-contained SDC of each mode
(`func`, `shift`), with the flat timing results and the rebudget record. It writes
`build/handoff/MANIFEST.txt` with every file's size and SHA-256, the commit and each level's
sign-off verdict, and stops unless both levels are SIGNOFF PASS on the handed files.
`make check-handoff` then times each level's views alone in OpenSTA in both modes at SS and
FF. The integration notes (`doc/integration.rst`) say how to place, power, clock and test the
block.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the bench's twelve runs and the heap's unit test in the simulator, the sign-off
command's lock, design, bench and coverage checks at both levels, synthesis and the layout flow
of both levels at full size through detailed routing and GDS, the floorplan checks and the
early sign-off runs on the placed layouts, the equivalence proofs of the synthesized and the
routed netlists and the project's own checks, which hold each routed level to the flow rules,
and ends with a count of passed and failed steps. The sign-off mutant checks of both levels run
beside the rest. Other targets:

| Target | What it does |
|---|---|
| `make test` | bench runs and heap unit test in the simulator (about 45 s) |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make equivalence` | equivalence of each synthesized netlist with its RTL |
| `make place` | floorplan, scan and placement of both levels into `build/pnr/` |
| `make final` | both levels through routing to GDS, the partition first, into `build/pnr/LEVEL/final/`; the top's routing ends with the budget ECO (`flow/common/budget_eco.tcl`), which sizes the top's buffers on a partition input that misses its early budget and swaps hold cells to a faster Vt on paths under their late target |
| `make equivalence-final` | equivalence of each routed netlist with its RTL |
| `make checks` | the project's own checks (Vt mix, reset X with the design's assertions on, channels, flow, test controls, memory clock gates, scan shift and capture) |
| `make check-test-controls` | the arrival of `scan_en` and `test_mode` at every scan-enable and clock-gate test-enable pin of the routed top, at SS and FF, against 10 ns (about 3 minutes) |
| `make check-memory-gates` | fails where a memory clock pin of the routed partition is not driven by its own strong clock gate on the ungated tree |
| `make check-ir-sum` | the IR drops of both levels' sign-off reports added per rail, against 3% |
| `make flat-timing` | flat timing of both levels with the six partition copies at SS and FF in both modes, failing on any negative slack or any share of the top outside the partition's budgets (about 35 minutes) |
| `make signoff` | both levels from synthesis to GDS, the sign-off command on the partition and then the top, the equivalence of the routed netlists, the own checks, the IR sum and flat timing; passes only on SIGNOFF PASS at every level and every step passed (about 3 hours; flat timing needs about 16 GB to itself). With `RECORD=1` both sign-off runs renew `runs/signoff.csv` (`--record`) |
| `make release` | the steps of `make signoff` with the sign-off command's release bars at both levels (`--release`: nothing may be open, and the figures are compared with `runs/signoff.csv`), then `make handoff` and `make check-handoff` on the layouts just signed off |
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
the power report of release 1.0, release 1.2 added FREE_CELLS_MIN as an ECO, and release 1.3
repairs the five defects above, each with a bench check that failed before its repair. The
outlines stand in `flow/dstt_port/config.mk` and `flow/dstt_top/config.mk`, and the floorplan
scripts stop where a netlist needs more core than they give.

| Level | Die (um) | Die area (um2) | Core (um) | Core area (um2) |
|---|---|---|---|---|
| `dstt_port` | 188.352 x 159.840 | 30,106 | 186.624 x 157.680 | 29,427 |
| `dstt_top` | 1,233.792 x 196.560 | 242,514 | 1,232.064 x 194.400 | 239,513 |

The partition's core is sized for 62% utilization (61.9% routed, `make_signoff_3`).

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
