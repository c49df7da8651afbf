Trial ECO of the partition for FREE_CELLS_MIN
=============================================

Release 1.2 adds FREE_CELLS_MIN (port window word 0x0A) and PORT_STATUS bit 4 to the
partition as an ECO on release 1.1's routed partition (specification, Functional ECO). This
record covers the first ECO route on the integration build, whose base layouts equal release
1.1's byte for byte (``make check-base-eco``), and its sign-off. It set the ECO's size goals
in ``signoff/dstt_port_eco.toml``.

What changed
------------

The patched RTL synthesized to 51,985 cells against 51,884, with 10,756 registers against
10,747. ``scripts/eco_cones.py`` compared the cones of all 13,253 ends of the two netlists by
simulating both from the same 16,384 random register states. A first try that compared the
cones' structure found 10,281 ends changed, because synthesis restructures most of the netlist
after any change. The simulation found 18: the nine FREE_CELLS_MIN flops and read data bits
8:0 (``u_registers.cfg_rdata``). At 256 states it missed the read data bits, whose change
needs one address, a read and a set bit together. The routed netlist was then proved equal to
the patched RTL, so no changed end was missed.

The ECO stage copied 164 logic cells of those cones (synthesis's buffers left out), added the
nine flops as ``SDFHx1`` scan flops and one inverter, and removed the 66 cells of the old read
data cones that drove nothing after that, none of them hold cells. The nine flops hang on
``clknet_leaf_56_clk``, the leaf of six of their nine nearest neighbours, and are stitched into
chain 0 ahead of ``u_registers.cfg_rdata[3]``. The first route left sign-off 23 nets without
parasitics: the new flops had been named with bare brackets, where the netlist reader stores
escaped names with escaped brackets. The stage now names them as the reader does.

.. image:: ../doc/images/dstt_port_eco.png
   :alt: The ECO's region of the partition, new cells marked
   :width: 100%

The picture (``make picture-eco``) shows the region with the 174 new cells marked, M1 and the
cells only. Most lie in one cluster, and a few on the far side of a memory, beside the start
cells that they join.

Size
----

Figures of sign-off's frozen check against release 1.1's routed partition:

==================  =====  ======
Figure              Value  Goal
==================  =====  ======
cells_added         174    190
cells_removed       66     70
cells_resized       0
cells_moved         0      0
nets_rerouted       422    460
==================  =====  ======

The stage destroyed and routed again the wires of 350 nets whose pins changed. The other 72
that sign-off counts were moved by the router to make way, and no clock net is among them: the
frozen check's ``clock_tree`` item finds only the nine added sinks. Global routing took 0.3 s
and detailed routing four iterations (47, 11, 3 and 0 violations). Eleven new cells were
legalized more than 12 rows from their target, up to 11.3 um, for want of free sites nearer.
The goals leave about 10% over this route for a later rebuild, and none for moved cells.

Timing
------

==========================================  =================  ==================
Measure                                     Release 1.1        ECO
==========================================  =================  ==================
sign-off setup at SS (ps)                   +41.8              +41.8
sign-off hold at FF (ps)                    +11.8              +11.8
flow view, setup / hold (ps)                +32.4 / +12.0      +32.7 / +12.0
flow view, changed and new ends (ps)                           +59.9 / +22.5
largest register clock pin slew, SS (ps)    52.0               59.3
power at TT on the workload (mW)            37.27              37.29
cell area (um2)                             8,840.3            8,852.2
==========================================  =================  ==================

No end failed after the route, so no repair round ran. The clock pin slew of 59.3 ps at SS is
that of the new flops on leaf 56, which now carries 50 sinks; it is 42.8 ps at TT, against the
sign-off limit of 60 ps there.

Every macro clock pin kept its arrival within 1.5 ps at SS and 0.82 ps at FF (ps, SS and FF
before and after, from ``eco_macro_clocks.txt`` of the stage):

=============================  =======  =======  =======  =======
Pin                            SS 1.1   SS ECO   FF 1.1   FF ECO
=============================  =======  =======  =======  =======
heap 0 ram 5 wclk              305.99   306.01   174.70   174.72
heap 0 ram 5 rclk              305.04   305.06   173.86   173.88
heap 0 ram 6 wclk              304.29   304.30   177.66   177.67
heap 0 ram 6 rclk              302.36   302.37   176.69   176.70
heap 0 ram 7 wclk              267.94   267.93   158.18   158.19
heap 0 ram 7 rclk              262.87   262.88   156.12   156.14
heap 1 ram 5 wclk              271.17   271.13   163.44   163.42
heap 1 ram 5 rclk              272.54   272.46   164.49   164.45
heap 1 ram 6 wclk              267.89   268.06   156.82   156.91
heap 1 ram 6 rclk              266.24   266.36   157.00   157.06
heap 1 ram 7 wclk              264.03   264.03   154.84   154.85
heap 1 ram 7 rclk              269.49   269.50   160.54   160.56
heap 2 ram 5 wclk              271.41   271.43   160.27   160.29
heap 2 ram 5 rclk              270.12   270.14   159.58   159.60
heap 2 ram 6 wclk              275.71   275.73   165.43   165.46
heap 2 ram 6 rclk              274.90   274.92   162.85   162.87
heap 2 ram 7 wclk              261.13   261.55   154.14   154.36
heap 2 ram 7 rclk              261.38   262.88   156.50   157.32
payload 0 clk                  291.98   291.99   174.70   174.72
payload 1 clk                  296.07   296.08   170.88   170.90
payload 2 clk                  255.93   255.95   149.25   149.27
payload 3 clk                  259.42   259.42   155.69   155.71
descriptor bank 0 clk          256.24   256.22   147.58   147.57
descriptor bank 1 clk          252.66   252.53   145.70   145.64
=============================  =======  =======  =======  =======

The arrivals are the stage's own extraction in the flow's view. Why heap 2's register file 7
read clock moved by 1.5 ps, where its clock wiring was held, was not traced.

Flat timing on the ECO partition (``make flat-timing-eco``) passed in all six contexts with
every share of the top within the budgets: setup +8.0 ps at SS on ``t5g_time[28]`` into
``time_now[28]``, hold +10.3 ps at FF (release 1.1: +8.5 and +10.3 ps). The path is the top's
own, unchanged. Its input delay counts from the mean register clock arrival, and the nine new
flops on leaf 56 moved that mean from 824.4 to 824.8 ps, which is the 0.5 ps.

Scan
----

``make checks-eco`` traced the chains of the ECO netlists. Chain 0 of the partition went from
2,686 flops and 2,708 inversions to 2,695 and 2,718, and stays not inverting, and chains 1 to 3
keep 2,687 flops each. At the top, chain 0 went from 16,116 to 16,170 flops, and every chain
stays not inverting. The shift and capture simulations passed at both levels, as did the Vt
mix (partition 9.8% SLVT), channels, memory clock gates and floorplan checks.

Sign-off
--------

``signoff run signoff/dstt_port_eco.toml`` on this layout:

::

    PASS  frozen       7 of 7 items passed, 125 s
            note: placement: frozen.except allows 66 changes
            note: clock_tree: frozen.except allows 9 changes
    PASS  equiv        6 of 6 items passed, 334 s
    PASS  rtl          7 of 7 items passed, 1090 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dstt_port_eco: run once with --record, and commit it
    SIGNOFF FAIL dstt_port_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The run again with ``--record`` wrote the configuration's rows and ended
``SIGNOFF PASS dstt_port_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record``. Its mutant check drew the same mutants as release 1.1's, none in the new logic,
and the same two survive. The patched bench's own mutants of the new logic are in the
verification plan.

Run time
--------

On the integration build, with eight threads, the patched synthesis took 7 s, the cone
comparison 15 s, the ECO stage 22 s, the flow's finish and the three views about a minute, the
top merge 26 s and the equivalence proof 32 s. ``release_5`` gives the times from a clean clone
against a full build.
