Release 1.2 run, the partition's functional ECO
================================================

Release 1.2 adds FREE_CELLS_MIN and PORT_STATUS bit 4 to the partition as an ECO on release
1.1's routed partition (``eco_port_1``). ``make release-1.2`` ran in a fresh clone of main at
commit ``a5bf3c9`` with an empty ``build/`` folder, 8 threads for the layout and ``-j 8`` for
the sign-off command. The clone stood beside the working copy, so the lock check was judged
at both levels. The run started at 02:06 UTC, beside a clean-clone CI rehearsal with reduced
sign-off threads for its first 24 minutes (``ci_rehearsal_12``).

Steps
-----

The run took 2 hours 11 minutes, and all fifteen steps passed::

  == pass: synthesis of both levels (11 s)
  == pass: layout of the partition to GDS (146 s)
  == pass: layout of the top to GDS (246 s)
  == pass: routed DEFs against release 1.1 (0 s)
  == pass: patched bench (23 s)
  == pass: ECO of the partition and the merged top (101 s)
  == pass: equivalence of the ECO partition (35 s)
  == pass: sign-off: dstt_port_eco (1256 s)
  == pass: sign-off: dstt_top_eco (3483 s)
  == pass: own checks on the ECO layouts (51 s)
  == pass: IR drop of both ECO levels together (0 s)
  == pass: flat timing on the ECO partition (2220 s)
  == pass: budget shares of the top on the ECO partition (5 s)
  == pass: release 1.2 hand-off (70 s)
  == pass: release 1.2 hand-off timed alone (212 s)
  15 passed, 0 failed

Synthesis and the layouts of both levels took 403 s. ``make check-base-eco`` then found the
routed DEFs and netlists of both levels equal to release 1.1's by SHA-256, so the ECO started
from release 1.1's databases. The ECO, from the patched synthesis to the merged top GDS, took
101 s, and its equivalence proof 35 s. The ECO partition's DEF is byte for byte that of the
integration build (``eco_port_1``); its GDS differs by the date that the merge writes into it.

Sign-off under the release bars
-------------------------------

``signoff run signoff/dstt_port_eco.toml -j 8 --release`` and then the same for
``dstt_top_eco``, with ``signoff/pending`` empty. Both reports carry ``"release": true``, and
the record check compared every main figure with the rows that ``eco_port_1`` and the top's
run on the integration build had written to ``runs/signoff.csv``::

  PASS  frozen       7 of 7 items passed, 222 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS dstt_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  frozen       3 of 3 items passed, 51 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dstt_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The top's levels check read the ECO partition's run, on the same GDS and patched RTL. Its
frozen check starts from release 1.1's routed top netlist (netlist, clock tree and ports: 0
changes), since the sign-off command refuses release 1.1's top DEF as a start when the final
DEF is that file byte for byte (``frozen.start is the final layout itself``, seen on the
integration build). ``make check-top-eco`` in the own checks holds the whole DEF to release
1.1's SHA-256 instead.

========================================  ==============  ==============  ==============  ==============
Figure                                    port 1.1        port 1.2        top 1.1         top 1.2
========================================  ==============  ==============  ==============  ==============
setup slack, worst mode and corner (ps)   +41.8           +41.8           +21.6           +21.6
hold slack, worst mode and corner (ps)    +11.8           +11.8           +9.3            +9.3
power at TT on the workload (mW)          37.27           37.29           243.76          243.78
static IR drop, worst rail                0.237%          0.237%          0.546%          0.546%
cell area (um2)                           8,840.3         8,852.2         7,815.4         7,815.4
placed cells                              60,358          60,466          49,454          49,454
line and branch coverage                  99.0 / 99.2%    99.0 / 99.2%    99.8 / 99.6%    99.8 / 99.6%
mutants caught, all and control           93.3 / 100%     93.3 / 100%     96.7 / 85%      96.7 / 85%
========================================  ==============  ==============  ==============  ==============

Release 1.1's figures are those of ``release_4``. The partition's frozen check found 174
cells added, 66 removed, none resized or moved and 422 nets routed again, within the goals of
190, 70, 0 and 460.

Checks
------

``make checks-eco`` passed every check: the merged top's DEF against release 1.1's SHA-256,
the Vt mix (9.8% SLVT in the partition, 6.2% in the top), the channels (8.64 um), the 24
memory clock gates, the floorplan of the ECO partition, and the scan shift and capture
simulation of every chain at both levels, with chain 0 at 2,695 flops a partition and 16,170 at
the top, none inverting at the top. ``make check-ir-sum-eco`` gave 0.775% on VDD and 0.688% on
VSS over both levels.

Flat timing and hand-off
------------------------

``make flat-timing-eco`` ran the six partition copies of the ECO netlist with their
extraction and the unchanged top at SS and FF in both modes::

  run            setup        tns      hold  worst setup path
  SS_func          8.0        0.0      27.3  t5g_time[28] -> time_now[28]$_DFF_P_/D
  SS_shift      7591.5        0.0      27.3  apb_penable -> u_apb_bridge.apb_prdata[29]$_DFFE_PP_/D
  FF_func        184.7        0.0      10.3  t5g_time[44] -> time_now[44]$_DFF_P_/D
  FF_shift      7898.3        0.0      10.3  apb_penable -> u_apb_bridge.apb_prdata[29]$_DFFE_PP_/D
  flat: PASS every run meets setup and hold, and every share of the top lies within the partition's budgets

Setup at SS is 0.5 ps below release 1.1's +8.5 ps on the same top path, whose input delay
counts from the mean register clock arrival that the nine new flops moved by 0.4 ps
(``eco_port_1``). Hold stays +10.3 ps. ``make budget-shares-eco`` found the router's budget
shares within 2 ps of flat timing's with the offsets in use (SS: 25.5 37.4 20.3 43.1 -30.2
from this layout against 27.6 39.3 20.9 42.1 -29.7), so the budget views need no new
correlation.

``make handoff-eco`` wrote 34 files into ``build/handoff_1.2`` with a manifest that begins::

  Kariba-DSTT release 1.2 hand-off
  Signed off: dstt_port and dstt_top are SIGNOFF PASS, and the handed GDS and netlists are the ones sign-off judged.
  Commit a5bf3c94370f0f20a4bca4330b89d25827433e0d (clean tree).

and names ``build/eco/port/final/dstt_port.gds``, its LEF and its Liberty as the files that
both levels' ECO sign-off judged. ``make check-handoff-eco`` timed each level's hand-off alone
in both modes at SS and FF with no unconstrained endpoint, every worst slack within 0.4 ps of
sign-off's but the top's setup at SS, 5.2 ps below it as in release 1.1, and failed as it
must on the partition's constraints without output delays.

Not run
-------

``make release`` was not run at this commit. It runs the unchanged base steps of
``scripts/signoff.sh`` with the release bars, which ``release_4`` passed, and this run rebuilt
release 1.1's layouts byte for byte with the same scripts.
