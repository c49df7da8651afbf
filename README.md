# Kariba-DSTT

Kariba-DSTT is the device-side TSN translator of a 5G industrial modem, built in ASAP7 for a
1.1 GHz core clock. It takes downlink Ethernet frames from the modem's user-plane block,
strips their ingress timestamp, looks them up in a 32-entry stream table and holds each frame
in one of six identical port partitions until its release time, when the frame leaves to its
Ethernet MAC with the gPTP correction field updated in flight. The top level also translates
5G system time into four TSN time domains and holds the APB register file. The design has two
hardened levels: the top `dstt_top` and six copies of the port partition `dstt_port`, about
350,000 cells and 90 SRAM macros in all.

![Routed top level with its six partitions, run top_place_5](doc/images/dstt_top.png)

**Status: not signed off as a whole.** Both levels are synthesized, placed, routed and
streamed to GDS at full size. The port partition `dstt_port` has passed a full sign-off run
(SIGNOFF PASS, `port_signoff_2`). The top `dstt_top` has not had its full sign-off run yet,
flat timing across both levels still misses by 4.8 ps on the MAC ready inputs
(`flat_timing_1`), and the one rebudget of the partition pins and the RTL freeze are still to
come. Open items stand in `signoff/pending`.

## Targets and results

Each figure names the run that gave it (records in `runs/`). Figures from placement use
placement parasitics with ideal clocks, and figures that rest on the SRAMs' typical-only
views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sizing parameter `HEAPS` | 1 to 3, nearest 50,000 cells a partition | 3 | `synth_trial` |
| Partition cells (synthesis) | about 50,000 | 51,832 | `synth_trial` |
| Top cells of its own (synthesis) | about 30,000 | 33,625 | `synth_trial` |
| SRAM macros | 90 | 90 (15 a partition) | `synth_trial` |
| Core clock, partition placed | 909 ps at SS | WNS +30.7 ps, TNS 0 | `port_place_2` |
| Core clock, partition routed | 909 ps, setup at SS, hold at SS and FF | sign-off: setup +40.2 ps, hold +11.8 ps, all modes and corners | `port_signoff_2` |
| Core clock, top placed | 909 ps at SS | WNS -27.0 ps, TNS -42.1 ps (placement may leave 45 ps) | `top_place_4` |
| Core clock, top routed | 909 ps, setup at SS, hold at SS and FF | flow: setup +4.3 ps, hold +9.7 ps at FF | `top_place_5` |
| Flat timing, both levels | the one partition constraint set closes in all six contexts | setup -4.8 ps at SS (macN_tready), hold +8.0 ps at FF | `flat_timing_1` |
| Uncertainty | setup 27 ps, hold 8 ps | in the SDC of every mode | `constraints/` |
| Port budgets | 410, 500, 365 ps, APB 1.8 ns | in the SDC, from the mean clock arrival | `constraints/` |
| Vt mix | SLVT at most 25% of cells | routed partition 7.1%, routed top 12.1% | `make check-vt` on the routed DEFs |
| Partition utilization | 62% | 62.8% routed (cells, taps and macros over the core) | `port_signoff_2` |
| Channels between partitions | at most 12 um | 8.64 um | `top_place_3` |
| Routing layers | partitions M1 to M6, top M1 to M7 | partition on M2 to M6, top to M7, 0 router violations at both | `port_signoff_2`, `top_place_5` |
| Static IR drop | 3% per rail (0.5% partition, 2.5% top) | partition 0.334% on VDD and 0.332% on VSS (estimates); top not measured yet | `port_signoff_2` |
| Bench throughput | 2,500 Mb/s a port, 100% burst acceptance | lowest port 3,402 Mb/s, 100% of burst words accepted | sign-off bench check, workload run |
| Bench runs | every run passes | 12 of 12 in Verilator and in the simulator, heap unit test passes | sign-off bench check, `make test` |
| Coverage | 90% of lines and branches | 99.0% and 99.2% | `port_signoff_2` |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 90% and 85%, top 96.7% and 85% | `port_signoff_2`, CI |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the bench's twelve runs and the heap's unit test in the simulator, the sign-off
command's lock, design and bench checks at both levels, synthesis and the layout flow of both
levels at full size through detailed routing and GDS, the floorplan checks and the early
sign-off runs on the placed layouts, the equivalence proofs of the synthesized and the routed
netlists and the project's own checks, which hold each routed level to the flow rules, and
ends with a count of passed and failed steps. The sign-off mutant check of the top runs
beside the rest. Other targets:

| Target | What it does |
|---|---|
| `make test` | bench runs and heap unit test in the simulator (about 25 s) |
| `make synth` | synthesis of both levels into `build/synth/` |
| `make equivalence` | equivalence of each synthesized netlist with its RTL |
| `make place` | floorplan, scan and placement of both levels into `build/pnr/` |
| `make final` | both levels through routing to GDS, the partition first, into `build/pnr/LEVEL/final/` |
| `make equivalence-final` | equivalence of each routed netlist with its RTL |
| `make checks` | the project's own checks (Vt mix, reset X, channels, IR sum, flow, scan shift) |

The project needs the installed `signoff` command, which is its sign-off, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator and the team's synthesis,
layout, simulation and equivalence tools. `tools/README.rst` names those four tools, their
versions and the step that each runs.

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
