Clean make signoff with the top held to the partition's budgets
===============================================================

``make signoff`` ran in a fresh clone of main at commit ``9d4701c``, which routes the top
against the partition's budget views (``top_budget_1``), with an empty ``build/`` folder, 8
threads for the layout and ``-j 8`` for the sign-off command. It started at 22:04 UTC and
took 1 hour 52 minutes. Every step passed::

  == pass: synthesis of both levels (11 s)
  == pass: layout of the partition to GDS (114 s)
  == pass: sign-off: dstt_port (1153 s)
  == pass: layout of the top to GDS (176 s)
  == pass: sign-off: dstt_top (3159 s)
  == pass: equivalence of the routed netlists (27 s)
  == pass: own checks (255 s)
  == pass: IR drop of both levels together (0 s)
  == pass: flat timing across both levels (1802 s)
  9 passed, 0 failed

Both levels passed the sign-off command in both modes at SS, TT and FF, with their records
compared against ``runs/signoff.csv``::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dstt_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS dstt_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check reported nothing to judge in the clone; it passes at both levels in the
working copy (``signoff run --only lock``). The project's own
checks passed, among them the scan shift and capture simulation of every chain (no chain
inverts), the Vt mix (10.5% SLVT in the partition, 13.5% in the top) and the flow checks of
both routed levels. The IR sum gave 1.895% on VDD and 1.919% on VSS against 3%::

  ir-sum: pass  VDD 1.895% over all levels, limit 3.0%
  ir-sum: pass  VSS 1.919% over all levels, limit 3.0%

Flat timing gave the figures of ``flat_timing_3``, since the top is the same layout, and
every share of the top lies within the partition's budgets in all six contexts::

  run            setup        tns      hold  worst setup path
  SS_func         23.1        0.0      31.0  t5g_time[50] -> time_now[50]$_DFF_P_/D
  SS_shift      7523.6        0.0      31.0  u_port5/...pending_entry[10]$_DFF_P_/QN -> scan_out[1]
  FF_func        177.8        0.0      11.2  t5g_time[5] -> time_now[5]$_DFF_P_/D
  FF_shift      7905.1        0.0      11.2  apb_penable -> u_apb_bridge.apb_prdata[29]$_DFFE_PP_/D
  flat: PASS every run meets setup and hold, and every share of the top lies within the partition's budgets

Hand-off from this build
------------------------

``make handoff`` in the same clone took 82 s and wrote 34 files with their manifest::

  Kariba-DSTT hand-off
  Signed off: dstt_port and dstt_top are SIGNOFF PASS, and the handed GDS and netlists are the ones sign-off judged.
  Commit 9d4701c75d4f19ef51cac03c288684d4e469e16d (clean tree).

``make check-handoff`` found 0 unconstrained endpoints at both levels in both modes at SS and
FF, and the check failed as it must on constraints without output delays. It failed on the
slack comparison: on the flow's own SPEF, which the hand-off carries, the top's worst setup in
shift at SS reads 82.6 ps under sign-off's (``scan_out[1]``, 7,536.0 against 7,618.6 ps, over
the 1% bound), and the top's in func at SS 4.9 ps under (+8.8 against +13.7 ps). The flow's
extraction and sign-off's differ on the long scan output wire, as ``handoff_1`` found. On
sign-off's own extraction (``make check-handoff HANDOFF_CHECK_SPEF=signoff``) the same
constraints pass at every level, mode and corner, the largest gap being 7.0 ps at the top in
func at SS::

  dstt_top   func   SS     setup                 6.7       13.7     -7.0  time_now[61]$_DFF_P_/D
  dstt_top   shift  SS     setup              7618.7     7618.6      0.1  u_apb_bridge.apb_prdata[29]$_DFFE_PP_/D
  check-handoff: PASS every level, mode and corner

The hand-off now carries sign-off's own extraction as each level's SPEF. With that change
(commit ``45357e4``) ``make handoff`` ran again in the same clone on the same layouts, and
``make check-handoff`` passed::

  Commit 45357e4baad9d977002de9d852a41256b6152edf (clean tree).
  dstt_port  func   SS     setup                36.6       36.6     -0.0  g_heap[1]...value[13]$_DFF_P_/D
  dstt_top   func   SS     setup                 6.7       13.7     -7.0  time_now[61]$_DFF_P_/D
  check-handoff: PASS every level, mode and corner

The top's 7.0 ps at SS in func remains between the hand-off constraints, whose budgets count
from one reference pin at every corner, and sign-off's.

Results
-------

======================================  ===============  ===============  ===============
Figure                                  Before           make_signoff_2   Runs before
======================================  ===============  ===============  ===============
Partition setup, worst mode and corner  +36.6 ps         +36.6 ps         ``port_signoff_4``
Partition hold, worst mode and corner   +12.5 ps         +12.5 ps         ``port_signoff_4``
Top setup, worst mode and corner        +13.6 ps         +13.7 ps         ``top_signoff_1``
Top hold, worst mode and corner         +10.2 ps         +10.4 ps         ``top_signoff_1``
Flat setup at SS                        +26.8 ps         +23.1 ps         ``flat_timing_2``
Flat hold at FF                         +10.9 ps         +11.2 ps         ``flat_timing_2``
IR drop, top VDD / VSS                  1.561 / 1.587%   1.561 / 1.587%   ``top_signoff_1``
Power at TT                             670 mW           670 mW           ``top_signoff_1``
Partition mutants, all / control        90 / 85%         93.3 / 100%      ``port_signoff_4``
Top mutants, all / control              96.7 / 85%       96.7 / 85%       ``top_signoff_1``
======================================  ===============  ===============  ===============

The flat setup at SS moved by 3.7 ps to the time bus path ``t5g_time[50]`` into
``time_now[50]``, for the reason that ``top_budget_1`` gives. Every other margin stayed or
grew. The partition's routed DEF is byte for byte that of ``port_signoff_4``'s build, and the
top's that of ``top_f`` in ``top_budget_1``. Both GDS files differ from earlier builds only in
the dates that each merge writes. The memory figures rest on the SRAMs' typical-only views,
and the power and IR drops on their estimated powers, so they are estimates. The sign-off
command's DRC covered the windows that it samples.
