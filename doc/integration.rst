Kariba-DSTT integration notes
=============================

Kariba-DSTT is a hard block of 1,233.792 x 196.560 um (242,514 um2) that sits between the
modem's user-plane block to the north and the Ethernet MAC block to the south. It is handed
over as one top GDS (``dstt_top``) that places one partition GDS (``dstt_port``) six times,
as ``u_port0`` to ``u_port5`` from west to east. The ports, registers and behaviour are given
in the interface description (Kariba-DSTT interface), and the floorplan and clocking in the
specification (Kariba-DSTT specification). This note gives what you need to place, power,
clock and test the block. Each figure names the run that gave it, a record in ``runs/`` or a
row of ``runs/runs.csv``.

The layouts that you receive are those of release 1.3 (run ``make_signoff_3``): both levels
laid out again from synthesis of the RTL that carries FREE_CELLS_MIN and the repairs of release
1.3. Both levels passed sign-off and flat timing met every budget share; the release bars
(``make release``) were not run on them. The top's ports, both outlines, the constraints, the
budgets and the power grid are those of release 1.0. The partition has one ingress pin more
than before, since its release key ``ing_key`` is now 24 bits wide. A figure that names ``make_signoff_3`` was measured on
the layouts that you receive. A figure that names an earlier run was not measured again on
release 1.3, and says so where it stands.

Outline
-------

Both outlines are frozen. In the routed top, partition ``u_port<n>`` stands at the place given
below, with n from 0 to 5.

=========  ===================  ==========  ================================================  ==============
Level      Die (um)             Area (um2)  Placement                                         Run
=========  ===================  ==========  ================================================  ==============
dstt_top   1,233.792 x 196.560  242,514     in your chip                                      make_signoff_3
dstt_port  188.352 x 159.840    30,106      x = 59.616 + 196.992 n, y = 5.400 um, unrotated   make_signoff_3
=========  ===================  ==========  ================================================  ==============

The channels between partitions are 8.64 um wide. Signals route on M2 to M6 inside a
partition and on M2 to M7 at the top, where only M7 crosses the partitions, because each
partition blocks M1 to M6. M8 and M9 carry the power grid over the whole die, so plan no
chip-level signal over the block.

Pins
----

The top's pins were read from its routed DEF and the partition's from its LEF, on the layouts
that ``make_signoff_3`` judged. Every signal pin is a 0.024 x 0.084 um
shape on the die edge. The pitch varies by one track (0.048 um) within a group, because each
pin is snapped to a track. Bits run in index order, from west to east or from south to north.

.. list-table:: Top (``dstt_top``)
   :header-rows: 1
   :widths: 40 34 8 18

   * - Pins, west to east or south to north
     - Edge and span (um)
     - Layer
     - Pitch (um)
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tkeep``,
       ``s_axis_tdata``, ``t5g_time`` (139)
     - north, over the west block, x = 3.084 to 57.420
     - M5
     - 0.384 to 0.432
   * - ``mac<n>_tvalid``, ``mac<n>_tready``, ``mac<n>_tlast``, ``mac<n>_tkeep``,
       ``mac<n>_tdata`` (75 a port)
     - south, under ``u_port<n>``, x = 130.092 to 177.468 for ``mac0`` and 196.992 further
       east for each next port
     - M5
     - 0.624 to 0.672
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` (81)
     - west, y = 11.964 to 154.332
     - M4
     - 1.776 to 1.824
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``, ``presetn``, ``pclk``,
       ``scan_out`` (18)
     - west, level with the band, y = 166.044 to 193.644 (``clk`` at 180.684)
     - M4
     - 1.584 to 1.632
   * - ``VDD``, ``VSS``
     - straps over the whole die, 225 a rail
     - M9
     - 1.6 wide, 5.472 a rail

.. list-table:: Partition (``dstt_port``)
   :header-rows: 1
   :widths: 40 34 8 18

   * - Pins, west to east
     - Edge and span (um)
     - Layer
     - Pitch (um)
   * - ``ing_*`` (174)
     - north, x = 18.204 to 90.972
     - M5
     - 0.384 to 0.432
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - north, x = 91.356 to 93.660
     - M5
     - 0.384
   * - ``clk``
     - north, x = 94.188, the centre
     - M5
     -
   * - ``scan_out``
     - north, x = 94.812 to 96.828
     - M5
     - 0.672
   * - ``t5g_time``, ``cfg_*`` (137)
     - north, x = 97.452 to 170.076
     - M5
     - 0.528 to 0.576
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tkeep``,
       ``m_axis_tdata`` (75)
     - south, x = 70.476 to 117.852
     - M5
     - 0.624 to 0.672
   * - ``VDD``, ``VSS``
     - horizontal straps across the width, 37 a rail
     - M6
     - 0.288 wide, 4.32 a rail

Each MAC port's pins stand straight below the partition's egress pins, in the same order.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its grid is set in
``flow/dstt_port/pdn.tcl`` and ``flow/dstt_top/pdn.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Layer
     - Partition
     - Top
   * - M1, M2
     - rails of 0.018 um on every row (0.54 um)
     - the same, in the top's own rows
   * - M5
     - straps of 0.12 um, 2.16 um a rail, with added straps half way between them over each
       register file column and 3.24 um to either side, and 1.08 um a rail over every register
       file
     - straps of 0.12 um, 2.16 um a rail, over the top's own rows
   * - M6
     - straps of 0.288 um, 4.32 um a rail, the supply pins
     - the same, over the top's own rows
   * - M7
     -
     - straps of 0.544 um, 10.944 um a rail, over the whole die, with a VDD and a VSS strap
       0.336 um either side of every partition's centre line, joined to its M6 pins
   * - M8
     -
     - straps of 2.0 um, 6.08 um a rail
   * - M9
     -
     - straps of 1.6 um, 5.472 um a rail, the supply pins

The M7 and M9 pitches are 1/18 and 1/36 of the partition pitch of 196.992 um, so every
partition sees the same grid. The top expects 16 um bumps 49.248 um apart on each rail (a
quarter of the partition pitch, against a limit of 50 um), in four rows at y = 23.28, 73.28,
123.28 and 173.28 um. A VDD column stands 12.312 um west and a VSS column 12.312 um east of
every partition's centre line, which gives 96 VDD bumps (x = 42.984 to 1,175.688 um) and 100
VSS bumps (x = 18.360 to 1,200.312 um). Sign-off fed the grid at five points along each of the
three M9 straps of the rail under every bump, 1,440 points on VDD and 1,500 on VSS
(``make_signoff_3``). ``scripts/bump_sources.py`` writes these points into the ``[power]`` table of
``signoff/dstt_top.toml`` from the top's DEF. The drops below hold for these bumps only, so
if your bumps stand elsewhere, the top's ir check must be run again on your feed points.

The static IR drop limit of 3% per rail is shared as 0.5% inside a partition and 2.5% at the
top, because the drops of the two levels add.

=============  =====  ========  ========  ============================================================
Level          Limit  VDD       VSS       Run
=============  =====  ========  ========  ============================================================
dstt_port      0.5%   0.168%    0.135%    ``make_signoff_3``
dstt_top       2.5%   0.543%    0.552%    ``make_signoff_3``
both levels    3%     0.711%    0.687%    ``make check-ir-sum`` on those reports (``make_signoff_3``)
=============  =====  ========  ========  ============================================================

The block draws 245.7 mW at TT on the workload, 37.7 mW in each partition (``make_signoff_3``),
against 670 and 108.4 mW in release 1.0, because the memories are now clocked only in cycles
that use them. The workload never enables the heap register files. At the enable rates of
the bench's ``heap_fill`` run they would add about 0.3 mW a partition, an estimate made on
release 1.1's partition (``release_4``) and not made again. These figures and the
drops are estimates, because they rest on the SRAMs' typical-only views and on fixed memory
powers of 3.0 mW (256x128), 1.8 mW (256x64) and 1.2 mW (64x64 two-port). The views charge
every clock edge, so a compiled memory that gates its own clock on its enable would show a
smaller saving.

Clocking
--------

=========  =================  ================  ===========================================
Clock      func               shift             Notes
=========  =================  ================  ===========================================
clk        909 ps (1.1 GHz)   10 ns (100 MHz)   enters at the west edge
pclk       4.0 ns (250 MHz)   10 ns (100 MHz)   asynchronous to clk, APB only
=========  =================  ================  ===========================================

The uncertainty is 27 ps for setup and 8 ps for hold. ``clk`` runs on a trunk along the band
to the centre of the row and fans out both ways to the six partition clock pins and the band's
registers. ``pclk`` has a small tree in the west block. Sign-off of the routed top reads
812 ps of ``clk`` latency at SS, 46.6 ps of skew and at most 42.1 ps of slew at the
register clock pins at TT (``make_signoff_3``).

Inside each partition the clock runs from its ``clk`` pin to the registers and memories with
this insertion delay (rising edge). ``make final-port`` prints these figures at its end
(``views: clock tree at corner`` in ``build/pnr/port/logs/asap7/dstt_port/base/6_views_*.log``),
with the early derate on the earliest sink and the late one on the latest, and they come from
the partition of ``make_signoff_3``. At every corner the earliest sink is the clock pin of
descriptor bank 0's memory and the latest a register of heap 2. The registers' mean lies
238.6 ps behind ``clk`` at SS, as the partition's SS view notes. Release 1.0's partition gave
202.0 to 291.9, 148.8 to 214.3 and 118.4 to 170.4 ps.

======  ================  =============  ==========
Corner  Earliest (ps)     Latest (ps)    Skew (ps)
======  ================  =============  ==========
SS      169.1             271.1          102.0
TT      127.5             203.1          75.6
FF      104.2             165.9          61.7
======  ================  =============  ==========

Every memory clock pin is driven by its own ``ICGx8DC`` clock gate beside the pin, opened by
the memory's enable and by ``test_mode``. Each gate is fed through a buffer of its own from a
point of the ungated register tree, and a short chain of delay buffers is fitted to bring its
pin's clock to the pin's release 1.0 arrival at SS and FF. On the partition that you receive
the 24 pins lie from 9.7 ps before to 15.1 ps after those arrivals at SS and from 11.3 to
0.8 ps before them at FF, four of the 48 figures more than 10 ps off. They see the clock
246.8 to 303.7 ps after ``clk`` at SS with at most 34.5 ps of slew, and 140.8 to 175.5 ps at
FF with at most 17.7 ps (late edge with the derates, ``make_signoff_3``). The memories
are clocked only in cycles that use them, so the partition's power follows the memory
traffic. ``make check-memory-gates`` checks on the routed partition that no memory clock pin
bypasses its gate.

The top is timed at the slow and fast corners from its clock tree on (``CORNERS`` in
``flow/dstt_top/config.mk``). Its tree has LVT buffers from ``BUFx4`` to ``BUFx12f`` under a
``BUFx16f`` root, with a 60 ps slew limit, a 25 ps skew bound and 55 ps at register clock pins
(``tools/pnr.mk``). The tree builder reads each partition's internal delay from its timing
view and hangs the partition's clock pin that much earlier than the top's registers.
``flow/dstt_top/partition_clocks.tcl`` then adds to each pin's arrival the mean of the SS
view's earliest and latest tree paths at the pin's slew, compares that with the top's mean
register arrival at SS, and puts ``BUFx4_ASAP7_75t_L`` delay buffers (``PARTITION_CLOCK_STEP``,
26 ps each) in front of any clock pin that leads by more than half a buffer. The routed tree
clocks some partitions later than that placed estimate, so ``PARTITION_CLOCK_LAG`` gives each
such partition's routed lag, read from flat timing, which is taken off its lead (the lead below
is less the lag). A partition
that lags cannot be mended this way. ``make final-top`` prints the result in its clock tree step
(``cts:`` lines in ``build/pnr/top/logs/asap7/dstt_top/base/4_1_cts.log``), on placement
parasitics. These figures come from the top of release 1.3 (``make_signoff_3``), with lags of
27 and 26 ps on ``u_port0`` and ``u_port1``.

=========  ============  ============  ==============  ==========
Partition  Routed lag    Lead at SS    Delay buffers   Left
=========  ============  ============  ==============  ==========
u_port0    27 ps         2.1 ps        0               2.1 ps
u_port1    26 ps         8.3 ps        0               8.3 ps
u_port2    0             34.2 ps        1               -2.0 ps
u_port3    0             34.8 ps        1               5.1 ps
u_port4    0             32.9 ps        1               0.4 ps
u_port5    0             23.4 ps        1               -6.2 ps
=========  ============  ============  ==============  ==========

Since a memory clock pin, not a register, is the earliest sink of the partition's tree, the
middle of its earliest and latest paths does not stand for its registers, and those leads are
estimates. Flat timing of the routed layouts, which counts each level's own registers, puts the
partitions' mean from 12.4 ps before to 10.0 ps after the top's at SS, and from 11.8 ps before
to 0.6 ps after it at FF (``make_signoff_3``). The budget view offsets that the top's routed
repair works from were correlated against flat timing on release 1.3's first top, before the
routed lags were set, and were not correlated again on the top that you receive
(``make_signoff_3``).

Timing budgets
--------------

The block's port budgets count from the mean clock arrival at its registers, with a
``BUFx2_ASAP7_75t_L`` driver and a 5 fF load on every port, and your side of each interface
must meet the rest of the period (``constraints/dstt_top.sdc``).

===============  ==========================================  =========================
Interface        Block's budget                              Your side gets
===============  ==========================================  =========================
modem stream     410 ps input, 410 ps on s_axis_tready       the rest of 909 ps
5G time bus      500 ps input                                the rest of 909 ps
MAC ports        365 ps output, 365 ps on mac<n>_tready      the rest of 909 ps
APB              1.8 ns input and output on pclk             the rest of 4 ns
===============  ==========================================  =========================

``scan_in[4:0]`` and ``scan_out[4:0]`` are timed on ``clk`` with 273 ps, and ``scan_in[5]``
and ``scan_out[5]`` on ``pclk`` with 1.8 ns, in both modes. In ``shift`` both clocks run at
10 ns, so your side gets the rest of 10 ns. Outside ``shift`` the scan outputs and the scan
links into the partitions have no setup check, and their hold checks stay. ``rst_n`` and
``presetn`` are bounded to one period of their own clock without clock latency and have no
hold check, because each enters a two-flop synchronizer.

Inside the block one partition constraint set (``constraints/dstt_port.sdc``) holds in all
six placements, with the partition's budgets counted from its own mean clock arrival. Flat
timing with extracted parasitics across both levels showed what each context needs
(``flat_timing_1``), and the partition was rebudgeted once from it (``port_signoff_3``). The
largest share that the top takes in any of the six contexts is given in ps before the rebudget
and on the layouts that you receive.

.. list-table::
   :header-rows: 1
   :widths: 24 14 22 16 24

   * - Partition pins
     - First budget (max, min)
     - Largest share, ``flat_timing_1``
     - Rebudget (max, min)
     - Largest share, ``make_signoff_3``
   * - north inputs (``ing_*``, ``t5g_time``, ``cfg_*`` inputs, ``rst_n``)
     - 273, 0
     - 465 (``u_port1``)
     - 500, 0
     - 454.2 (``u_port1``)
   * - north outputs (``cfg_rvalid``, ``cfg_rdata``)
     - 273, 0
     - 398 (``u_port2``)
     - 500, 0
     - 414.0 (``u_port2``)
   * - ``m_axis_tready``
     - 400, 0
     - 480 late (``u_port3``), -14 early (``u_port5``)
     - 490, -18
     - 475.6 late (``u_port0``), -17.3 early (``u_port5``)
   * - other ``m_axis_*`` outputs
     - 400, 0
     - 536 (``u_port0``)
     - 560, 0
     - 481.1 (``u_port1``)
   * - scan pins, ``shift``
     - 273, 0
     - 1,988 (``u_port5`` ``scan_out``)
     - 3,000, 0
     - 1,578.6 (``u_port5`` ``scan_out``)
   * - scan pins, ``func``
     - 273, 0
     - 643 (``scan_in``)
     - 500, 0, no setup check
     - hold only

Before the rebudget, flat timing missed setup by up to 4.8 ps at SS on the MAC ready inputs,
which then reached the enables of the skid buffer's clock gates. That input now ends on
register data pins. The top's routed repair times each partition pin against its budget
through a budget view of the partition (``top_budget_1``). A budget ECO after the top's
routing then sizes the top's buffers on a path short of early room, swaps hold cells to a
faster Vt where a path is short of late room, and gives each time bus end named in
``ECO_HOLD_ENDS`` one hold cell (``flow/common/budget_eco.tcl``, settings in
``flow/dstt_top/config.mk``). On the layouts that you receive every share lies within its
budget in all six contexts (``make_signoff_3``). The caveats below give the margins of the MAC
ready and time bus inputs.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low, and synchronized inside.

=========  ========================  =====================================================
Reset      Minimum low time          Note
=========  ========================  =====================================================
rst_n      32 clk and 3 pclk cycles  ``s_axis_tready`` falls within 3 cycles and rises within 16 after ``rst_n`` rises
presetn    8 pclk and 24 clk cycles  the core keeps every register and frame
=========  ========================  =====================================================

Both clocks must run during either reset, and either may run slower than nominal. The interface
description (Kariba-DSTT interface, Resets) gives what each reset does alone.

What the neighbours must do
---------------------------

=============  ==============================================================================
Block          Rules
=============  ==============================================================================
modem          Reset the stream output with the core reset ``rst_n``. Send every frame without FCS and with the 8-byte ingress time trailer appended. Keep tkeep contiguous and partial only on the last word. Expect s_axis_tready high in every cycle once the block is out of reset, and low during reset. Send t5g_time as Q48.16 ns with a new value every clk cycle.
MAC            Reset every stream input with the core reset ``rst_n``, and throw away a frame that was partly taken when it asserts. Take frames without FCS and add it. Keep a PAUSE below 6.7 ms if frames must not be dropped as stale. Give the timestamp point's latency behind the port to software for EGRESS_LATENCY.
APB master     Share ``presetn``, because a write cut by it may or may not take effect.
software       Program TIME_STEP to the true clk period in Q16.16 ns if it is not 1.1 GHz. Clear a stream entry's valid bit before changing it. Keep hold bounds at 10 ms or less.
=============  ==============================================================================

The block discards every frame in flight when ``rst_n`` asserts and takes the first word it
accepts after the reset as the start of a frame, so the modem must start afresh with a new
frame.

Scan
----

The block has six scan chains of mux-D scan flops. Shift at 100 MHz with ``scan_en`` = 1 and
``test_mode`` = 1, both clocks at 10 ns. ``test_mode`` = 1 opens every clock gate through its
test enable, so keep it at 0 in functional operation. Neither control is timed in the modes
``func`` or ``shift``, which hold them by case analysis. The constraints' flow mode bounds each
to 10 ns from its pin, and ``make check-test-controls`` measures that bound on the routed top
at every scan-enable and clock-gate test-enable pin at SS and FF: ``scan_en`` arrives within
3.38 ns at SS and 1.68 ns at FF at its 11,547 pins, and ``test_mode`` within 1.57 and 0.87 ns
at its 147 pins (``make_signoff_3``). Switch them only
between shift cycles, and give them a full 10 ns period to settle.

=======  =====  ==========================================================  ================  =============
Chain    Clock  Contents, from scan_in to scan_out                          Flops             Polarity
=======  =====  ==========================================================  ================  =============
0, 2     clk    chain c of ``u_port0`` to ``u_port5``, west to east         16,524 (2,754 a   not inverting
                                                                            partition)
1, 3     clk    chain c of ``u_port0`` to ``u_port5``, west to east         16,530 (2,755 a   not inverting
                                                                            partition)
4        clk    the top's ``clk`` flops, in the order of the clock tree      11,455            inverting
5        pclk   the top's ``pclk`` flops, in the order of the clock tree     86                not inverting
=======  =====  ==========================================================  ================  =============

The lengths are those of release 1.3 (``make_signoff_3``). ``make checks`` traced every chain
in the routed netlists, shifted a pattern through all six with 0 of 256 bits wrong at each
output, and found no scan input reaching a register with ``scan_en`` at 0. A shift of the
longest chain takes 16,530 cycles, 165 us at 100 MHz. The ASAP7 scan flop has only an inverted
output, and with the inverters that the flow adds chains 0 to 3 and 5 do not invert, while
chain 4, of an odd number of flops, does. A rebuild can change the polarity, so read it from
``make scan-shift-top`` on the netlist you receive.

Caveats
-------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Item
     - Status
     - Run
   * - Memory timing
     - The SRAMs have typical-only timing views, used at every corner with a 10% derate, so
       every slack through a memory is an estimate.
     - ``make_signoff_3``
   * - Power and IR drop
     - The memory powers are fixed estimates, so the power and both drops are estimates.
     - ``make_signoff_3``
   * - MAC ready inputs
     - The MAC ready inputs' shares (section Timing budgets) leave 14.4 ps of the late budget
       of 490 ps at SS and 0.7 ps of the early budget of -18 ps. If your MAC drives
       ``mac<n>_tready`` later or earlier than the block's input delays assume, time those pins
       again.
     - ``make_signoff_3``
   * - Time bus inputs
     - Flat timing's worst setup at SS, +12.5 ps, and its worst hold at FF, +1.4 ps, both lie
       on ``t5g_time`` into ``time_now``, whose registers are padded for hold at FF. A
       ``t5g_time`` later or earlier than the block's input delays assume eats those margins
       first.
     - ``make_signoff_3``
   * - Flat timing at TT
     - ``make flat-timing`` covers SS and FF in both modes. TT was timed flat once, on the
       release 1.0 layouts, and met setup by 128.9 ps and hold by 19.9 ps with every share
       within the partition's budgets. It was not run on any later layout, nor on those that
       you receive.
     - ``flat_timing_4``
   * - DRC
     - The sign-off command checked 61 of the partition's 304 windows and 496 of the top's
       2,480 (``make_signoff_3``). Eight more draws on the partition and one more on the top
       passed on release 1.0's layouts (``drc_windows_1``) and were not repeated on those that
       you receive. Windows that no draw reached were not checked.
     - ``make_signoff_3``, ``drc_windows_1``
   * - Scan paths in equivalence
     - Both levels were proved equal to their RTL with ``scan_en`` and ``test_mode`` at 0, and
       their scan outputs were not compared.
     - ``make_signoff_3``

Hand-off views
--------------

======================  ===============================================================
View                    Contents
======================  ===============================================================
GDS                     top with the six partition placements merged in, and the partition alone
LEF                     top and partition abstracts, pins on their edges
Liberty                 top and partition timing views at SS, TT and FF
netlist                 routed Verilog of the top and the partition
SPEF                    sign-off's extraction of each level, one file for SS, TT and FF, since the kit's rules have one RC corner
SDC                     constraints of each level for each mode (func, shift), each made self-contained, the partition's with its budgets
flat timing             setup and hold across both levels at SS and FF (``make_signoff_3``), and the rebudget record before and after (``flat_timing_1``, ``flat_timing_2``)
manifest                every file with its size and checksum, the commit, and the sign-off run that judged each level
======================  ===============================================================

``make handoff`` gathers these views into ``build/handoff/`` from the routed layouts that
sign-off judged, and builds a level only where no routed layout exists. Each Liberty corner
of either level is written in a session of its own, from the constraints without their
driving cell lines, because the driving cell would otherwise be counted into every arc.
Each SDC is written from the routed database and counts every port budget from an explicit
reference pin, so you can read it without the sign-off command's SDC procedures. The target writes
``build/handoff/MANIFEST.txt``, which lists every file with its size and SHA-256, the commit,
and each level's sign-off verdict, and says whether the handed GDS files, partition views
and netlists are the ones that sign-off judged. The target fails where a report is missing
or not SIGNOFF PASS. ``make check-handoff`` times each level's hand-off alone in OpenSTA in
both modes at SS and FF, and fails on any unconstrained endpoint or on a worst slack more than
15 ps or 1% from sign-off's (``handoff_1``). Both targets passed on the layouts that you
receive (``make_signoff_3``).

Release 1.2's hand-off targets, ``make handoff-eco`` and ``make check-handoff-eco``, run at
commit ``a5bf3c9``; the head has neither.
