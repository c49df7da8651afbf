The top's global-route estimate held to extraction
==================================================

The top's clock ``clk`` runs on a buffered trunk along the band from the west pin to the
six partition clock pins and the band's register groups. Before routing, the flow times the
top on estimated wires, and the repair at global routing pads every hold path that the
estimate shows under the 10 ps margin. On release 1.0 that repair inserted 4,730 hold
buffers in its rounds, and the routed top carried 8,070 of them in 56,526 placed cells.
Timed on the release layout itself, the global-route estimate put the band's clock 184 ps
late at SS and the partition clock pins 156 ps late, so hold from the partitions into the
band looked far worse before routing than it was. The release 1.0 top was built again in
``build/exp/top_base`` from the release partition, and its DEF equals the release DEF at
every stage. All figures of this record come from that folder (before), from the trials in
``build/exp`` and from ``build/pnr/top`` (after, with the budget views' offsets
correlated again).

Cause
-----

The estimate and extraction were compared on the same routed layout, which keeps its global
routes. ``make correlate-top`` times it at SS and at FF, each in a session of its own, first
on the global routes and then on extracted wires, and compares the clock arrival at every
register clock pin (``build/exp/top_base/correlation``, with ``TOP_ESTIMATE_RULES=`` for
the layer values alone)::

  correlation: SS clock arrival, mean of each group (ps)
    group                          pins  estimate extracted difference
    band registers                 2817    1020.8     837.2     +183.5 (+21.9%)
    partition clock pins              6     722.8     566.6     +156.3 (+27.6%)
    other registers                8667     981.8     822.8     +159.0 (+19.3%)
    band registers after the earliest partition clock pin, estimate: 313.2 ps
    band registers after the earliest partition clock pin, extracted: 285.7 ps

The slews at the registers agree within 3 ps. Along the clock path into the band hub the
estimate is 10 to 18 ps late at each of the first seven buffers, 5 to 7 ps at the next
ones and within 3 ps at the last four, so the error sits in the trunk's long wires. Two
causes were found there.

- Layers. The tree's trunks could use M4 to M7. The global router laid 60% of their
  horizontal length on M4 (5,059 um against 3,340 um on M6), and the detailed router
  then routed 88% of it on M6 (7,506 um, with 962 um left on M4), for its lower
  resistance. The estimate priced the guides' M4 at 20.3 ohm/um against 11.9 on M6.
  On ``clknet_5_0_0_clk``, for example, the guides had 163 um on M4 and the route 223 um
  on M6, and the path resistance to the farther sink came out 2,904 ohm estimated
  against 1,800 extracted.
- Spacing. The tree builder gives its upper levels a routing rule of double spacing.
  A least-squares fit of the extracted capacitance against the routed length of each
  layer gives 0.129 fF/um on M6 for those nets and 0.174 fF/um for signal nets, where the
  estimate's layer values give 0.176 fF/um for both. Signal nets fit the layer values
  within 12% on every layer from M2 to M7.

The per-layer lengths, the fits and the stage-by-stage paths were measured with scratch
scripts on the release layout (its guides against its DEF and SPEF), which are not part
of the repository. Re-running the global route on the release placement with the trunks
held to M6 and M7 left the estimate 5 to 9% late at SS. Taking the estimate from the
extraction rules alone brought it within about 2%.

The clock-tree estimate in ``flow/common/cts_prepare.tcl`` (``set_wire_rc -clock -layer
M5``) was tried at M6 as well. The router prices the tree's trunks by their routing
layers and not by this value, and the placement estimate of the release layout did not
move at all.

Fix
---

- ``flow/dstt_top/config.mk`` sets ``MIN_CLK_ROUTING_LAYER = M6``. The trunks then go on
  M6 and M7 in the guides as on the detailed route, and the nets at the registers keep
  the signal layers.
- ``flow/dstt_top/layer_rc.tcl`` sources, after every layer value, the router's hook that
  takes the estimate from the extraction rules (``tools/hooks/estimate_rules.tcl``, named
  by ``tools/pnr.mk``). Every stage of the top then estimates the double-spaced trunks as
  extraction will see them. A session without the hook keeps the layer values.
- ``flow/common/report_stage.tcl`` reads the level's wire values (``LAYER_PARASITICS_FILE``)
  where the level has them, so the global-route report of ``make report-route-top`` times
  the top as its repair did. The partition has none and is unchanged.

No constraint, margin or setting of the partition was changed. Three trials were built with
``make final-top TOP_WORK=build/exp/top_X``:

==============================  ===========================  ===========================
Trial                           Clock arrival, estimate      Hold buffers, global route
                                against extraction, SS/FF    / total
==============================  ===========================  ===========================
``top_base``, release 1.0       +22% / +27% (band)           4,730 / 8,070
``top_m6``, trunks on M6        +13% / +14%                  2,999 / 6,544
``top_rules``, rules alone      -1.1% / -1.4%                1,938 / 6,182
``top_m6rules``, both           -0.2% / 0.0%                 1,723 / 6,243
==============================  ===========================  ===========================

Both were kept, because the guides then hold the layers that the route ends on, and the
estimate does not rest on foreseeing the detailed router's choice. The top built in
``build/pnr/top`` with these settings gave the same DEF as ``top_m6rules`` at the tree, the
global route and the final stage, before the offsets below changed its route.


Results
-------

``make correlate-top`` on ``build/pnr/top``::

  correlation: SS clock arrival, mean of each group (ps)
    band registers                 2817     829.2     832.8       -3.6 (-0.4%)
    partition clock pins              6     559.9     563.5       -3.6 (-0.6%)
    other registers                8667     817.8     823.5       -5.7 (-0.7%)
  correlation: FF clock arrival, mean of each group (ps)
    band registers                 2817     535.4     537.1       -1.7 (-0.3%)
    partition clock pins              6     370.3     372.5       -2.2 (-0.6%)
    other registers                8667     515.6     519.3       -3.8 (-0.7%)
  correlation: PASS every group's mean clock arrival lies within 3% of extraction

The same command fails on ``build/exp/top_base`` with ``TOP_ESTIMATE_RULES=`` (six groups
19 to 34% off). ``make report-route-top`` on ``build/pnr/top``::

  report: mode func, global_routing parasitics
  report: corner slow setup 3.93 ps, hold 24.32 ps
  report: corner fast setup 194.03 ps, hold 3.86 ps
  report: mode func, extracted parasitics
  report: corner slow setup 6.14 ps, hold 23.03 ps
  report: corner fast setup 192.66 ps, hold 4.25 ps
  report: corner TC setup 132.53 ps, hold 16.14 ps

The flow check (``make check-flow-top``, in OpenROAD on ``6_final.spef``)::

  flow: pass  router DRC report 5_route_drc.rpt: 0 violations
  flow: pass  worst setup slack 8.8 ps at the slow corner, wires from 6_final.spef
  flow: pass  worst hold slack 5.4 ps at the fast corner, wires from 6_final.spef
  flow: all checks of the stages that exist passed

Flat timing of ``build/pnr/top`` (``make flat-timing FLAT_JOBS=2 FLAT_THREADS=2``, the
second run of this record, summary kept as ``build/flat_summary_final.txt``)::

  run            setup        tns      hold  worst setup path
  SS_func         12.5        0.0      23.0  u_time_translator.partial[5][81]$_DFF_P_/QN -> u_time_translator.total[94]$_DFF_P_/D
  SS_shift      7512.2        0.0      23.0  u_port5/g_heap[1].u_heap.g_tree[4].g_node[11].value[15]$_DFF_P_/QN -> scan_out[0]
  FF_func        189.6        0.0       4.9  t5g_time[12] -> time_now[12]$_DFF_P_/D
  FF_shift      7929.5        0.0       4.9  apb_psel -> u_apb_bridge.apb_prdata[27]$_DFFE_PP_/D
  flat: FAIL FF_func u_port2 m_in arrives at -18.6 ps, earlier than its -18 ps budget
  flat: FAIL FF_shift u_port2 m_in arrives at -18.6 ps, earlier than its -18 ps budget

Every run meets setup and hold, and every share at SS lies within its budget, but the
ready pin of ``u_port2`` arrives 0.6 ps earlier than its early budget at FF.

In the table, "fix" is ``top_m6rules`` with the release offsets and "final" is
``build/pnr/top`` with the offsets correlated again (next section).

=====================================================  ===============  ===============  ===============
Figure                                                 Before           Fix              Final
=====================================================  ===============  ===============  ===============
Band clock, SS, estimate / extracted (ps)              1020.8 / 837.2   819.2 / 820.5    829.2 / 832.8
Band clock, FF, estimate / extracted (ps)              678.0 / 533.6    527.6 / 527.9    535.4 / 537.1
Partition clock pins, SS, estimate / extracted (ps)    722.8 / 566.6    552.0 / 552.7    559.9 / 563.5
Partition clock pins, FF, estimate / extracted (ps)    502.3 / 375.8    364.9 / 365.2    370.3 / 372.5
Band after earliest partition pin, SS, est. / ext.     313.2 / 285.7    273.9 / 272.7    277.4 / 280.2
Hold at ``u_band_feed1.return_data_out[30]/D``, FF     88.9 / 135.5     123.7 / 122.3    112.5 / 113.1
Tightest band register hold, FF, est. / ext.           26.3 / 26.2      16.7 / 12.3      20.6 / 15.3
Tightest partition pin setup, SS, est. / ext.          -2.7 / 25.7      23.4 / 17.3      24.4 / 21.1
Hold buffers inserted at the tree                      1,742            2,153            2,153
Hold buffers inserted at global routing                4,730            1,723            1,723
Hold buffers inserted at routing                       1,613            2,367            2,331
Hold buffers in the routed top                         8,070            6,243            6,170
Placed cells (without fill, taps and partitions)       56,526           53,739           53,664
Their area (um2)                                       8,387.7          8,094.0          8,115.1
Routed setup at SS, report-route-top (ps)              +11.64           +6.04            +6.14
Routed hold at FF, report-route-top (ps)               +11.21           +9.89            +4.25
Flow check setup at SS / hold at FF (ps)               +9.6 / +9.9      +9.4 / +7.8      +8.8 / +5.4
Flat setup at SS / hold at FF (ps)                     +23.1 / +11.2    +12.5 / +9.8     +12.5 / +4.9
Shares outside their budgets in flat timing            none             1 (SS)           1 (FF)
=====================================================  ===============  ===============  ===============

Estimate and extraction are compared on the finished layouts, after every repair. The
before column's flow check and flat timing are release 1.0's own, on the layout that
``top_base`` rebuilt. Each hold buffer (``hold*`` in the DEF) is counted by the pin that
its chain of hold buffers ends at, and by the stage whose DEF first holds it. 4,717 of
the 4,730 buffers of the release's global-route repair were still in the DEF at the end
of that stage.

=================  ==========  ==========  ==========  ==========  ==========
End of the chain   Global      Global      Routed top  Routed top  Routed top
                   route,      route,      before      fix         final
                   before      fix, final
=================  ==========  ==========  ==========  ==========  ==========
scan input SI      1,345       1,372       3,628       3,914       3,905
register data      559         142         1,418       1,198       1,182
memory input       0           0           0           0           0
partition pin      1           3           3           4           5
top output port    395         0           395         271         80
other (gates)      2,417       206         2,626       856         998
=================  ==========  ==========  ==========  ==========  ==========

The chains that end at a gate are mostly those of the partitions' read data in front of
the return stage's valid gate, which the release's global-route repair padded for the
late band clock. In ``top_m6rules`` the path of ``u_port1``'s ``cfg_rdata[30]`` into
``u_band_feed1`` carries four hold buffers instead of nine, all four put in by the routed
repair, which times the partitions by their budget views and holds this output to its
early budget of 0 ps. That repair now inserts more than before (2,367 and 2,331 against
1,613), because the global-route repair no longer pads for it. The tree's repair inserts
411 more. Its placement estimate of the clock was 6 to 12% late on the release layout and
is within 3% with the rules, and why the truer tree asks for more hold buffers there was
not looked into.

Routed setup at SS fell from +11.6 to +6.1 ps in the router's report and from +9.6 to
+8.8 ps in the flow check. The router's worst setup paths start at top inputs (the 5G
time bus on the final top, the modem stream on ``top_m6rules``), whose budgets count from
the registers' mean clock arrival. Hold at FF fell from +11.2 to +4.3 ps in the router's
report and from +9.9 to +5.4 ps in the flow check. The ends under 10 ps at FF are the 43
registers ``time_now`` behind the 5G time inputs (``t5g_time[59]`` into ``time_now[59]``
at +1.6 ps in the correlation's timing) and the ready pin of ``u_port2``. The routed
repair stops short of its 10 ps margin here, as it did on the release top, and every
report stays above zero.

Budget views
------------

The budget views' offsets moved from ``tools/pnr.mk`` to ``flow/dstt_top/config.mk``
(``TOP_BUDGET_OFFSETS_SS`` and ``TOP_BUDGET_OFFSETS_FF``), and ``tools/pnr.mk`` reads them
from there. Flat timing of ``top_m6rules`` with the release offsets (``make flat-timing``,
summary kept in ``build/exp/flat_m6rules``) met setup and hold in all four runs but failed
on one share::

  flat: FAIL SS_func u_port3 m_in takes 491.7 ps of the top, over its 490 ps budget

The offsets were then correlated again. ``make budget-shares-top`` times every partition pin
of the routed top on the budget views, as the routed repair times them (both corners, the
stage's own constraints), and sets the router's share of each pin group against the flat
summary. With the release offsets on ``top_m6rules`` (``TOP_WORK=build/exp/top_m6rules
FLAT=build/exp/flat_m6rules``)::

  input setup  offset   55.0: m_in late shares read -6.1 ps in the router (spread 5.7 ps), 48.9 would cancel it
  input hold   offset   21.0: m_in early shares read +6.3 ps in the router (spread 6.2 ps), 14.7 would cancel it
  output late  offset   27.0: cfg_out late shares read -2.8 ps in the router (spread 7.1 ps), 24.2 would cancel it
  output early offset   41.0: cfg_out early shares read -5.9 ps in the router (spread 10.6 ps), 46.9 would cancel it
  input setup  offset   28.5: m_in late shares read -0.4 ps in the router (spread 3.9 ps), 28.1 would cancel it
  input hold   offset   16.8: m_in early shares read +0.5 ps in the router (spread 4.4 ps), 16.3 would cancel it
  output late  offset   19.5: cfg_out late shares read -3.2 ps in the router (spread 5.6 ps), 16.3 would cancel it
  output early offset   25.0: cfg_out early shares read -4.9 ps in the router (spread 12.0 ps), 29.9 would cancel it

The first four lines are SS and the last four FF. The router read ``u_port3``'s ready pin
9.4 ps under flat timing, so the SS input setup offset was taken from that pin (45.6)
rather than from the mean (48.9). The new offsets are SS 45.6 14.7 24.2 46.9 and FF 28.1
16.3 16.3 29.9. The same command on the release top against its own flat timing gives
mean gaps of 0.1 to 5.4 ps on these two groups, close to the 1.6 and 4.4 ps of the first
correlation. The other pin groups cannot be fitted by the same four offsets. At SS the
late shares of the north inputs read 50 to 86 ps under flat timing in the router, and
those of the MAC outputs 34 to 72 ps over, on the release top as on ``top_m6rules``. The
routed repair therefore does not guard the north inputs' late shares, and flat timing
stays their only judge.

With the new offsets the SS miss is gone (``u_port3``'s ready pin takes 482.4 ps) and
the router's mean gaps on the two groups are 0.0 to 4.1 ps, but ``u_port2``'s ready pin
now arrives 18.6 ps early at FF, 0.6 ps past its budget. The router read that pin 2.1 ps
later than flat timing, and the routed repair stopped short of its hold margin there. The
FF input hold offset taken from that pin would be 14.2. That change was not made, because
no third flat run was left to judge it, so the committed offsets are those of the second
flat run.

To correlate the offsets on a later top, route it, then run::

  make flat-timing FLAT_JOBS=2 FLAT_THREADS=2
  make budget-shares-top PNR_THREADS=4

and set the offsets that the last lines print, or those of the tightest pin where flat
timing fails a share, in ``flow/dstt_top/config.mk``. ``make final-top`` then routes
again from the global route, and ``make flat-timing`` judges the result.

Not checked
-----------

The FF input hold offset was not set from ``u_port2``'s ready pin (14.2), and the top of
this record fails flat timing by that pin's 0.6 ps. Sign-off (``signoff run``) was not run
on the new top, nor DRC beyond the router's own report, nor the TT corner in flat timing.
Flat setup at SS fell from +23.1 to +12.5 ps inside the time translator, and hold at FF
from +11.2 to +4.9 ps on the 5G time inputs, which was not looked into. The routed
repair's clock buffer sizes differ between ``top_m6rules`` and the final top, which moved
the extracted band clock by 12 ps, and that was not looked into either. The tree's repair
and the routed repair were not examined for padding that the routed layout does not need
under the partition's real views, and the 3,905 hold buffers of the scan chains were not
looked into. The partition's paths rest on its typical-only memory views with the 10%
derate, as before.
