Release 1.1 run
===============

Release 1.1 recovers power and area with the function, outlines, constraints, budgets, bench
and model of release 1.0. Sign-off's power check of release 1.0 put 71.0 of the partition's
108.4 mW at TT in the memories' clock pins, whose views charge every edge, enabled or not, so
each memory wrapper now gates its macro's clock (``port_gate_1``). Hold padding was the area to
recover: the scan chains are stitched again along the clock tree (``scan_reorder_1``), the
top's pre-route estimate now follows extraction (``top_grt_1``), and the repair at global
routing first takes out spare hold cells and then pads only the ends that miss its margin
(``port_hold_1``). The budget views' offsets were correlated again on the integration build.

``make release`` ran in a fresh clone of main at commit ``c1fa953`` with an empty ``build/``
folder, 8 threads for the layout and ``-j 8`` for the sign-off command. The clone stood beside
the working copy, so the lock check was judged at both levels. The run started at 12:15 UTC.

Steps
-----

The run took 2 hours 19 minutes, beside other work on the machine. Ten of its eleven steps
passed, and flat timing failed on one share of the top::

  == pass: synthesis of both levels (11 s)
  == pass: layout of the partition to GDS (137 s)
  == pass: sign-off: dstt_port (1430 s)
  == pass: layout of the top to GDS (270 s)
  == pass: sign-off: dstt_top (3732 s)
  == pass: equivalence of the routed netlists (26 s)
  == pass: own checks (273 s)
  == pass: IR drop of both levels together (0 s)
  == FAIL: flat timing across both levels (2197 s)
  == pass: hand-off views (69 s)
  == pass: hand-off views timed alone (187 s)
  10 passed, 1 failed

The routed DEFs and netlists of both levels are byte for byte those of the integration build
in the working copy (``port_int_4``, ``flat_int_8``), on which the figures below that do not
come from this run's reports were measured. The commits after ``c1fa953`` change documents,
run records and the report scripts only.

Sign-off under the release bars
-------------------------------

``scripts/signoff.sh`` ran ``signoff run signoff/dstt_port.toml -j 8 --release`` and then the
same for ``dstt_top``, with ``signoff/pending`` empty. Both reports carry ``"release": true``.
The record check compared every main figure with ``runs/signoff.csv``, whose power, cell area
and wire length rows had been renewed for release 1.1 on the integration build, which this run
rebuilt byte for byte (the routed DEFs and netlists of both levels are the same files)::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dstt_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dstt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Power
-----

Sign-off's power check, split by ``make report-recovery`` from its own instance power::

  group                                       cells       mW    release 1.0
  memories, fixed estimates (power.macro_mw)     15   26.400         26.400
  memories, clock pins                           15    0.200         71.023
  memories, other pins                           15    0.005          0.005
  memories, leakage                              15    1.933          1.933
  registers                                   10747    4.763          4.729
  clock buffers and gates                       678    2.768          3.251
  logic, with repair and hold buffers         50460    0.867          0.906
  standard-cell leakage                       61885    0.102          0.125
  total                                                37.038        108.373

The top counts each partition with the power of its own sign-off run::

  group                                    cells       mW    release 1.0
  partitions, each of its own run              6  222.229        650.238
  registers                                11484   10.562         10.553
  clock buffers and gates                   1162    6.146          5.545
  logic, with repair and hold buffers      37061    3.226          3.507
  standard-cell leakage                    49707    0.056          0.107
  total                                           242.219        669.951

Both power goals are met: 37.0 mW against at most 54 mW for ``dstt_port``, and 242.2 mW
against at most 335 mW for ``dstt_top``. The lower power also lowered the static IR drops, to
0.219% in the partition and 0.54% at the top on the worse rail (1.0: 0.334% and 1.587%).

The memories' figures rest on their typical views and the fixed estimates, so the power is an
estimate. The views charge 1.345 pJ on every clock edge, so a compiled memory that gates its
own clock on its enable would show a smaller saving. The workload never enables the heap
register files. With the enable rates of the bench's ``heap_fill`` run (0.58% reads and 0.53%
writes on average, at most 1.60% and 1.48%, ``make enables-bench``) the gated register files
would add about 0.3 mW to a partition, 0.8 mW at the busiest port, an estimate from those rates
and the views' energy, not a sign-off figure.

Memory clocks
-------------

Every memory clock pin is behind its own ``ICGx8DC``, and ``make check-memory-gates`` passed on
the routed partition in the own checks::

  gates: pass  24 memory clock pins, each behind its own ICGx8DC_ASAP7_75t_L on the ungated tree

The table gives each macro clock pin's arrival and slew (ps, mode ``func``, extracted wires,
late rising edge with the derates) in release 1.0 and here, from ``make report-recovery``.

======================================  =======  =======  ===========  ===========  =======  =======  ===========  ===========
Memory clock pin                        SS 1.0   SS 1.1   SS slew 1.0  SS slew 1.1  FF 1.0   FF 1.1   FF slew 1.0  FF slew 1.1
======================================  =======  =======  ===========  ===========  =======  =======  ===========  ===========
g_heap[0].ram[5] rclk                   304.2    282.1    47.1         32.9         176.1    171.3    25.7         15.9       
g_heap[0].ram[5] wclk                   304.8    283.1    47.3         34.7         176.7    171.9    26.0         17.7       
g_heap[0].ram[6] rclk                   305.3    291.7    47.5         33.4         177.1    182.6    26.2         16.3       
g_heap[0].ram[6] wclk                   304.6    291.7    47.2         33.5         176.5    182.6    25.8         16.4       
g_heap[0].ram[7] rclk                   265.5    273.1    47.5         32.6         159.1    165.0    26.3         15.9       
g_heap[0].ram[7] wclk                   266.2    273.6    47.7         33.8         159.6    165.4    26.8         17.2       
g_heap[1].ram[5] rclk                   274.7    304.6    48.5         33.5         165.8    185.9    27.2         16.4       
g_heap[1].ram[5] wclk                   275.3    304.7    48.8         33.9         166.3    186.0    27.8         16.8       
g_heap[1].ram[6] rclk                   264.6    283.1    48.4         34.6         160.8    173.2    27.2         17.4       
g_heap[1].ram[6] wclk                   265.2    281.9    48.7         33.3         161.3    172.2    27.7         16.2       
g_heap[1].ram[7] rclk                   266.5    268.1    48.0         32.8         158.2    159.6    26.8         16.1       
g_heap[1].ram[7] wclk                   267.1    268.1    48.3         33.2         158.8    159.5    27.3         16.6       
g_heap[2].ram[5] rclk                   270.3    299.2    48.5         33.2         160.3    180.3    27.3         16.1       
g_heap[2].ram[5] wclk                   270.9    299.8    48.8         34.0         160.9    180.7    27.8         16.9       
g_heap[2].ram[6] rclk                   276.2    279.0    48.4         34.5         164.0    170.1    27.2         17.6       
g_heap[2].ram[6] wclk                   276.9    278.7    48.7         34.1         164.6    169.8    27.7         17.2       
g_heap[2].ram[7] rclk                   261.4    280.5    49.3         32.9         157.8    169.4    28.5         16.2       
g_heap[2].ram[7] wclk                   260.8    280.8    49.0         33.3         157.2    169.7    28.0         16.7       
g_payload[0] clk                        297.0    303.1    26.8         34.7         175.0    193.9    15.3         17.8       
g_payload[1] clk                        295.9    301.8    25.8         33.9         173.9    192.6    14.3         16.8       
g_payload[2] clk                        253.7    279.8    26.4         33.3         151.0    171.2    15.1         16.3       
g_payload[3] clk                        258.7    281.1    26.2         33.7         153.7    172.6    14.9         16.7       
u_desc_bank0 clk                        256.1    271.5    25.9         39.1         151.3    165.4    14.7         23.1       
u_desc_bank1 clk                        252.2    273.5    26.0         42.9         149.8    168.0    14.6         27.7       
======================================  =======  =======  ===========  ===========  =======  =======  ===========  ===========

At SS the gate adds 39.0 to 45.3 ps from the tree point that feeds it, against 35.1 to 52.8 ps
for release 1.0's ``BUFx12f``, and at FF 19.9 to 24.1 ps against 19.6 to 28.6 ps. The pins'
slew is at most 42.9 ps at SS and 27.7 ps at FF (1.0: 49.3 and 28.5 ps), the slew at the
gates' outputs at most 49.8 ps at SS and 23.9 ps at FF, and sign-off's clocks and electrical
checks passed at SS, TT and FF. The arrivals themselves moved by up to 29.9 ps
at SS and 20.2 ps at FF on single pins, because the rebuilt placement has a different tree:
the registers' mean arrival moved from 229.3 to 238.7 ps at SS and from 137.6 to 145.4 ps at
FF. Measured from that mean, the memory pins lie 29.4 to 66.0 ps later at SS, against 22.9 to
76.0 ps in release 1.0, so the memories hang on the register tree as before.

Each gate's enable meets the gate's setup against the clock at the gate, with at least
174.4 ps at SS, and its hold with at least 82.3 ps at FF (``sta`` on the routed partition with
its SPEF, every ``ICGx8DC`` enable pin). The heap's compare paths that start at each register
file's read clock, at SS on extracted wires (``make report-route-port``)::

  register file                 release 1.0   release 1.1
  g_heap[0].g_ram[5]            65.0          61.0
  g_heap[0].g_ram[6]            51.3          52.3
  g_heap[0].g_ram[7]            76.0          47.4
  g_heap[1].g_ram[5]            53.6          65.4
  g_heap[1].g_ram[6]            34.8          65.9
  g_heap[1].g_ram[7]            65.6          65.0
  g_heap[2].g_ram[5]            65.8          65.4
  g_heap[2].g_ram[6]            68.5          85.0
  g_heap[2].g_ram[7]            71.8          88.9

The worst is now +47.4 ps, against +34.8 ps in release 1.0.

Hold cells
----------

``make report-hold-port`` and ``make report-hold-top`` follow the worst hold path through each
hold cell to its end, on extracted wires, and count the cell at the stage that put it in. They
ran on release 1.0's layouts and on the integration build, whose routed DEFs are those of this
run.

===========================  ==========  ==========  ==========  ==========
End of the worst hold path   Port 1.0    Port 1.1    Top 1.0     Top 1.1
===========================  ==========  ==========  ==========  ==========
Scan input                   3,308       113         3,638       98
Register data                677         854         1,733       1,282
Memory input                 3,613       3,792       0           0
Partition pin                0           0           5           3
Output port, other           0           2           2,694       620
All                          7,598       4,761       8,070       2,003
After the clock tree         4,342       4,013       1,740       943
At global routing            1,393       51          4,717       61
After routing                1,863       697         1,613       999
===========================  ==========  ==========  ==========  ==========

The scan reorder took the scan inputs' cells from 3,308 to 113 in the partition and from 3,638
to 98 in the top. The top's global route now pads 61 cells where it padded 4,717 on a clock
estimate 22% late. In the partition the trim before the global route repair took 310 of the
3,980 cells with more than 15 ps of slack, and that repair padded 51. The partition's memory
inputs keep 3,792 cells, 3,556 of them with more than 30 ps of hold slack after routing:
their typical views ask 50 ps of hold, the global-route estimate reads those ends about 18 ps
worse than extraction does (a sample of ten cells at write data pins, 23 to 26 ps against 30 to
46 ps at FF), and most sit in chains where no single cell can go without taking the path
under the 15 ps of margin and guard. The partition therefore keeps
63% of release 1.0's hold cells against the aim of half, and the top 25%.

Margins
-------

==================================  ==================  ==================
Worst slack (ps)                    release 1.0         release 1.1
==================================  ==================  ==================
Partition setup, func SS            +36.6               +28.3
Partition hold, func FF             +12.5               +11.3
Top setup, func SS                  +13.7               +12.8
Top hold, func FF                   +10.4               +6.3
Flat setup at SS                    +23.1               +24.3
Flat hold at FF                     +11.2               +4.4
==================================  ==================  ==================

The other corners moved less: partition setup at TT +140.0 ps (1.0: +156.7) and at FF
+197.1 ps (+213.6), hold at SS +28.1 ps (+30.3) and at TT +18.2 ps (+19.8); top setup at TT
+131.5 ps (+120.2) and at FF +193.0 ps (+171.8), hold at SS +28.7 ps (+34.1) and at TT +18.2
ps (+20.9). Shift mode has the same hold slacks and several ns of setup slack at both levels.

The partition's worst setup path is the MAC ready input into the egress skid register, which
carries two hold cells (84 ps at SS) for the ready pin's early budget of -18 ps. In release 1.0
it was not among the five worst paths, all above +36.6 ps. The rest of the path is the ready
fan-out to the data muxes of the skid register, here an ``OR3x4`` and an ``INVx5`` that drives
54 loads, laid out anew with the rest of the placement. The partition's worst hold at FF is a scan link at +11.3 ps, 1.3 ps under release 1.0's,
since the repair no longer leaves a reserve past its margin.

The top's worst hold is the time bus input ``t5g_time[26]`` into ``time_now[26]``, and flat
timing finds the same input at +4.4 ps. The ``time_now`` registers stand near the clock root
in the west block and see the clock 118 ps before the reference register at SS but 57 ps after
it at FF, so each of these inputs must be padded for FF hold and then costs setup at SS. The
padding of release 1.0 came from a global route estimate that put the clock 22% late and
padded far past the margin. The top's setup at SS sits on the MAC ready input of ``u_port3``.

Flat timing
-----------

``make flat-timing`` timed the top with the six partition copies on the flow's extraction of
each level, in both modes at SS and FF. Every context meets setup and hold::

  run            setup        tns      hold  worst setup path
  SS_func         24.3        0.0      28.8  u_port1/g_heap[1]...pending_entry[4]$_DFF_P_/QN -> u_port1/g_heap[1]...forward_hit$_SDFF_PP0_/D
  SS_shift      7562.9        0.0      28.8  u_port5/g_heap[0]...value[2]$_SDFFE_PP0P_/QN -> scan_out[0]
  FF_func        198.2        0.0       4.4  t5g_time[51] -> time_now[51]$_DFF_P_/D
  FF_shift      7899.9        0.0       4.4  apb_penable -> u_apb_bridge.apb_prdata[23]$_DFFE_PP_/D
  flat: FAIL FF_func u_port1 m_in arrives at -20.0 ps, earlier than its -18 ps budget
  flat: FAIL FF_shift u_port1 m_in arrives at -20.0 ps, earlier than its -18 ps budget
  flat: FAIL 2 misses

The summary is the same file as that of ``flat_int_8``. Every other share lies within the
partition's budgets: the ready pins' early shares lie between -16.7 and -5.6 ps at SS on all
six partitions and between -12.8 and -2.8 ps at FF on the other five, and their late shares
reach at most 481.5 ps at SS against 490.

The ready input of ``u_port1`` is 2.0 ps past its early budget at FF. The router read the same
pin at -21.8 ps on its budget views and ended its routed repair with a hold slack of -3.85 ps
there: one more hold cell would have taken the pin's late share at SS past its 490 ps budget,
which the router read at 476.1 ps. The offsets of the budget views (``flow/dstt_top/config.mk``)
were correlated on the integration build, whose flat timing had found eight misses of up to
11.9 ps on the ready pins of ``u_port1`` and ``u_port3`` with the offsets of ``top_grt_1``
(``flat_int_4``); with the new offsets the same layout leaves this one (``flat_int_8``), and
the release rebuilt it byte for byte. Flat slack is positive in every context.

Own checks and hand-off
-----------------------

The routed netlists were proved equal to the RTL with ``scan_en`` at 0 (``make
equivalence-final``), and ``make checks`` passed every check::

  vt: pass  dstt_port DEF build/pnr/port/final/dstt_port.def: SLVT 5145 of 61885 cells = 8.3% (LVT 10566, RVT 46174; 15 macros, 76166 physical cells left out)
  vt: pass  dstt_top DEF build/pnr/top/final/dstt_top.def: SLVT 3269 of 49707 cells = 6.6% (LVT 7434, RVT 39004; 6 macros, 186844 physical cells left out)
  reset-x: PASS  RTL and netlists
  channels: pass  no logic cell in the 5 channels
  flow: pass  worst setup slack 24.3 ps at the slow corner, wires from 6_final.spef
  flow: pass  worst hold slack 10.5 ps at the fast corner, wires from 6_final.spef
  flow: pass  worst setup slack 14.4 ps at the slow corner, wires from 6_final.spef
  flow: pass  worst hold slack 7.9 ps at the fast corner, wires from 6_final.spef
  gates: pass  24 memory clock pins, each behind its own ICGx8DC_ASAP7_75t_L on the ungated tree
  scan: PASS  every chain shifts its pattern through, and no scan input reaches a register with scan_en at 0
  scan: PASS  every chain shifts its pattern through, and no scan input reaches a register with scan_en at 0
  checks: failed: none

The flow check's slacks are the flow's own, on its extraction, the first pair for the
partition and the second for the top. The IR drops of both sign-off reports add to less than
3% on each rail::

  ir-sum: pass  VDD 0.753% over all levels, limit 3.0%
  ir-sum: pass  VSS 0.683% over all levels, limit 3.0%

``make handoff`` wrote 35 files into ``build/handoff/`` from the signed-off layouts, and its
manifest reads::

  Signed off: dstt_port and dstt_top are SIGNOFF PASS, and the handed GDS and netlists are the ones sign-off judged.
  Commit c1fa953a11eda95147f33754a053665d1362aeef (clean tree).

with ``none`` under its open items. ``make check-handoff`` timed each level's views alone in
both modes at SS and FF, found no unconstrained endpoint, and passed. Its worst slacks lie
within 3 ps of sign-off's::

  level      mode   corner check          handoff_ps signoff_ps   gap_ps  endpoint
  dstt_port  func   SS     setup                27.8       28.3     -0.5  u_egress.u_skid.out_data_q[3]$_SDFFE_PP0P_/D
  dstt_port  func   FF     hold                 11.3       11.3     -0.0  g_heap[0].u_heap.g_stage[6].offset[5]$_DFF_P_/SI
  dstt_top   func   SS     setup                 9.9       12.8     -2.9  u_port3/m_axis_tready
  dstt_top   func   FF     hold                  5.6        6.3     -0.6  time_now[26]$_DFF_P_/D
  check-handoff: PASS every level, mode and corner

Not checked
-----------

The top's macro clock arrivals and the hold cells were measured on the release layouts after
the run, with ``make report-recovery``, ``make report-hold-port`` and ``make report-hold-top``.
Flat timing ran at SS and FF, not at TT. The sign-off command's DRC covered the windows that it
samples. The heap register files' power rests on an estimate from enable rates.
