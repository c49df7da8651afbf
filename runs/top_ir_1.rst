Top level IR drop
=================

The top's supply grid runs from the partitions' M6 supply pins up through M7, M8 and M9 to
the bumps, and sign-off allows it 2.5% of the 0.7 V supply on each rail. This run gave the
check the bumps as ``power.sources`` and rebuilt M7 to M9 in ``flow/dstt_top/pdn.tcl``. It
was judged on a copy of the routed top (``6_final.odb`` of the ``base`` build), whose supply
wires were removed and made again by pdngen with the new ``pdn.tcl`` in the router, then
written as DEF. Signal wiring and placement are those of the routed top. You can repeat the
check with ``signoff run CONFIG --only ir --out FOLDER -j 4`` on a configuration whose
``files.def`` is such a DEF. All figures are estimates, since the partitions count with the
108.32 mW of their own sign-off run.

Cause
-----

The first sign-off of the routed top fed the grid over all 25 M9 pins of each rail::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 9.3473 % (at most 2.5), 65.4 mV at u_port2
        fail drop/VSS: 8.5116 % (at most 2.5), 59.6 mV at u_port5

Each rail carries 0.67 W / 0.7 V = 0.96 A over 0.243 mm2, and a partition draws 155 mA
over 188 x 160 um. The old M8 and M9 straps were 1.6 um wide with 50 um between straps of a
rail, so only four M8 straps of each rail crossed the 196.56 um die. Sign-off takes M8 and
M9 at 0.401 ohm per square, which makes such a strap 0.25 ohm/um. The 0.544 um M7 straps
(0.74 ohm/um) then carried current up to 25 um to the next M8 strap, and single M8
segments beside the M8/M9 crossings carried 25 mA.

A first trial with bumps and a mesh of 2 um M8 and M9 straps every 7 um (run 2 below)
brought the top's own cells below 0.76%, but left the partitions at 20 to 22 mV. The check
draws a partition's whole current from the middle of each of its 37 M6 pins of the rail,
so about 4.2 mA enters each pin at the partition's centre line. An M6 pin of 0.288 um is
1.32 ohm/um, and the drop of each partition followed the distance from its centre line to
the nearest M7 strap of the rail:

============ ======================== ==========
Partition    Nearest VDD M7 strap     VDD drop
============ ======================== ==========
u_port0      0.94 um                  11.7 mV
u_port1      1.65 um                  14.8 mV
u_port2      4.24 um                  20.1 mV
u_port3      3.97 um                  19.5 mV
============ ======================== ==========

Fix
---

The grid is now lined up with the partition row, whose pitch is 196.992 um:

- M7 keeps its 0.544 um straps, at 10.944 um (1/18 of the partition pitch) instead of
  10.8 um. The offset is taken from the placed partitions, so a VSS and a VDD strap stand
  0.336 um either side of every partition's centre line.
- M9 has 1.6 um straps every 5.472 um (1/36 of the partition pitch) on each rail, 1.136 um
  apart, the nearest 1.368 um from each centre line. The deck allows at most 2 um, which
  does not fit this pitch.
- M8 has 2 um straps every 6.08 um on each rail, 1.04 um apart, which is the widest strap
  and close to the least spacing that the kit allows.
- The bumps are 16 um pads, 49.248 um apart on each rail (a quarter of the partition
  pitch) in four rows 50 um apart at y = 23.28 to 173.28 um. A VDD column stands 12.312 um
  west and a VSS column 12.312 um east of every partition's centre line, so both lie on
  M9 straps of their rail and every partition sees the same grid and bumps.

``scripts/bump_sources.py`` reads the die, the partitions and the M9 straps from a DEF,
places the pads and writes the ``[power]`` table of ``signoff/dstt_top.toml`` with five
points along each of the three M9 straps of the rail under every pad (96 VDD and 100 VSS
pads, 2,940 points). It stops if a pad has no strap of its rail under its centre or a point
lies off its rail's M9 wires. On the routed top's DEF, with the old grid, it stops with 180
faults, and on the 7 um trial grid with 132.

To find where the rest of the drop lies, the check's own script was rerun with one group of
layers at almost no resistance, on the lined-up grid with 7 um M8:

=================== ==================
Layers set to zero  Worst VDD drop
=================== ==================
none                12.24 mV
M7                  9.02 mV
M8, V8 and M9       4.68 mV
M6 and V6           0.93 mV
=================== ==================

Zero M6 joins all pins of a partition, which does away with the check's centre line
altogether. The largest part left is the spread across M8 from the bump columns to the
centre line. Of the M8 options, straps of 1.12 um every 4.32 um over the partitions' M6
pins gave 12.2 and 12.3 mV (no gain), and 2 um straps every 6.08 um gave 10.9 and 11.1 mV.

Results
-------

Run 3, on the committed grid and bump table, gave::

  PASS  ir           2 of 2 items passed, 901 s
        drop/VDD 1.5601 % (at most 2.5), 10.9 mV at u_port3 (744.768, 85.344)
        drop/VSS 1.5859 % (at most 2.5), 11.1 mV at u_port2 (547.776, 84.96)

Run 2, on the first trial grid, had given::

  FAIL  ir           0 of 2 items passed, 858 s
        fail drop/VDD: 2.8667 % (at most 2.5), 20.1 mV at u_port2 (547.776, 85.344)
        fail drop/VSS: 3.1849 % (at most 2.5), 22.3 mV at u_port2 (547.776, 84.96)

Run 1 is the first sign-off of the routed top. Runs 2 and 3 are ``--only ir`` runs on
rebuilt grids. The column between them comes from the check's own script, rerun on that
grid's database, which gave exactly the figures of run 2 on run 2's grid.

================== ================ ================= ================= =================
Figure             Run 1            Run 2             Lined up, M8 7 um Run 3 (committed)
================== ================ ================= ================= =================
Feed               25 M9 pins       bumps, 7 um mesh  bumps             bumps
VDD drop           9.35 %, 65.4 mV  2.87 %, 20.1 mV   1.75 %, 12.2 mV   1.56 %, 10.9 mV
VSS drop           8.51 %, 59.6 mV  3.18 %, 22.3 mV   1.71 %, 11.9 mV   1.59 %, 11.1 mV
Worst partition    u_port2, u_port5 u_port2           u_port3, u_port2  u_port3, u_port2
Worst top cell VDD 52.6 mV (south)  4.5 mV (south)    6.4 mV (south)    5.3 mV (south)
Worst top cell VSS 32.4 mV (band)   5.3 mV (south)    5.1 mV (south)    4.5 mV (south)
M7 tracks taken    13.0 %           13.0 %            12.8 %            12.8 %
================== ================ ================= ================= =================

The top's cells stay at or under 0.76% on both rails, with the worst in the south strip, and
the six partition nodes lie within 0.2 mV of each other. The check's picture of a
partition, not the grid under the top's cells, sets the figure. M8 already has the widest
straps at close to the least spacing, so a further gain must come from a shorter path
across M8, such as denser bumps, which was not tried.

Each ``--only ir`` run took 858 to 904 s with ``-j 4``, of which about 2.5 minutes a rail is
the solver (2.5 to 2.6 million resistors). A rerun of the check's own script on a new database
took 134 to 182 s a rail.

Not checked
-----------

The top was not built again, so no DRC, router check or LVS has seen the new grid, and the
trial DEF still has the old signal wiring. About 660 of its 5,754 signal segments on M7
come closer to the moved M7 straps than the spacing rule allows, and the next routing must
take them round. Until the top is rebuilt with the new ``pdn.tcl``, the ir check of
``signoff/dstt_top.toml`` stops, since its points lie on no M9 wire of the old grid. The
partition's report no longer matched its rebuilt GDS, so the trial configuration gave the
partition's 108.32 mW as ``power.macro_mw``. The sum of both levels (``check-ir-sum``) was
not run again.
