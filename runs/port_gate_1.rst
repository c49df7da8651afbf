Memory clock gates in the partition
===================================

Sign-off's power check of release 1.0 gave 108.4 mW for ``dstt_port`` at TT on the workload.
``make report-recovery`` splits that figure by the sign-off run's own instance power, and puts
71.0 mW of it in the memories' clock pins, whose views charge 1.345 pJ on every edge of every
clock pin whether the macro is enabled or not::

  group                                       cells       mW
  memories, fixed estimates (power.macro_mw)     15   26.400
  memories, clock pins                           15   71.023
  memories, other pins                           15    0.005
  memories, leakage                              15    1.933
  registers                                   10747    4.729
  clock buffers and gates                       760    3.251
  logic, with repair and hold buffers         52869    0.906
  standard-cell leakage                       64376    0.125
  total                                                108.373

In the workload the payload SRAMs are enabled in 1.6% of cycles (0.8% reads and 0.8%
writes), the descriptor SRAMs in 0.16%, and the nine heap register files never
(``make enables-bench ENABLES_RUN=workload:1``).

Change
------

Each memory wrapper now clocks its macro through ``dstt_clock_gate``: the SRAM's ``clk`` is
opened by its chip enable, and the register file's ``rclk`` and ``wclk`` by its read and write
enables, with the test enable on ``test_mode``. The bench's twelve runs pass unchanged in the
sign-off command's bench check.

The wrapper's ``ICGx1`` cannot drive a macro clock pin (finding P1 of the design review), and a
gate that clocks the macro later than release 1.0's ``BUFx12f`` would cost the heap's
compare-and-swap and add hold cells at every memory input (P2). The tree preparation
(``flow/dstt_port/pre_cts.tcl``) therefore takes each memory gate's clock input off the clock
net, where release 1.0 took the macro pin, and stops if a macro clock pin is not driven by a
gate of its own. After the tree, ``flow/dstt_port/memory_clocks.tcl`` turns each gate into an
``ICGx8DC`` (``MEMORY_CLOCK_GATE``), feeds it from the input of the nearest ungated leaf, as the
release 1.0 buffer was fed, places it beside its macro pin, and stops if any macro clock pin is
not behind its own strong gate on the ungated tree. By the library's tables the ``ICGx8DC``
reaches a 25 fF pin in 35.7 ps at SS, against 33.7 ps for the ``BUFx12f``, with a 41 ps edge.
``make check-memory-gates`` checks the same on the routed DEF. It fails on the release 1.0
layout, whose 24 memory clock pins are driven by buffers::

  gates: FAIL  g_heap\[0\].u_heap.g_ram\[5\].u_ram.u_macro/wclk is driven by BUFx12f_ASAP7_75t_L, not by a ICGx8DC_ASAP7_75t_L
  gates: FAIL  25 memory clock pins not gated as planned, 0 gated

and passes on the gated layout::

  gates: pass  24 memory clock pins, each behind its own ICGx8DC_ASAP7_75t_L on the ungated tree

Results
-------

The first gated partition (run ``port_gate_1``, commit ``22b6b5f``, the flow of release 1.0
otherwise) was routed with ``make final-port`` and judged by ``signoff run
signoff/dstt_port.toml --only power,slack,clocks,electrical``, which passed all four::

  figures: power_mw=37.07 period_ns=0.909 setup_slack_ns=0.03115 hold_slack_ns=0.011194

=======================================  =================  =================
Figure                                   Release 1.0        ``port_gate_1``
=======================================  =================  =================
Power at TT on the workload              108.4 mW           37.1 mW
Memories' clock pins                     71.0 mW            0.2 mW
Clock buffers and gates                  3.3 mW             2.8 mW
Memory clock pin slew, SS (worst)        49.3 ps            42.5 ps
Memory clock pin slew, FF (worst)        28.5 ps            27.1 ps
Driver to pin, SS                        35.1 to 52.8 ps    38.9 to 45.2 ps
Driver to pin, FF                        19.6 to 28.6 ps    19.9 to 23.9 ps
Memory clock pin arrival, SS             252.2 to 305.3 ps  268.0 to 303.7 ps
Memory clock pin arrival, FF             149.8 to 177.1 ps  159.6 to 194.1 ps
Setup, worst mode and corner             +36.6 ps           +31.2 ps
Hold, worst mode and corner              +12.5 ps           +11.2 ps
=======================================  =================  =================

"Driver to pin" is each macro clock pin's arrival less the arrival at the tree point that
feeds its driver, the ``BUFx12f``'s input in release 1.0 and the gate's clock input now, both
with extracted wires in mode ``func``. The strong gate adds no more than the release 1.0
buffer did, which drove both pins of a register file. The arrivals themselves moved by up to
30 ps at single pins, because the tree of the new placement differs, not because of the
gate. The slack lines give the worst end of each kind: setup at SS stayed on the MAC ready
input into the egress skid register, as in release 1.0, and hold at FF on a scan link, which
the chain reorder of release 1.1 takes up (``scan_reorder_1``).

The power figures come from the sign-off power check, the others from ``make
report-recovery`` on the release 1.0 layouts and on this build. The memory views are typical
only, so the memory figures and the power are estimates. The views charge every clock edge,
so a compiled memory that gates its own clock on its enable would show a smaller saving. The
timing of the gates' enables and the heap's compare paths are given for the release run in
its record (``release_2``).
