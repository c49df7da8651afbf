Flat timing at TT
=================

Flat timing had covered SS and FF only. This run timed the release layouts of ``release_1``
as one netlist at TT in both modes, on the same inputs as the release run's SS and FF runs
(both routed netlists and the flow's extraction of each level, with the partition's SPEF
read for each of the six copies). It ran in the release clone after the release run, with
the corner list given on the command line::

  make flat-timing FLAT_CORNERS=TT FLAT=build/flat_tt FLAT_JOBS=2 FLAT_THREADS=2

The two sessions took 17 minutes side by side, while the sign-off command's DRC ran on the
partition on 8 further threads. Both modes meet setup and hold, and every share of the top
lies within the partition's budgets at every pin group of all six copies::

  run            setup        tns      hold  worst setup path
  TT_func        128.9        0.0      19.9  t5g_time[12] -> time_now[12]$_DFF_P_/D
  TT_shift      7800.6        0.0      19.9  apb_penable -> u_apb_bridge.apb_prdata[29]$_DFFE_PP_/D
  flat: PASS every run meets setup and hold, and every share of the top lies within the partition's budgets

The worst hold path at TT lies inside ``u_port0``, on a heap stage's scan link
(``g_heap[2].u_heap.g_stage[4].offset[3]`` into ``offset[2]``), as at FF. The shares that
come closest to their budgets are the MAC ready inputs, whose late share reaches 446.8 ps of
490 at ``u_port5`` and whose early share falls to -11.9 ps at ``u_port3`` against the
partition's hold budget of -18 ps.

Results
-------

========  ============  ==========  ==========  ==========================================
Corner    Setup (ps)    TNS (ps)    Hold (ps)   Run
========  ============  ==========  ==========  ==========================================
SS        +23.1         0           +31.0       ``release_1``
TT        +128.9        0           +19.9       this run
FF        +177.8        0           +11.2       ``release_1``
========  ============  ==========  ==========  ==========================================

The figures are for mode ``func``. Shift mode meets both checks at TT with +7,800.6 ps of
setup and the same hold. TT sits between SS and FF on every figure, as expected. The memory
paths rest on the SRAMs' typical-only views, so their slacks are estimates.
