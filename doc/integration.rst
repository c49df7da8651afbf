Kariba-DSTT integration notes
=============================

Kariba-DSTT is a hard block of about 1,229 x 197 um (at its first route) that sits between the
modem's user-plane block to the north and the Ethernet MAC block to the south. It is handed over
as one top GDS that places one partition GDS six times. The ports, registers and behaviour are
given in the interface description (Kariba-DSTT interface), and the floorplan and clocking in
the specification (Kariba-DSTT specification). This note gives what you need to place and
connect it.

Hand-off views
--------------

======================  ===============================================================
View                    Contents
======================  ===============================================================
GDS                     top with the six partition placements merged in, and the partition alone
LEF                     top and partition abstracts, pins on their edges
Liberty                 top and partition timing views at SS, TT and FF
netlist                 routed Verilog of the top and the partition
SPEF                    extracted parasitics of both levels at each corner
SDC                     top constraints by mode (func, shift) and the partition constraint set with its budgets
flat timing             setup and hold across both levels at SS and FF, and the rebudget record
======================  ===============================================================

``make`` builds every view from a clean checkout. The partition's Liberty views are written
one corner at a time from its constraints without their driving cell lines, because the
driving cell would otherwise be counted into every arc of the view. The outline is frozen at
1,233.792 x 196.560 um (242,514 um2), with each partition 188.352 x 159.840 um. Figures that rest on the
SRAMs' typical-only timing views are estimates.

Pins and edges
--------------

==========================================  ====================================================
Pins                                        Edge
==========================================  ====================================================
s_axis_*, s_axis_tready, t5g_time           north, over the west block
mac0_* to mac5_*                            south, mac<n> under partition n, west to east in MAC order
apb_*, clk, pclk, rst_n, presetn            west
scan_en, test_mode, scan_in, scan_out       west
==========================================  ====================================================

The top routes on M1 to M7, and M8 and M9 carry power only.

Clocks and timing budgets
-------------------------

=========  =================  ================  ===========================================
Clock      func               shift             Notes
=========  =================  ================  ===========================================
clk        909 ps (1.1 GHz)   10 ns (100 MHz)   enters at the west edge
pclk       4.0 ns (250 MHz)   10 ns (100 MHz)   asynchronous to clk, APB only
=========  =================  ================  ===========================================

The uncertainty is 27 ps for setup and 8 ps for hold. The block's port budgets count from the
mean clock arrival at its registers, and your side of each interface must meet the rest of the
period.

===============  ==========================================  =========================
Interface        Block's budget                              Your side gets
===============  ==========================================  =========================
modem stream     410 ps input, 410 ps on s_axis_tready        the rest of 909 ps
5G time bus      500 ps input                                the rest of 909 ps
MAC ports        365 ps output, 365 ps on mac<n>_tready       the rest of 909 ps
APB              1.8 ns input and output on pclk             the rest of 4 ns
===============  ==========================================  =========================

The scan pins keep a functional budget in every mode: 273 ps on ``clk`` for ``scan_in[4:0]``
and ``scan_out[4:0]``, and 1.8 ns on ``pclk`` for ``scan_in[5]`` and ``scan_out[5]``. The
asynchronous resets are timed to one period of their own clock.

The budgets assume a ``BUFx2_ASAP7_75t_L`` driver and a 5 fF load on every port. Inside the
block the partition constraint set gives the top 500 ps on the partition's north pins, 490 ps
(and -18 ps early) on ``m_axis_tready`` and 560 ps on the other south pins. These come from
the one rebudget of the first budget (273 and 400 ps) after flat timing with extracted
parasitics across both levels, and both are recorded with the flat timing results.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low, and synchronized inside. Hold ``rst_n``
low for at least 32 ``clk`` cycles and ``presetn`` for at least 8 ``pclk`` cycles, with both
clocks running.

The modem's stream output and the stream input of every MAC must be reset by the same core reset
``rst_n``. The block discards every frame in flight when the core reset asserts, so a frame that
a MAC has partly taken must be thrown away by the MAC, and the modem must start afresh with a new
frame. The APB master must share ``presetn``, because a write cut by it may or may not take
effect.

What the neighbours must do
---------------------------

=============  ==============================================================================
Block          Rules
=============  ==============================================================================
modem          Send every frame without FCS and with the 8-byte ingress time trailer appended. Keep tkeep contiguous and partial only on the last word. Expect s_axis_tready high in every cycle once the block is out of reset, and low during reset. Send t5g_time as Q48.16 ns with a new value every clk cycle.
MAC            Take frames without FCS and add it. Keep a PAUSE below 6.7 ms if frames must not be dropped as stale. Give the timestamp point's latency behind the port to software for EGRESS_LATENCY.
software       Program TIME_STEP to the true clk period in Q16.16 ns if it is not 1.1 GHz. Clear a stream entry's valid bit before changing it. Keep hold bounds at 10 ms or less.
=============  ==============================================================================

Power
-----

The block's static IR drop is shared as 0.5% inside a partition and 2.5% at the top, 3% per rail
in all. It expects bumps no more than 50 um apart on each rail over the whole die, on its M9 supply
pins, whose straps are 1.6 um wide with each rail's 50 um apart. The SRAM powers used for IR analysis (3.0, 1.8 and 1.2 mW for the three
macro types) are estimates.

Scan
----

The block has six scan chains. Chains 0 to 3 run through chain c of every partition from west to
east, chain 4 holds the top's ``clk`` flops and chain 5 its ``pclk`` flops. Every chain inverts,
because the ASAP7 scan flop has only an inverted output. Shift at 100 MHz with ``scan_en`` = 1 and
``test_mode`` = 1, and keep ``test_mode`` static in functional operation.
