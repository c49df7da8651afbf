Memory clock feeds at release 1.0's arrivals
============================================

The design review's P2 asks each macro clock pin of the partition to keep its release 1.0
clock arrival within about 10 ps at SS and FF. In ``release_2`` and ``release_3`` each memory
gate was fed from the input of the nearest leaf buffer, as release 1.0's buffer was, and the
gates added no more delay than those buffers. The register tree of the new placement, though,
reached the leaves near the memories at other times, so single pins moved by up to 29.9 ps at
SS and 20.2 ps at FF, and 16 of the 24 pins lay more than 10 ps from their 1.0 arrival at SS.
This record covers the feed that ``flow/dstt_port/memory_clocks.tcl`` now builds, the trials
that led to it, and its results on the integration build (commit ``f18c320``). The partition's
routed DEF there is byte for byte that of the trial build on which the settings were fitted.

Trials
------

Each trial ran the partition from the clock tree to GDS on a trial branch (not kept) and was
measured with ``make report-recovery`` on the routed layout:

- Moving each gate's feed to the leaf buffer input or output within 45 um whose estimated
  arrival fits best put 10 of 24 pins within 10 ps at SS. Pins fed from leaf outputs landed
  about 25 ps later than estimated, and the payload and descriptor pins found no feed early
  enough.
- Feeding each gate from any ungated tree buffer input within 60 um through up to six BUFx2
  delay buffers, corrected over four rounds of estimates, did not settle: each new feed loads
  tree nets that registers and other gates hang on.
- A BUFx4 of the gate's own at the tap, the delay buffers at the gate and four to six rounds of
  refitting put 15, then 20 of 24 pins within 10 ps after routing. One descriptor bank ended
  58 ps late after its rounds failed, because taps kept moving between rounds.

The lesson was that the taps must be chosen once for all gates and then held, and that only
what lies behind a gate's own tap buffer may change afterwards.

The feed
--------

The tree preparation takes the 24 memory gates off the clock net before the tree is built, as
before. Once it stands, ``memory_clocks.tcl`` makes each gate an ``ICGx8DC``, places it at
its macro pin and hangs it first beside the nearest leaf, which gives each gate's own delay
into its pin at SS and FF on the placement estimate. Then:

1. Every input of an ungated tree buffer is a tap (182 on this layout). For each gate the script
   takes the taps within 60 um, or within 120 um where none within 60 um is early enough, and
   prices each by the chain of delay cells that would bring the pin to its 1.0 arrival at both
   corners, preferring taps that leave the chain at least 40 ps to fill. A BUFx4_L of the gate's
   own goes at the chosen tap.
2. With every tap buffer in place, the estimate gives each tap buffer's delay with its wire to
   the gate (52.2 ps at SS on average and 0.34 ps more for each um of wire, 30.5 ps and 0.23 ps
   at FF). The taps are chosen again on those figures, 21 of them moved, and they are then held.
3. Behind each tap buffer a chain of BUFx2 cells in SLVT, LVT and RVT is fitted, up to nine
   cells, to the smaller of the larger miss at SS and FF. The three Vt give steps of about 16,
   19 and 24 ps at SS but 9.4, 10.4 and 12.1 ps at FF, so the mix also sets the ratio of the
   two corners. Each round scales a chain's modelled delay to what the estimate gave it and
   rebuilds the chains that still miss by more than 2 ps: 24, 23, 10, 5 and 1 chains in the five
   rounds. A chain moves no pin but its own.
4. The targets carry the estimate's bias against the routed layout, 1.2 ps and 0.12 ps for each
   um of tap wire at SS, 0.5 ps and 0.07 ps at FF. That fit comes from the trial build's
   first routed result, where a flat bias of 4 ps at SS and 0 at FF had left the two
   descriptor banks, tapped 72 and 77 um away at the tree's root, 6.0 and 10.0 ps early at SS
   and FF (estimate minus routed: 0.9 to 10.8 ps at SS and 0.7 to 6.8 ps at FF over the 24
   pins, growing with the tap wire).

The script's own check then requires that every macro clock pin is driven by its own
``ICGx8DC`` whose clock comes from the ungated tree through buffers alone, and ``make
check-memory-gates`` checks the same on the routed DEF::

  gates: pass  24 memory clock pins, each behind its own ICGx8DC_ASAP7_75t_L on the ungated tree

The feed adds 24 BUFx4_L tap buffers and 86 chain cells (53 SLVT, 23 LVT, 10 RVT), two to nine
to a gate. The two descriptor banks, tapped at the root, take nine each.

Arrivals
--------

Late rising arrival at each macro clock pin in mode ``func`` on the flow's extracted wires
(ps), from ``make report-recovery`` on release 1.0's layout (``release_1``), on ``release_2``'s,
whose partition ``release_3`` rebuilt unchanged, and on the integration build:

============================  ========  ========  ========  ========  ========  ========  ========  ========
Memory clock pin              SS 1.0    SS r_2    SS now    change    FF 1.0    FF r_2    FF now    change
============================  ========  ========  ========  ========  ========  ========  ========  ========
``g_heap[0].g_ram[5]/rclk``   304.2     282.1     305.6     +1.4      176.1     171.3     174.4     -1.7
``g_heap[0].g_ram[5]/wclk``   304.8     283.1     306.0     +1.2      176.7     171.9     174.7     -2.0
``g_heap[0].g_ram[6]/rclk``   305.3     291.7     302.4     -2.9      177.1     182.6     176.7     -0.4
``g_heap[0].g_ram[6]/wclk``   304.6     291.7     304.3     -0.3      176.5     182.6     177.6     +1.1
``g_heap[0].g_ram[7]/rclk``   265.5     273.1     262.9     -2.6      159.1     165.0     156.1     -3.0
``g_heap[0].g_ram[7]/wclk``   266.2     273.6     268.0     +1.8      159.6     165.4     158.2     -1.4
``g_heap[1].g_ram[5]/rclk``   274.7     304.6     272.6     -2.1      165.8     185.9     164.4     -1.4
``g_heap[1].g_ram[5]/wclk``   275.3     304.7     271.2     -4.1      166.3     186.0     163.4     -2.9
``g_heap[1].g_ram[6]/rclk``   264.6     283.1     266.3     +1.7      160.8     173.2     156.9     -3.9
``g_heap[1].g_ram[6]/wclk``   265.2     281.9     268.0     +2.8      161.3     172.2     156.8     -4.5
``g_heap[1].g_ram[7]/rclk``   266.5     268.1     269.5     +3.0      158.2     159.6     160.5     +2.3
``g_heap[1].g_ram[7]/wclk``   267.1     268.1     264.1     -3.0      158.8     159.5     154.9     -3.9
``g_heap[2].g_ram[5]/rclk``   270.3     299.2     270.2     -0.1      160.3     180.3     159.6     -0.7
``g_heap[2].g_ram[5]/wclk``   270.9     299.8     271.5     +0.6      160.9     180.7     160.2     -0.7
``g_heap[2].g_ram[6]/rclk``   276.2     279.0     274.9     -1.3      164.0     170.1     162.8     -1.2
``g_heap[2].g_ram[6]/wclk``   276.9     278.7     275.7     -1.2      164.6     169.8     165.4     +0.8
``g_heap[2].g_ram[7]/rclk``   261.4     280.5     261.4     +0.0      157.8     169.4     156.5     -1.3
``g_heap[2].g_ram[7]/wclk``   260.8     280.8     261.2     +0.4      157.2     169.7     154.1     -3.1
``g_payload[0]/clk``          297.0     303.1     292.0     -5.0      175.0     193.9     174.7     -0.3
``g_payload[1]/clk``          295.9     301.8     296.1     +0.2      173.9     192.6     170.9     -3.0
``g_payload[2]/clk``          253.7     279.8     256.0     +2.3      151.0     171.2     149.2     -1.8
``g_payload[3]/clk``          258.7     281.1     260.0     +1.3      153.7     172.6     156.2     +2.5
``u_desc_bank0/clk``          256.1     271.5     256.2     +0.1      151.3     165.4     147.6     -3.7
``u_desc_bank1/clk``          252.2     273.5     253.2     +1.0      149.8     168.0     146.2     -3.6
============================  ========  ========  ========  ========  ========  ========  ========  ========

Every pin lies within 5.0 ps of its release 1.0 arrival at SS and within 4.5 ps at FF. The
slew at the macro pins is 32.5 to 34.6 ps at SS and 15.8 to 17.9 ps at FF, and 43.1 to 45.3
ps at the gate outputs at SS, within P1's limits.

Hold cells and slack
--------------------

With the memories' capture clocks back at their 1.0 arrivals, which at FF lie up to 23 ps
earlier than in ``release_2``, far fewer memory inputs need padding. ``make report-hold-port``
on the routed partition, by the end of each cell's worst hold path:

===========================  ==============  ==============  ==============
End of the worst hold path   release 1.0     ``release_2``   this build
===========================  ==============  ==============  ==============
Scan input                   3,308           113             116
Register data                677             854             684
Memory input                 3,613           3,792           2,162
Output port, other           0               2               0
All                          7,598           4,761           2,962
===========================  ==============  ==============  ==============

The partition now holds 39% of release 1.0's hold cells. The heap compare paths from each
register file's read clock at SS on extracted wires (``make report-route-port``) have 49.5 to
83.7 ps of slack, against 47.4 to 88.9 ps in ``release_2`` and 34.8 to 76.0 ps in release 1.0.

The partition's sign-off on the integration build (``signoff run signoff/dstt_port.toml -j 8
--record``) passed every check, and its record in ``runs/signoff.csv`` was renewed from it::

  SIGNOFF PASS dstt_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================  ==============  ==============
Figure                        ``release_2``   this build
============================  ==============  ==============
Setup slack, func SS          +28.3 ps        +41.8 ps
Hold slack, func FF           +11.3 ps        +11.8 ps
Power at TT on the workload   37.04 mW        37.27 mW
Clock buffers and gates       2.77 mW         3.02 mW
Placed cells                  61,885          60,358
Cell area                     9,022.4 um2     8,840.3 um2
============================  ==============  ==============

Setup at SS is now above release 1.0's +36.6 ps. The feed's 110 cells cost 0.25 mW in the
clock, and the 1,799 fewer hold cells give back 182 um2 of cell area.

Not checked
-----------

The bias fit rests on the 24 pins of one layout. A change that moves the taps' wires far
from 16 to 77 um would need the fit again, and ``make report-recovery`` shows any pin that
drifts. Flat timing and the top on this partition are in ``top_eco_2``, and both levels'
sign-off in ``release_4``.
