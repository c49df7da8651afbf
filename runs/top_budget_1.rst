The top held to the partition's budgets
=======================================

``flat_timing_2`` met setup and hold in all six contexts, but two shares of the top lay outside
the partition's budgets at SS: the register read data out of ``u_port1`` took 511.3 ps of the
500 ps north budget, and ``m_axis_tready`` reached ``u_port2`` 20.1 ps before its mean clock,
against an early budget of -18 ps. Flat slack stayed positive only because the partition as
built leaves more room than its constraints give. The flat summary now fails on any share
outside its budget, and it failed on the results of ``flat_timing_2``::

  flat: FAIL SS_func u_port1 cfg_out takes 511.3 ps of the top, over its 500 ps budget
  flat: FAIL SS_func u_port2 m_in arrives at -20.1 ps, earlier than its -18 ps budget

Cause
-----

The worst read data path runs from ``cfg_rvalid`` of ``u_port1`` through the return stage's
valid gate (an AND2x4 that drives all 33 bits) into ``u_band_feed1.return_data_out[30]``. It
carries 13 hold buffers, three before the gate and ten after it, which take about 400 ps at SS::

  u_port1/output568/Y (HB1xp67)       1042.6 v   partition pin
  hold32114 .. hold32116              1169.1     three hold buffers
  _51280_/Y (AND2x4, fanout 33)       1223.6     valid gate
  _51311_/Y (AND2x2)                  1272.5
  hold31177 .. hold35635              1583.3     ten hold buffers
  slack                                100.3     (MET)

On the routed layout the same register has 137 ps of hold slack at FF, in flat timing and in
the top's own timing alike, so the buffers are not needed. They were inserted by the repair at
global routing (646 endpoints with hold misses, 4,664 hold buffers). The stage report of the
global route (``make report-route-top``) puts the band's clock at 1,046 ps and 456 ps after the
earliest partition pin at SS, where the extracted layout gives 822 ps and 380 ps, so hold from
the partitions into the band looked far worse before routing than it is. The feed stage over ``u_port1`` is clocked 186 ps after its
partition's pin at FF, against 139 ps over ``u_port5``, which is why the second partition and
not the farthest took the most padding. The route-stage repair, which times on extracted
wires, saw the path meet setup by 100 ps against the partition's own view and had no reason to
take the buffers out.

``u_port2``'s registers see the clock latest of the six (784.5 ps mean at SS, against 753.5 to
776.2 ps), after the one delay buffer that the clock-tree stage put in front of its clock pin,
and its ready path from ``mac2_tready`` is the fastest, an SLVT input buffer and one hold
buffer. No step of the flow timed that pin against the partition's early budget.

Fix
---

The routed repair now times the top against the partition's budgets instead of its actual
timing. ``scripts/budget_view.py`` turns the partition's routed timing view of a corner into a
budget view: every budgeted output arc and input check is set to its budget, counted from the
registers' mean clock arrival behind the clock pin, which each routed partition view now
records (229.34 ps at SS and 137.57 ps at FF). The top's route stage reads the budget views at
SS and FF in place of the partition's own, so its setup and hold repair treats a share outside
a budget as a violation and mends it on extracted wires. Sign-off, flat timing and every other
stage keep the partition's real views.

The router's timing of a partition pin and flat timing differ by a few ps to tens of ps (the
clock spread at the partition pin, the pin's capacitance against the partition's wires, the
mean taken at the port's own slew). Four offsets per corner bring them into line. They were
correlated on the top of ``top_signoff_1`` against ``flat_timing_2``, where they left the MAC
ready pins within 1.6 ps and the read data pins within 4.4 ps. The first rebuilt top with
those offsets still had ``u_port1``'s ready pin at -18.3 ps at SS, 10 ps under the router's
figure, so the SS input hold offset went from 26 to 21 ps. The offsets are settings of the
route stage in ``tools/pnr.mk``. Flat timing stays the judge of every share.

The views, the floorplan and every stage up to global routing are unchanged. The experiments
were built in ``build/exp`` from the same global route: ``top_c`` with the correlated offsets,
and ``top_f`` with the SS hold offset at 21 ps, which is what the flow now does.

Results
-------

Flat timing of ``top_f`` on the routed partition of ``port_signoff_4`` (``make flat-timing``
in OpenSTA, run ``flat_timing_3``)::

  run            setup        tns      hold  worst setup path
  SS_func         23.1        0.0      31.0  t5g_time[50] -> time_now[50]$_DFF_P_/D
  SS_shift      7523.6        0.0      31.0  u_port5/g_heap[1]...pending_entry[10]$_DFF_P_/QN -> scan_out[1]
  FF_func        177.8        0.0      11.2  t5g_time[5] -> time_now[5]$_DFF_P_/D
  FF_shift      7905.1        0.0      11.2  apb_penable -> u_apb_bridge.apb_prdata[29]$_DFFE_PP_/D
  flat: PASS every run meets setup and hold, and every share of the top lies within the partition's budgets

====================================  ==============  ==============  ==============
Share at SS (ps)                      Budget          flat_timing_2   top_f
====================================  ==============  ==============  ==============
cfg out of ``u_port1``, late          500             511.3           491.0
tready into ``u_port2``, early        -18             -20.1           -10.6
tready, earliest of six               -18             -20.1           -11.2
tready, latest of six                 490             488.1           481.2
egress outputs, latest of six         560             551.6           498.9
ingress bus, latest of six            500             445.9           452.2
====================================  ==============  ==============  ==============

=========================================  ==============  ==============
Margins                                    Before          top_f
=========================================  ==============  ==============
Top sign-off setup, worst mode and corner  +13.6 ps        +13.7 ps
Top sign-off hold, worst mode and corner   +10.2 ps        +10.4 ps
Flat setup at SS                           +26.8 ps        +23.1 ps
Flat hold at FF                            +10.9 ps        +11.2 ps
=========================================  ==============  ==============

The top's figures come from ``signoff run --only slack,electrical,clocks`` on ``top_f``, which
passed all three. The flat setup at SS moved by 3.7 ps to a top path, ``t5g_time[50]`` into
``time_now[50]``: the route-stage hold repair resized one buffer of that path's hold chain
(BUFx2 to HB1xp67), which took 13.7 ps from a path that had 34 ps before. Inside the
partitions the flat figures are unchanged (+26.8 ps setup at SS).

Not checked
-----------

The TT corner was not run in flat timing. The offsets were correlated on one layout, and the
SS hold offset was set once from the rebuilt top, so a later top can again need a look at the
flat summary, which fails on any share outside its budget. Every path through a memory rests on
its typical view with the 10% derate, so those figures are estimates.
