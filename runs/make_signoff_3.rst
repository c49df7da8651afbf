Sign-off of both levels on the repaired RTL (release 1.3)
=========================================================

The steps of ``make signoff`` ran with ``RECORD=1`` on the integration build of the repaired RTL
(``repair_1``), in a clean worktree whose ``build/`` started empty, with 8 threads for the layout
and 6 or 8 jobs for the sign-off command. The partition and the first top came from commit
``fc01682``. Flat timing on that top failed, so the top's budget view offsets and the balance of
the partitions' clocks were changed and the top was laid out again from its clock tree. Its
sign-off then found two time bus inputs short of hold, which the budget ECO mended (below). The
remaining steps ran one by one on that top at commit ``f673c2a``, where ``make final-top``
rebuilt the top's ECO and finish and nothing else. The worktree stood beside the working copy,
so the lock check was judged at both levels.

Steps
-----

From the worktree's log, the partition and the first top at ``fc01682``::

  == pass: synthesis of both levels (0 s)
  == pass: layout of the partition to GDS (5 s)
  == pass: sign-off: dstt_port (3428 s)
  == pass: layout of the top to GDS (62 s)

The partition's layout had been built before in the same build folder (``repair_1``), so the
step found it up to date. The sign-off took 57 minutes beside a flat timing run. Then, on the
final top at ``f673c2a``::

  PASS  slack        36 of 36 items passed, 301 s
  PASS  mutants      2 of 2 items passed, 3618 s
  PASS  drc          3 of 3 items passed, 6508 s
  SIGNOFF PASS dstt_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dstt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  checks: failed: none
  ir-sum: pass  VDD 0.711% over all levels, limit 3.0%
  ir-sum: pass  VSS 0.687% over all levels, limit 3.0%
  flat: PASS every run meets setup and hold, and every share of the top lies within the partition's budgets

The top's sign-off took 1 hour 48 minutes at ``-j 8`` beside flat timing and the own checks, most
of it in DRC on 496 windows. ``make handoff`` then wrote 35 files with a manifest naming both
levels' SIGNOFF PASS, and ``make check-handoff`` timed each level's views alone in both modes at
SS and FF, every run passing. Both sign-off runs renewed their rows in ``runs/signoff.csv``
(``--record``). The equivalence proofs of both routed netlists passed, and they and the own
checks ran on their own, beside the
sign-off, on the same files. ``make release`` was not run.

========================================  ==============  ==============  ==============  ==============
Figure                                    port 1.2        port 1.3        top 1.2         top 1.3
========================================  ==============  ==============  ==============  ==============
setup slack, worst mode and corner (ps)   +41.8           +38.6           +21.6           +10.8
hold slack, worst mode and corner (ps)    +11.8           +12.1           +9.3            +1.1
power at TT on the workload (mW)          37.29           37.68           243.78          245.74
static IR drop, worst rail                0.237%          0.168%          0.546%          0.552%
cell area (um2)                           8,852.2         8,953.6         7,815.4         7,926.4
placed cells                              60,466          59,495          49,454          50,593
synthesized cells                         51,985          52,225          33,634          34,608
line and branch coverage                  99.0 / 99.2%    99.4 / 99.6%    99.8 / 99.6%    100 / 99.8%
mutants caught, all and control           93.3 / 100%     93.3 / 100%     96.7 / 85%      96.7 / 90%
========================================  ==============  ==============  ==============  ==============

Release 1.2's figures are those of ``release_5``. The top's worst setup lies on ``t5g_time[24]``
into ``time_now[24]`` at SS and its worst hold on ``t5g_time[56]`` into ``time_now[56]`` at FF.
The memory clock pins of the partition lie from 9.7 ps before to 15.1 ps after their release
1.0 arrivals at SS and from 11.3 to 0.8 ps before them at FF (``make report-recovery
LEVEL=port``); four of the 48 figures are more than 10 ps off, where release 1.2 had every pin
within 5 ps.

Flat timing on the first top
----------------------------

The partition passed sign-off first, and the top was built on it. Flat timing then failed 12
shares and the hold of two time bus inputs::

  flat: FAIL SS_func u_port0 m_in arrives at -24.2 ps, earlier than its -18 ps budget
  flat: FAIL FF_func u_port0 m_in arrives at -26.8 ps, earlier than its -18 ps budget
  flat: FAIL FF_func u_port1 m_in arrives at -21.3 ps, earlier than its -18 ps budget
  flat: FAIL FF_func misses hold by 0.6 ps

``make budget-shares-top`` showed that the router read the MAC ready pins' shares 10 to 13 ps
later than flat timing, since the repaired partition's views had moved, and gave the offsets
that cancel the mean gap. With those offsets (``2af81bf``) the router padded the ready inputs,
and the next flat run found ``u_port0``'s ready input 497.8 ps late at SS against its budget of
490, while its early share at FF was -16.2 ps against -18: no padding fits that pin's window.

The cause is the clock of ``u_port0`` and ``u_port1``. Flat timing put their registers' mean
31.4 and 24.6 ps after the top's at SS, where the top's clock tree step had left them, on its
placed estimate, 3.6 ps behind and 1.6 ps ahead. The other four partitions landed within 6 ps
of their estimate. A partition whose clock comes late sees its inputs early, so the ready
input of ``u_port0`` had less early room than the others by the same amount. The balance now
takes a routed lag of 27 and 26 ps off those two partitions' lead (``PARTITION_CLOCK_LAG``,
``2ad0854``), which takes one delay buffer off each clock pin:

=========  ==========================  ==========================
Partition  First top, after the top's  This top, after the top's
=========  ==========================  ==========================
u_port0    +31.4 ps                    -7.7 ps
u_port1    +24.6 ps                    -12.4 ps
u_port2    +5.6 ps                     +8.6 ps
u_port3    -0.9 ps                     +3.0 ps
u_port4    -0.5 ps                     +6.5 ps
u_port5    +0.2 ps                     +10.0 ps
=========  ==========================  ==========================

The top with the partition clocks balanced
------------------------------------------

The move was 39 and 37 ps rather than one buffer's 26, so both partitions now lead the top
slightly. Flat timing on that top found every share within the budgets, setup +14.1 ps at SS,
and hold at FF 5.1 ps short on ``t5g_time[15]`` (``repair_flat_3``).

Sign-off of that top then failed only its slack check, at FF::

  fail hold/func/FF: -0.00391 ns (at least 0), t5g_time[15] to time_now[15]$_DFF_P_/D; 2 of 24784 endpoints miss, by 0.00638 ns in all

The second end was ``t5g_time[24]`` at -2.5 ps, and flat timing read the two at -5.1 and
-4.2 ps. Both had 35.9 and 31.8 ps of setup left at SS in sign-off. The routed repair had left
them 3.5 and 4.4 ps early in the budget ECO's own timing, under its 10 ps margin, after the
ECO's swaps on the neighbouring time bus ends. The budget ECO now gives each of those two ends
one hold cell in front of its register, with every other cell locked (``ECO_HOLD_ENDS``,
``f673c2a``). A BUFx2 in RVT left them 1 to 2 ps of setup in the ECO's timing, so the LVT one
was taken::

  eco: time_now[15]$_DFF_P_/D: early 3.52 ps at fast, late 32.50 ps at slow before its hold cell
  eco: time_now[15]$_DFF_P_/D after routing: early 13.65 ps at fast, late 10.11 ps at slow
  eco: time_now[24]$_DFF_P_/D after routing: early 14.24 ps at fast, late 8.57 ps at slow

Sign-off then read them at +6.1 and +7.3 ps of hold at FF and +13.7 and +10.8 ps of setup at
SS. The top's worst hold, +1.1 ps at FF, lies on ``t5g_time[56]``, and its worst setup on
``t5g_time[24]``.

Flat timing on the final top
----------------------------

``make flat-timing`` (FLAT_JOBS = 2, FLAT_THREADS = 3, beside the top's sign-off) passed::

  run            setup        tns      hold  worst setup path
  SS_func         12.5        0.0      21.1  t5g_time[24] -> time_now[24]$_DFF_P_/D
  SS_shift      7513.8        0.0      21.1  apb_psel -> u_apb_bridge.apb_prdata[31]$_DFFE_PP_/D
  FF_func        201.7        0.0       1.4  t5g_time[24] -> time_now[24]$_DFF_P_/D
  FF_shift      7858.5        0.0       1.4  apb_psel -> u_apb_bridge.apb_prdata[26]$_DFFE_PP_/D
  flat: PASS every run meets setup and hold, and every share of the top lies within the partition's budgets

The worst hold lies on ``t5g_time[25]`` into ``time_now[25]``. The MAC ready inputs take at
most 475.6 ps of the top at SS (budget 490) and come at least 17.3 ps before the partition's
mean clock (budget 18). Against release 1.2 (+8.0 and +10.3 ps) flat setup gained 4.5 ps and
flat hold lost 8.9 ps, all on the time bus inputs, whose input delay counts from the register
nearest the mean of every register in the flat netlist, with the early derate on its whole
clock path at FF.


Figures of the hand-off layouts
-------------------------------

The integration notes take these figures of the layouts that this run judged from its
outputs. The partition's clock tree, from ``make final-port`` (``views: clock tree at corner``
in ``6_views_*.log``, early derate on the earliest sink and late on the latest)::

  ss  169.11 u_desc_bank0.u_macro/clk   271.09 g_heap[2].u_heap.g_tree[3].g_node[3].value[14]$_DFF_P_/CLK
  tt  127.50 u_desc_bank0.u_macro/clk   203.10 g_heap[2].u_heap.g_tree[3].g_node[3].value[29]$_DFF_P_/CLK
  ff  104.23 u_desc_bank0.u_macro/clk   165.92 g_heap[2].u_heap.g_tree[3].g_node[3].value[29]$_DFF_P_/CLK
  views: mean register clock arrival 238.55 ps behind clk

The memory clock pins, from ``make report-recovery LEVEL=port``::

  SS: 24 pins, arrival 246.8 to 303.7 ps, slew up to 34.5 ps, 37.9 to 40.2 ps from the tree point that feeds the driver
  FF: 24 pins, arrival 140.8 to 175.5 ps, slew up to 17.7 ps, 19.6 to 20.8 ps from the tree point that feeds the driver

The sign-off reports (``report.json``, checks ``ir`` and ``clocks``)::

  dstt_port drop/VDD 0.16757 % (at most 0.5)    drop/VSS 0.13529 % (at most 0.5)
  dstt_top  drop/VDD 0.54314 % (at most 2.5)    drop/VSS 0.55214 % (at most 2.5)
  dstt_top  clock_latency_ns 0.81198  clock_skew_ns 0.046578  clock_slew_ps 42.116

Flat timing's mean register clock arrivals (``run.log`` of ``SS_func`` and ``FF_func``)::

  run  top    u_port0  u_port1  u_port2  u_port3  u_port4  u_port5
  SS   789.3  781.6    776.9    797.9    792.3    795.8    799.3
  FF   514.1  512.9    508.5    508.5    502.3    507.4    514.7

and the MAC ready inputs' shares, late at SS and early (``m_in`` in ``summary.txt``)::

  SS_func  m_in  490   475.6 / -6.6    472.2 / -6.3   467.9 / -14.3   469.2 / -13.2   467.3 / -15.0   465.0 / -17.3
  FF_func  m_in  490   420.5 / -16.2   419.7 / -16.2    429.3 / -8.0    433.0 / -4.1    428.9 / -8.3   422.2 / -15.0

The pins of both pin tables were read again, with a one-off script that was not kept, from the
top's routed DEF and the partition's LEF of this run: group counts, spans, layers and pitches
all match the tables, with 174 ingress pins on the partition.
