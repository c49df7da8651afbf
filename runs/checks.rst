Project checks, first run
=========================

The sign-off command judges most of the targets of Kariba-DSTT. The checks below cover
the ones it does not measure, for both hardened levels (``dstt_port`` and ``dstt_top``).
Each is a make target, prints what it checks and its figure, and exits non-zero on a miss,
on a missing input and on a line it cannot read. Their outputs go to ``build/checks/``.
``make checks`` runs all but ``check-ir-sum``, which needs the sign-off command's
reports and runs after it, and lists the ones that failed. A failing check whose target
name stands as a row in ``signoff/pending``, followed by its figure and cause (for example
``check-channels  33 repair buffers in the channels``), is reported as pending instead,
and a row under a check that passes fails until you remove it.

This record gives each check's results on the design as it stood, and a bad input that
each was seen to fail on.

Checks
------

================== ================================================ =========================================
Target             What it checks                                   Inputs
================== ================================================ =========================================
``check-vt``       SLVT cells at most 25% of the standard cells     both synthesized netlists, and each
                                                                    level's latest DEF from placement on
``check-reset-x``  no control output unknown after both resets      top RTL, then top and partition netlists
``check-channels`` partition row, channel width, no logic in a      latest top DEF, partition LEF
                   channel
``check-ir-sum``   both levels' static IR drop added per rail,      ``build/signoff/NAME/report.json``
                   at most 3%
``check-flow-*``   the layout flow's faults that CI must catch      latest stage DEF, flow logs and reports
``scan-shift-*``   a pattern through every scan chain               stitched netlist of the level
================== ================================================ =========================================

Rules
-----

**Vt mix.** A cell counts as SLVT when its master ends in ``_SL``. Macros, partitions, taps,
fill and decap are left out of both counts, so the share is that of logic cells.

**Reset.** The testbench ``tb/reset_x/dstt_reset_x_tb.sv`` holds ``rst_n`` low for 32
``clk`` cycles of 909 ps and ``presetn`` for 8 ``pclk`` cycles of 4 ns, with every other
input defined: the stream idle, every ``mac<n>_tready`` high, the APB idle and
``t5g_time`` advancing by 59578 (Q16.16 ns) a cycle. It then runs 400 ``clk`` cycles and
reads the ID register once, 150 cycles after the resets. In every cycle after the
releases ``s_axis_tready``, each ``mac<n>_tvalid`` and ``mac<n>_tlast``, ``apb_pready``
and ``apb_pslverr`` must be 0 or 1, ``mac<n>_tdata`` and ``mac<n>_tkeep`` must be known
while ``mac<n>_tvalid`` is high, and ``apb_prdata`` while ``apb_pready`` is high. The run
is in four states, on the RTL and then on both synthesized netlists with the kit's cell
models and no cell timing. The kit ships RVT models only, so make copies each of them
under the LVT and SLVT names into ``build/checks/cells/``. The RTL run leaves the assertions out,
because two of the heap's assertions fire while the partition's reset is still unknown
after power-up, and this run judges the outputs alone.

**Channels.** The six instances ``u_port0`` to ``u_port5`` must be of one block master,
placed, with equal bottom and top edges, in name order from west to east. Each channel
between neighbours is measured from the west partition's east edge to the east
partition's west edge and must be at most 12 um. A channel spans the height of the row,
so the band above the row and the strip below it lie outside it. Taps, fill and decap may
stand in a channel. Any other standard cell that overlaps one fails, because a plain
channel holds no logic.

**IR drop.** The check reads ``ir_drop_pct`` from each level's report. Where the report's
``ir`` check gives a drop for ``VDD`` or ``VSS`` apart, that drop is used, and otherwise
the level's worst drop stands for both rails. A report that is missing, or whose run left
out ``ir``, fails.

**Layout flow.** The check reads the newest of ``final/NAME.def``, ``6_final``,
``5_route``, ``4_cts``, ``3_place`` and ``2_floorplan`` with the SS Liberty of every Vt
and the FF Liberty for hold. It reads the level's constraints as the flow does: the
flow's copy before the clock tree, and the functional mode from the tree on
(``CHECK_FLOW_MODE`` sets another). It runs only what the stage has:

=============================================== ================================
Item                                            From stage
=============================================== ================================
the level's SDC reads without a warning         floorplan
no ``not found`` warning of STA in the flow     floorplan
logs
``check_setup``: no unconstrained endpoint,     floorplan (open scan data inputs
unclocked register or loop                      are allowed until the stitch)
every supply pin on a net of its kind           floorplan
``check_placement`` clean, macros inside the    placement
core and overlapping nothing
setup slack at SS                               placement, wires estimated
hold slack at SS and FF                         clock tree
every signal net routed, no marker in           routing, with extracted wires
``5_route_drc.rpt``
=============================================== ================================

``check_placement`` passes over fixed macros, so the macro test beside it was added.
Negative slack fails unless ``signoff/pending`` has a row ``NAME.flow.setup`` or
``NAME.flow.hold`` followed by the reason, for example
``dstt_top.flow.setup  scan_en has no buffer tree before the clock tree``. The keys have
no colon, so the sign-off command takes them as the project's own. A row whose slack is
met again fails until you remove it.

**Scan shift.** The netlist is the flow's own at its final stage. Before that, make writes
one from the latest placed DEF, since the chains are stitched during placement.
``scripts/scan_chains.py`` follows ``scan_in[c]`` through buffers, inverters and each scan
flop's ``SI`` to ``QN``, and at the top through the partition's chain of the same number,
to ``scan_out[c]``. The ASAP7 scan flop has only ``QN``, so each flop inverts, and a chain
inverts when its flops and inverters add to an odd count. The testbench that it writes
holds ``scan_en`` and ``test_mode`` at 1, runs every clock at 10 ns in phase, shifts a
random pattern into every chain at once, and compares 256 bits at each ``scan_out[c]``
with the pattern delayed by exactly the chain's length and inverted where the chain
inverts.

Results
-------

The checks ran twice: first with both levels placed, then with both levels through their
final stage. The top was laid out again while the second run read it, and its next routed run, read
in the functional mode, gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Target
     - Placed
     - Routed
   * - ``check-vt``
     - pass: netlists 0.0% (port) and 0.0% (top), 7.1% (port, 4,005 of 56,299) and
       9.1% (top, 3,835 of 42,368)
     - pass: 4.8% (port, 2,967 of 61,261) and 3.9% (top, 1,662 of 42,182, placed)
   * - ``check-reset-x``
     - fail: every ``mac<n>_tlast`` unknown in all 403 cycles, on the RTL and on the
       netlists
     - the same
   * - ``check-channels``
     - fail: five channels of 8.64 um, with 32 and 46 logic cells in the channels
       ``u_port1``/``u_port2`` and ``u_port3``/``u_port4``
     - fail: five channels of 6.912 um, with 17, 17, 15 and 1 logic cells in the
       channels after ``u_port0``, ``u_port1``, ``u_port3`` and ``u_port4``
   * - ``check-ir-sum``
     - fail: no sign-off report with an ``ir`` check
     - the same
   * - ``check-flow-port``
     - fail: 8 supply pins open, setup +30.7 ps at SS
     - pass: 63,613 nets routed, no router marker, setup +20.0 ps at SS, hold +15.8 ps
       at SS and +6.8 ps at FF
   * - ``check-flow-top``
     - fail: 2 unconstrained endpoints, 4 supply pins open, setup -672.5 ps at SS
     - fail: 2 unconstrained endpoints, ``u_port5`` outside the core, a decap cell
       under each of ``u_port0`` to ``u_port4`` in ``check_placement``, setup -2,690 ps
       and hold -2,933 ps at SS
   * - ``scan-shift-port``
     - pass: chains of 2,651, 2,651, 2,651 and 2,652 flops
     - pass: chains of 2,686, 2,687, 2,687 and 2,687 flops, with 30, 32, 28 and 4
       inverters added by the flow
   * - ``scan-shift-top``
     - pass: four chains of 15,906 or 15,912 flops through the six partitions, 11,398
       on ``clk`` and 86 on ``pclk``
     - pass: four chains of 16,116 or 16,122 flops, and the same two of the top's own

The ``mac<n>_tlast`` outputs come from the skid buffer's data register, which has no reset
and loads the egress's word in every idle cycle, and the egress's last bit is unknown
while no frame is sent. Giving that bit a reset, or masking it with the word's valid,
clears it. With ``tests/cases/reset_x_tlast_low.sv`` holding the six outputs low in place
of that fix, both runs pass::

  reset-x: ID read gives 44535454, pslverr 0, after 8 wait states
  reset-x: 403 clk and 91 pclk cycles checked after reset
  reset-x: PASS  no control output unknown after reset

The logic in the top's channels is repair buffers (``load_slew*``, ``rebuffer*``) put next
to the band stages, and in the routed run one clock buffer (``clkbuf_16_15_0_clk``). The
channels need placement blockages.

In the placed run the supply pins of the buffers that the scan stitch adds on
``scan_out`` were open on both levels, because the buffers are made after the flow joins
the supplies. The final stage joins them::

  flow: FAIL  121780 supply pins on their nets (8 open) scan_out_buffer_scan_out_0_/VDD ...
  flow: pass  276118 supply pins on their nets (0 open)

At the top, the first stages of the two reset synchronizers (``u_reset_sync`` and
``u_apb_bridge.u_apb_reset_sync``) have no constraint at their D pins. In the placed run
the worst setup paths ran on ``scan_en`` and ``test_mode`` into the partitions (-672.5 ps
at ``u_port5``), which the flow's copy of the constraints times at the functional period.
In the routed run ``u_port5`` reaches x = 1229.472 um on a die 1228.608 um wide, the
fill step put a ``DECAPx10`` in row 607 under each of the other partitions, and the worst
paths all run through the clock pin of ``u_port3``. With the parasitics of
``6_final.spef`` its clock net takes 1,854 ps at the leaf buffer and 1,384 ps of wire::

  1854.47 2310.04 ^ clkbuf_leaf_3_clk/Y (BUFx6f_ASAP7_75t_L)
  1383.54 3693.58 ^ u_port3/clk (dstt_port)

The flow's own final report, with wires estimated from placement, gives -9.8 ps, so the
routed clock net of ``u_port3`` needs a look.

Seen to fail
------------

Each check was run once on a bad input with its make target, with the variable in the
second column set on the command line.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Target
     - Bad input
     - What it printed
   * - ``check-vt``
     - ``CHECK_VT_INPUTS``: the partition netlist with every RVT cell renamed SLVT,
       ``tests/cases/vt_slvt_heavy.v`` and ``tests/cases/vt_unparsed.v``
     - ``FAIL ... SLVT 30406 of 51817 cells = 58.7%``, ``FAIL ... SLVT 2 of 5 cells =
       40.0%`` and ``FAIL ... vt_unparsed.v:9: unparsed text``
   * - ``check-reset-x``
     - ``RESET_X_CASE``: ``reset_x_tlast_low.sv`` with ``reset_x_unknown.sv``, which
       forces ``s_axis_tready`` unknown for 10 ns
     - ``s_axis_tready unknown in 11 checks`` and ``FAIL  11 unknown control outputs
       after reset``, on the RTL and on the netlists
   * - ``check-channels``
     - ``CHECK_CHANNELS_DEF``: ``tests/cases/channels_moved.def``, with ``u_port3`` moved
       20 um east
     - ``FAIL  u_port2 to u_port3: 28.640 um`` and ``FAIL  u_port4 is not east of
       u_port3``. The same row unmoved (``channels_good.def``) passes, and
       ``channels_logic.def`` fails on its one buffer.
   * - ``check-ir-sum``
     - ``CHECK_IR_REPORTS``: ``tests/cases/ir_high``, with 0.45% and 2.85%
     - ``FAIL  VDD 3.300% over all levels``. The reports of ``tests/cases/ir_rails``
       pass at 2.90% and 2.92%.
   * - ``check-flow-port``
     - ``CHECK_FLOW_SDC``: ``tests/cases/flow_unmatched.sdc``
     - ``FAIL ... [WARNING STA-0366] port 'ing_nothing' not found.``
   * - ``check-flow-port``
     - ``CHECK_FLOW_SDC``: ``tests/cases/flow_unconstrained.sdc``
     - ``FAIL ... (11165 findings of check_setup)``
   * - ``check-flow-port``
     - ``CHECK_FLOW_SDC``: ``tests/cases/flow_tight.sdc``
     - ``FAIL  worst setup slack -242.3 ps ... and no pending row
       dstt_port.flow.setup``. With ``CHECK_PENDING=tests/cases/flow_pending`` it is
       listed as pending.
   * - ``check-flow-port``
     - ``CHECK_FLOW_DEF``: the placed DEF through ``tests/cases/flow_macro_overlap.sed``
     - ``FAIL  15 macros placed inside the core without overlap`` with the level 5 and 6
       register files of heap 0
   * - ``scan-shift-port``
     - ``CHECK_SCAN_NETLIST``: the netlist through ``tests/cases/scan_broken.py
       enable``, which ties one flop's ``SE`` low
     - ``scan: chain 0, 2651 flops, inverting: 156 of 256 bits wrong`` and ``FAIL  chain
       0``
   * - ``scan-shift-port``
     - the same with ``cut``, which ties one flop's ``SI`` low
     - ``FAIL  chain 0 stops at net _005018_ after 2146 flops``

Not checked yet
---------------

The extraction of routed wires has run only on a placed layout, because both final
stages bring their own parasitics. The IR sum waits for full sign-off runs of both
levels.
``scan-shift-top`` and ``check-flow-top`` have not seen a bad input of their own, and
they share their code with the partition's targets.
