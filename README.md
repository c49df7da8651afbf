# Kariba-DSTT

Kariba-DSTT is the device-side TSN translator of a 5G industrial modem, built in ASAP7 for a
1.1 GHz core clock. It takes downlink Ethernet frames from the modem's user-plane block,
strips their ingress timestamp, looks them up in a 32-entry stream table and holds each frame
in one of six identical port partitions until its release time, when the frame leaves to its
Ethernet MAC with the gPTP correction field updated in flight. The top level also translates
5G system time into four TSN time domains and holds the APB register file. The design has two
hardened levels: the top `dstt_top` and six copies of the port partition `dstt_port`, about
350,000 cells and 90 SRAM macros in all.

![Routed top level with its six partitions, run make_signoff_2](doc/images/dstt_top.png)

**Status: signed off, RTL frozen.** One `make signoff` from a clean clone at commit
`9d4701c` (`make_signoff_2`, 1 hour 52 minutes) built both levels from RTL to GDS and gave
SIGNOFF PASS at both, with their records compared: the port partition `dstt_port` and the
top `dstt_top` on that partition's GDS, in both modes at SS, TT and FF. In the same run the
routed netlists were proved equal to the RTL, the project's own checks passed, the two
levels' IR drops add to 1.92% at most, and flat timing across both levels meets setup and
hold with every share of the top inside the partition's budgets in all six contexts.
`signoff/pending` is empty. The RTL freeze and the frozen outlines are given below.

## Open items

- Release 1.0 has not been made: the release run (`signoff run --release` at both levels and
  `make handoff` from a clean clone) and its release notes are still to come.
- Two of the partition's sign-off mutants survive without a test, one that no port or
  register can see and one that needs a cell collision too costly to reach; the verification
  plan gives both.

## Targets and results

Each figure names the run that gave it (records in `runs/`). Figures from placement use
placement parasitics with ideal clocks, and figures that rest on the SRAMs' typical-only
views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sizing parameter `HEAPS` | 1 to 3, nearest 50,000 cells a partition | 3 | `synth_trial` |
| Partition cells (synthesis) | about 50,000 | 51,832 at the trial, 52,003 frozen | `synth_trial`, `port_signoff_4` |
| Top cells of its own (synthesis) | about 30,000 | 33,625 | `synth_trial` |
| SRAM macros | 90 | 90 (15 a partition) | `synth_trial` |
| Core clock, partition placed | 909 ps at SS | WNS +30.7 ps, TNS 0 | `port_place_2` |
| Core clock, partition routed | 909 ps, setup at SS, hold at SS and FF | sign-off: setup +36.6 ps, hold +12.5 ps, all modes and corners | `port_signoff_4` |
| Core clock, top placed | 909 ps at SS | WNS -27.0 ps, TNS -42.1 ps (placement may leave 45 ps) | `top_place_4` |
| Core clock, partition and top routed, one clean build | 909 ps, setup at SS, hold at SS and FF | partition setup +36.6 ps, hold +12.5 ps; top setup +13.7 ps, hold +10.4 ps; all modes and corners | `make_signoff_2` |
| Core clock, top routed (earlier build) | 909 ps, setup at SS, hold at SS and FF | sign-off: setup +13.6 ps, hold +10.2 ps, all modes and corners | `top_signoff_1` |
| Flat timing, both levels | the one partition constraint set closes in all six contexts | setup +23.1 ps at SS, hold +11.2 ps at FF, every context met, every share of the top within the partition's budgets | `flat_timing_3`, `make_signoff_2` |
| Uncertainty | setup 27 ps, hold 8 ps | in the SDC of every mode | `constraints/` |
| Port budgets | 410, 500, 365 ps, APB 1.8 ns; partition pins from flat timing | in the SDC, from the mean clock arrival; partition 500 ps north, 490 ps MAC ready, 560 ps egress | `constraints/`, `port_signoff_3` |
| Vt mix | SLVT at most 25% of cells | routed partition 10.5%, routed top 13.5% | `make check-vt` in `make_signoff_2` |
| Partition utilization | 62% | 62.6% routed (cells, taps and macros over the core) | `port_signoff_4` |
| Channels between partitions | at most 12 um | 8.64 um | `top_place_3`, `top_route_3` |
| Routing layers | partitions M1 to M6, top M1 to M7 | partition on M2 to M6, top to M7, 0 router and 0 DRC violations at both | `make_signoff_2` |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.334%, top 1.561% on VDD and 1.587% on VSS, together 1.895% and 1.919% (estimates) | `make_signoff_2` |
| Power at TT | none set | 670 mW, each partition 108.4 mW (estimates) | `make_signoff_2` |
| Bench throughput | 2,500 Mb/s a port, 100% burst acceptance | lowest port 3,402 Mb/s, 100% of burst words accepted | sign-off bench check, workload run |
| Bench runs | every run passes | 12 of 12 in Verilator and in the simulator, heap unit test passes | sign-off bench check, `make test` |
| Coverage | 90% of lines and branches | partition 99.0% and 99.2%, top 99.8% and 99.6% | `make_signoff_2` |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 93.3% and 100%, top 96.7% and 85% | `make_signoff_2` |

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

The partition's core is sized for 62% utilization (62.6% routed, `port_signoff_4`).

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
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | run table (`runs.csv`) and a record of each run that decided something |
