Release 1.1 run, with the memory clocks at their release 1.0 arrivals
=====================================================================

The release runs ``release_2`` and ``release_3`` of 1.1 fed each memory clock gate from the
nearest leaf of the rebuilt register tree, which moved single macro clock pins by up to
29.9 ps from their release 1.0 arrivals, where the design review's P2 asks about 10 ps. The
partition now feeds every gate from a tree point chosen once for all gates, through a buffer
of its own and a chain of delay cells fitted to the pin's 1.0 arrival at SS and FF
(``port_clock_1``). The top, built on the new partition views, needed its budget views
correlated again, a hold offset of their own for the north inputs, and a routed ECO that
swaps hold cells to a faster Vt (``top_eco_2``). Nothing else changed in the RTL,
constraints, budgets, bench or model.

``make release`` ran in a fresh clone of main at commit ``decdaaf`` with an empty ``build/``
folder, 8 threads for the layout and ``-j 8`` for the sign-off command. The clone stood beside
the working copy, so the lock check was judged at both levels. The run started at 21:18 UTC,
beside a clean-clone CI rehearsal with reduced threads for its first 30 minutes and a rerun of
that rehearsal's top mutant check for the next 40.

Steps
-----

The run took 2 hours 4 minutes, and all eleven steps passed::

  == pass: synthesis of both levels (12 s)
  == pass: layout of the partition to GDS (146 s)
  == pass: sign-off: dstt_port (1154 s)
  == pass: layout of the top to GDS (198 s)
  == pass: sign-off: dstt_top (3280 s)
  == pass: equivalence of the routed netlists (26 s)
  == pass: own checks (225 s)
  == pass: IR drop of both levels together (0 s)
  == pass: flat timing across both levels (2123 s)
  == pass: hand-off views (62 s)
  == pass: hand-off views timed alone (195 s)
  11 passed, 0 failed

The routed DEFs of both levels are byte for byte those of the integration build in the
working copy (``port_clock_1``, ``top_eco_2``, ``eco_flat_2``), on which the hold cells and the
enable paths below were measured.

Sign-off under the release bars
-------------------------------

``scripts/signoff.sh`` ran ``signoff run signoff/dstt_port.toml -j 8 --release`` and then the
same for ``dstt_top``, with ``signoff/pending`` empty. Both reports carry ``"release": true``,
and the record check compared every main figure with ``runs/signoff.csv``, whose partition rows
had been renewed on the integration build::

  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dstt_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dstt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The reports' main figures::

  dstt_port  power 37.274 mW, setup +41.8 ps, hold +11.8 ps, cell area 8,840.3 um2
  dstt_top   power 243.756 mW, setup +21.6 ps, hold +9.3 ps, cell area 7,815.4 um2

The partition's figures are those of its sign-off on the integration build (``port_clock_1``).
The top's record rows still held ``release_3``'s figures, and the top's figures lie within the
record check's 2% of them (setup +21.6 against +7.9 ps, within 2% of the period). After the run,
``signoff run signoff/dstt_top.toml --only slack,power --record`` and ``--only size,routing
--record`` in the release clone renewed the top's setup, hold, power and wire length rows from
this layout.

Power
-----

Sign-off's power check, split by ``make report-recovery`` from its own instance power
(``RECOVERY_BUILD`` set to this run's folder)::

  group                                       cells       mW    release 1.0
  memories, fixed estimates (power.macro_mw)     15   26.400         26.400
  memories, clock pins                           15    0.200         71.023
  memories, other pins                           15    0.005          0.005
  memories, leakage                              15    1.933          1.933
  registers                                   10747    4.762          4.729
  clock buffers and gates                       788    3.017          3.251
  logic, with repair and hold buffers         48823    0.850          0.906
  standard-cell leakage                       60358    0.105          0.125
  total                                                37.274        108.373

The top counts each partition with the power of its own sign-off run::

  group                                    cells       mW    release 1.0
  partitions, each of its own run              6  223.642        650.238
  registers                                11484   10.561         10.553
  clock buffers and gates                   1173    6.253          5.545
  logic, with repair and hold buffers      36797    3.245          3.507
  standard-cell leakage                    49454    0.055          0.107
  total                                           243.756        669.951

Both power goals are met: 37.3 mW against at most 54 mW for ``dstt_port``, and 243.8 mW
against at most 335 mW for ``dstt_top``. The memory clock feeds cost 0.25 mW of clock power in
a partition against ``release_3``.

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
the routed partition in the own checks. The table gives each macro clock pin's arrival and
slew (ps, mode ``func``, the flow's extracted wires, late rising edge with the derates) in
release 1.0 and here, from ``make report-recovery``:

======================================  =======  =======  ===========  ===========  =======  =======  ===========  ===========
Memory clock pin                        SS 1.0   SS 1.1   SS slew 1.0  SS slew 1.1  FF 1.0   FF 1.1   FF slew 1.0  FF slew 1.1
======================================  =======  =======  ===========  ===========  =======  =======  ===========  ===========
g_heap[0].ram[5] rclk                   304.2    305.6    47.1         33.3         176.1    174.4    25.7         16.5
g_heap[0].ram[5] wclk                   304.8    306.0    47.3         34.4         176.7    174.7    26.0         17.6
g_heap[0].ram[6] rclk                   305.3    302.4    47.5         32.6         177.1    176.7    26.2         15.8
g_heap[0].ram[6] wclk                   304.6    304.3    47.2         32.8         176.5    177.6    25.8         15.9
g_heap[0].ram[7] rclk                   265.5    262.9    47.5         32.5         159.1    156.1    26.3         15.8
g_heap[0].ram[7] wclk                   266.2    268.0    47.7         33.7         159.6    158.2    26.8         17.2
g_heap[1].ram[5] rclk                   274.7    272.6    48.5         34.5         165.8    164.4    27.2         17.9
g_heap[1].ram[5] wclk                   275.3    271.2    48.8         32.5         166.3    163.4    27.8         15.9
g_heap[1].ram[6] rclk                   264.6    266.3    48.4         34.6         160.8    156.9    27.2         17.9
g_heap[1].ram[6] wclk                   265.2    268.0    48.7         32.6         161.3    156.8    27.7         15.9
g_heap[1].ram[7] rclk                   266.5    269.5    48.0         32.9         158.2    160.5    26.8         16.2
g_heap[1].ram[7] wclk                   267.1    264.1    48.3         33.4         158.8    154.9    27.3         16.7
g_heap[2].ram[5] rclk                   270.3    270.2    48.5         33.5         160.3    159.6    27.3         16.9
g_heap[2].ram[5] wclk                   270.9    271.5    48.8         34.2         160.9    160.2    27.8         17.6
g_heap[2].ram[6] rclk                   276.2    274.9    48.4         34.0         164.0    162.8    27.2         17.3
g_heap[2].ram[6] wclk                   276.9    275.7    48.7         33.2         164.6    165.4    27.7         16.6
g_heap[2].ram[7] rclk                   261.4    261.4    49.3         32.8         157.8    156.5    28.5         16.2
g_heap[2].ram[7] wclk                   260.8    261.2    49.0         33.6         157.2    154.1    28.0         16.9
g_payload[0] clk                        297.0    292.0    26.8         33.1         175.0    174.7    15.3         16.4
g_payload[1] clk                        295.9    296.1    25.8         32.7         173.9    170.9    14.3         15.9
g_payload[2] clk                        253.7    256.0    26.4         33.4         151.0    149.2    15.1         16.7
g_payload[3] clk                        258.7    260.0    26.2         33.0         153.7    156.2    14.9         16.4
u_desc_bank0 clk                        256.1    256.2    25.9         32.7         151.3    147.6    14.7         16.2
u_desc_bank1 clk                        252.2    253.2    26.0         32.9         149.8    146.2    14.6         16.3
======================================  =======  =======  ===========  ===========  =======  =======  ===========  ===========

Every pin lies within 5.0 ps of its 1.0 arrival at SS and within 4.5 ps at FF. The gate adds
37.9 to 40.8 ps at SS from its clock input, against 35.1 to 52.8 ps for release 1.0's
``BUFx12f``. The pins' slew is at most 34.6 ps at SS and 17.9 ps at FF (1.0: 49.3 and 28.5
ps), and at most 45.3 ps at the gates' outputs at SS, and sign-off's clocks and electrical
checks passed at SS, TT and FF.

Each gate's enable meets the gate's setup against the clock at the gate with at least 174.3 ps
at SS, and its hold with at least 72.0 ps at FF (the flow's timer on the routed partition with
its extracted wires, every ``ICGx8DC`` enable pin). The heap's compare paths that start at each
register file's read clock, at SS on extracted wires (``make report-route-port``)::

  register file                 release 1.0   release_3     release 1.1
  g_heap[0].g_ram[5]            65.0          61.0          49.5
  g_heap[0].g_ram[6]            51.3          52.3          59.3
  g_heap[0].g_ram[7]            76.0          47.4          71.2
  g_heap[1].g_ram[5]            53.6          65.4          72.2
  g_heap[1].g_ram[6]            34.8          65.9          62.3
  g_heap[1].g_ram[7]            65.6          65.0          65.1
  g_heap[2].g_ram[5]            65.8          65.4          83.7
  g_heap[2].g_ram[6]            68.5          85.0          71.3
  g_heap[2].g_ram[7]            71.8          88.9          71.0

The worst is +49.5 ps, against +34.8 ps in release 1.0.

Hold cells
----------

``make report-hold-port`` and ``make report-hold-top`` follow the worst hold path through each
hold cell to its end, on extracted wires, and count the cell at the stage that put it in. They
ran on release 1.0's layouts and on the integration build, whose routed DEFs are those of this
run.

===========================  ==========  ==========  ==========  ==========
End of the worst hold path   Port 1.0    Port 1.1    Top 1.0     Top 1.1
===========================  ==========  ==========  ==========  ==========
Scan input                   3,308       116         3,638       75
Register data                677         684         1,733       1,073
Memory input                 3,613       2,162       0           0
Partition pin                0           0           5           286
Output port, other           0           0           2,694       198
All                          7,598       2,962       8,070       1,632
After the clock tree         4,342       2,186       1,740       854
At global routing            1,393       10          4,717       86
After routing                1,863       766         1,613       692
===========================  ==========  ==========  ==========  ==========

The partition keeps 39% of release 1.0's hold cells and the top 20%, both under the aim of
half. The memory inputs' cells fell from 3,792 in ``release_3`` to 2,162, since the memories'
capture clocks at FF are back at their 1.0 arrivals, up to 23 ps earlier than in
``release_3``. The top's cells at partition pins come from the routed repair on the budget
views, which now pads the north inputs that flat timing reads short (``top_eco_2``).

Cells and area
--------------

``make report-recovery`` splits each level's placed cells, without fill, tap and decap
cells, by Liberty area (um2):

=================================  ==================  ==================  ==================  ==================
Group                              ``dstt_port`` 1.0   ``dstt_port`` 1.1   ``dstt_top`` 1.0    ``dstt_top`` 1.1
=================================  ==================  ==================  ==================  ==================
Registers                          10,747 / 3,924.8    10,747 / 3,931.5    11,484 / 4,194.5    11,484 / 4,192.4
Clock buffers and gates            760 / 164.5         788 / 180.4         1,132 / 221.9       1,173 / 245.6
Hold buffers                       7,598 / 569.1       2,962 / 210.5       8,070 / 593.0       1,632 / 118.1
Logic and other repair buffers     45,271 / 4,507.6    45,861 / 4,518.0    35,840 / 3,378.0    35,165 / 3,259.2
All standard cells                 64,376 / 9,165.9    60,358 / 8,840.3    56,526 / 8,387.4    49,454 / 7,815.4
=================================  ==================  ==================  ==================  ==================

Margins
-------

Worst slack of each level by mode and corner, from the sign-off reports through ``make
report-recovery``, release 1.0 in brackets (ps):

============  ==================  ==================  ==================  ==================  ==================  ==================
Check         Port SS             Port TT             Port FF             Top SS              Top TT              Top FF
============  ==================  ==================  ==================  ==================  ==================  ==================
setup, func   41.8 (36.6)         156.1 (156.7)       211.8 (213.6)       21.6 (13.7)         128.2 (120.2)       186.8 (171.8)
hold, func    26.6 (30.3)         17.3 (19.8)         11.8 (12.5)         28.4 (34.1)         16.9 (20.9)         9.3 (10.4)
setup, shift  6682.6 (6741.7)     6779.4 (6816.9)     6831.7 (6851.8)     7600.0 (7618.6)     7795.4 (7806.4)     7901.5 (7909.0)
hold, shift   26.6 (30.3)         17.3 (19.8)         11.8 (12.5)         28.4 (34.1)         16.9 (20.9)         9.3 (10.4)
============  ==================  ==================  ==================  ==================  ==================  ==================

==================================  ==================  ==================  ==================
Worst slack (ps)                    release 1.0         ``release_3``       ``release_4``
==================================  ==================  ==================  ==================
Partition setup, func SS            +36.6               +28.3               +41.8
Partition hold, func FF             +12.5               +11.3               +11.8
Top setup, func SS                  +13.7               +7.9                +21.6
Top hold, func FF                   +10.4               +6.3                +9.3
Flat setup at SS                    +23.1               +20.6               +8.5
Flat hold at FF                     +11.2               +4.4                +10.3
==================================  ==================  ==================  ==================

Setup at SS is above release 1.0's at both levels. The partition's worst setup path now runs
from an egress field register into the skid register (``u_egress.field_wire[22]`` to
``out_data_q[55]``). The top's worst setup path is the time bus input ``t5g_time[28]`` into
``time_now[28]``, after the ECO's swaps on those paths.

Hold at FF stays under release 1.0's at both levels, on scan links: the partition's on
``u_egress.u_correction.clamped_q[20]`` to ``clamped_q[19]``, +11.8 ps, and the top's on
``u_distribute.u_band_east.data_out[41]`` to ``data_out[61]``, +9.3 ps. The routed repair pads
hold only to its 10 ps margin on the flow's extraction, which read those links at +11.2 and
+9.0 ps, and no longer leaves the reserve past the margin that release 1.0's repair did. The
other corners of the functional mode moved by less than 6 ps, except the top's setup at TT and
FF, which gained 8.0 and 15.0 ps. Shift mode keeps several ns of setup slack at both levels.

Flat timing
-----------

``make flat-timing`` timed the top with the six partition copies on the flow's extraction of
each level, in both modes at SS and FF. Every context meets setup and hold, and every share of
the top lies within the partition's budgets::

  run            setup        tns      hold  worst setup path
  SS_func          8.5        0.0      27.3  t5g_time[28] -> time_now[28]$_DFF_P_/D
  SS_shift      7591.5        0.0      27.3  apb_penable -> u_apb_bridge.apb_prdata[29]$_DFFE_PP_/D
  FF_func        185.3        0.0      10.3  t5g_time[44] -> time_now[44]$_DFF_P_/D
  FF_shift      7898.3        0.0      10.3  apb_penable -> u_apb_bridge.apb_prdata[29]$_DFFE_PP_/D
  flat: PASS every run meets setup and hold, and every share of the top lies within the partition's budgets

The MAC ready pins, late share at SS and early share at FF against budgets of 490 and -18 ps::

  m_in        u_port0   u_port1   u_port2   u_port3   u_port4   u_port5
  SS late       477.1     486.0     473.8     485.4     487.3     485.7
  FF early       -7.4       1.2     -12.4      -9.1      -9.9      -4.1

The summary is the same file as that of ``eco_flat_2``. The north inputs' early shares at FF,
against a budget of 0, are at least 7.8 ps (``ing`` of ``u_port5``). Flat setup at SS fell
from +20.6 to +8.5 ps and sits on the time bus inputs, which sign-off of the top alone reads at
+21.6 ps: flat timing reads that path 13.1 ps tighter. Flat hold at FF rose from +4.4 to
+10.3 ps, on the east band's scan link that bounds the top's hold in sign-off.

Own checks and hand-off
-----------------------

The routed netlists were proved equal to the RTL with ``scan_en`` at 0 (``make
equivalence-final``), and ``make checks`` passed every check::

  vt: pass  dstt_port DEF build/pnr/port/final/dstt_port.def: SLVT 5933 of 60358 cells = 9.8% (LVT 10520, RVT 43905; 15 macros, 77893 physical cells left out)
  vt: pass  dstt_top DEF build/pnr/top/final/dstt_top.def: SLVT 3081 of 49454 cells = 6.2% (LVT 7388, RVT 38985; 6 macros, 186036 physical cells left out)
  reset-x: PASS  no control output unknown after reset
  channels: pass  no logic cell in the 5 channels
  flow: pass  worst setup slack 32.6 ps at the slow corner, wires from 6_final.spef
  flow: pass  worst hold slack 11.2 ps at the fast corner, wires from 6_final.spef
  flow: pass  worst setup slack 18.2 ps at the slow corner, wires from 6_final.spef
  flow: pass  worst hold slack 9.0 ps at the fast corner, wires from 6_final.spef
  gates: pass  24 memory clock pins, each behind its own ICGx8DC_ASAP7_75t_L on the ungated tree
  scan: PASS  every chain shifts its pattern through, and no scan input reaches a register with scan_en at 0
  scan: PASS  every chain shifts its pattern through, and no scan input reaches a register with scan_en at 0
  checks: failed: none

The flow check's slacks are the flow's own, on its extraction, the first pair for the
partition and the second for the top. The partition's SLVT share rose from 8.3% to 9.8% with
the feed's 53 SLVT delay cells and the repair's choices on the new layout. The IR drops of both
sign-off reports add to less than 3% on each rail::

  ir-sum: pass  VDD 0.774% over all levels, limit 3.0%
  ir-sum: pass  VSS 0.687% over all levels, limit 3.0%

``make handoff`` wrote 35 files into ``build/handoff/`` from the signed-off layouts, and its
manifest reads::

  Signed off: dstt_port and dstt_top are SIGNOFF PASS, and the handed GDS and netlists are the ones sign-off judged.
  Commit decdaaf3a69b428f2bdcabdea2f5975380d79df6 (clean tree).

with ``none`` under its open items. ``make check-handoff`` timed each level's views alone in
both modes at SS and FF, found no unconstrained endpoint, and passed, its worst slacks within
5.2 ps of sign-off's::

  level      mode   corner check          handoff_ps signoff_ps   gap_ps  endpoint
  dstt_port  func   SS     setup                41.8       41.8     -0.0  u_egress.u_skid.out_data_q[55]$_SDFFE_PP0P_/D
  dstt_port  func   FF     hold                 11.8       11.8      0.0  u_egress.u_correction.clamped_q[19]$_DFF_P_/SI
  dstt_top   func   SS     setup                16.4       21.6     -5.2  time_now[28]$_DFF_P_/D
  dstt_top   func   FF     hold                  9.3        9.3     -0.0  u_distribute.u_band_east.data_out[61]$_DFF_P_/SI

Not checked
-----------

The hold cells and the gates' enable paths were measured on the integration build, whose
routed DEFs are those of this run. Flat timing ran at SS and FF, not at TT. The sign-off
command's DRC covered the windows that it samples. The heap register files' power rests on an
estimate from enable rates.
