The top's budget ECO
====================

Release 1.1's run ``release_2`` passed sign-off at both levels, but flat timing found one
share of the top outside the partition's budgets: the MAC ready input of ``u_port1``
(``mac1_tready`` into ``u_port1/m_axis_tready``) arrived 20.0 ps before the partition's mean
clock at FF, against an early budget of 18 ps, in both the functional and the shift mode.
This record covers the ECO stage that now follows the top's routing, and its result on the
integration build in ``build/pnr``, whose layouts up to the routed top are byte for byte those
of ``release_2``.

Cause
-----

On the budget views, with which the routed repair times each partition pin, the pin read
-3.84 ps of early slack at FF and 13.89 ps of late slack at SS (``make budget-shares-top``,
and the first lines of the ECO's log below). The routed repair's hold margin asks 10 ps,
and one more hold cell on that path costs more late slack at SS than the pin has, so the
repair left it.

The top delivers this pin through two cells: the port's input buffer ``input187``
(BUFx2_ASAP7_75t_R, 11.0 ps at FF) and the hold cell ``hold28987`` (BUFx4_ASAP7_75t_R,
15.8 ps at FF). In flat timing the pin's late share at SS was 477.3 ps against 490, and its
early share at FF -20.0 ps against -18, so 10.7 ps of the budget window were left, all on the
late side. Any cell delay added here costs more at SS than it gains at FF. In a scratch session
on the integration build (its script not kept), every pair of the 36 plain buffer masters
on the two cells was timed on the budget views with the routed wires. Up to size x12, two
sizings reached early slack 0 at FF, for 9.7 and 11.9 ps of late slack at SS, and a move of the
partition's clock leaf buffer ``clkbuf_leaf_2_clk`` to SLVT gained 3.0 ps at FF for 7.3 ps
at SS. With the x16f and x24 sizes on the input buffer, about half of the gain at FF came
from the port's load on the driving cell that the constraints assume, which chip integration
does not keep, so the stage's list stops at x12.

The stage
---------

``flow/common/budget_eco.tcl`` runs after the top's routing, on the budget views at SS and FF
and on wires extracted from the routed database (``make route-top``, settings in
``flow/dstt_top/config.mk``). For each partition input pin under the early target at FF
(``ECO_EARLY_TARGET``, 0 ps), it takes up to three listed buffers of the top on the worst
early path, tries every size of ``ECO_BUFFERS`` on them, and keeps the sizes that reach the
target with the most late slack at SS, no slack of either corner going below zero. It then
sizes those cells, legalizes them with every other cell locked, routes their nets again and
lays the fillers back. The router's filled database stays as ``5_3_fillcell.odb``, the ECO
writes ``5_4_eco.odb``, and the flow's finish reads that as ``5_route.odb``. The stage runs
again when the routed database, the script or the top's layout settings change in content.

Its log on the integration build (10 s)::

  eco: before: whole design setup 8.26 ps at slow, 58.95 at fast; hold 0.81 at slow, -3.84 at fast
  eco: 1 partition input pins under the early target of 0 ps at fast: u_port1/m_axis_tready
  eco: u_port1/m_axis_tready: early -3.84 ps at fast, late 13.89 ps at slow, through hold28987, input187 (BUFx4_ASAP7_75t_R, BUFx2_ASAP7_75t_R)
  eco: u_port1/m_axis_tready: sizes BUFx4_ASAP7_75t_R, BUFx12_ASAP7_75t_R give early 0.14 ps at fast and late 4.24 ps at slow
  eco: size input187 from BUFx2_ASAP7_75t_R to BUFx12_ASAP7_75t_R
  eco: routing 2 nets again: mac1_tready net187
  eco: u_port1/m_axis_tready after routing: early 0.20 ps at fast, late 4.13 ps at slow
  eco: after: whole design setup 4.13 ps at slow, 58.95 at fast; hold 3.75 at slow, 0.20 at fast

The routed DEF before and after the stage differ in ``input187``'s master and a 0.16 um
move within its row, in four fillers beside it that became two, and in the wires of the two
nets; every other component and net is unchanged. The router reported no violation.

Result
------

Flat timing on the new top (``eco_flat_1``, ``make flat-timing`` with ``FLAT_JOBS=4
FLAT_THREADS=3``, 14 minutes) passed: every run meets setup and hold, and every share of the
top lies within the partition's budgets. The sized pin::

  m_in of u_port1    late share at SS    early share at FF
  release_2               477.3 ps            -20.0 ps
  eco_flat_1              487.0 ps            -15.9 ps
  budget                  490                 -18

So the pin keeps 3.0 ps on its late budget and 2.1 ps on its early one. Flat setup at SS went
from +24.3 to +20.6 ps, now on ``mac1_tready`` into ``u_port1``'s skid buffer, the sized path;
flat hold at FF stays +4.4 ps (``t5g_time[26]`` into ``time_now[26]``).

The top's sign-off on the same layout (``signoff run signoff/dstt_top.toml --only
slack,electrical,clocks``, folder ``build/signoff/top_eco_1``) passed all three checks. Its
setup slack at SS fell from +12.8 ps (``mac3_tready`` into ``u_port3``, ``release_2``) to
+7.9 ps, on ``mac1_tready`` into ``u_port1``, whose slack there was +17.6 ps in ``release_2``;
hold at FF stays +6.3 ps. The partition's timing view reads that path 12.7 ps tighter than flat
timing does (+7.9 against +20.6 ps). ``runs/signoff.csv`` holds the new top slacks, renewed
with ``--only slack --record``.

The ECO trades late margin for early margin on one pin whose budget window is 10.7 ps wide
in flat timing. Release runs after this one carry the stage, and the release record gives the
figures of the release layout.
