Top sign-off
============

The top of ``top_route_3``, built on the partition of ``port_signoff_4``, was signed off with
``signoff run signoff/dstt_top.toml -j 8 --record`` (68 minutes beside other runs, most
of it in the DRC windows). Every check passed, and the levels check found the partition's
report passing on the same GDS and RTL::

  PASS  crossings    8 of 8 items passed, 217 s
  PASS  electrical   13 of 13 items passed, 664 s
  PASS  slack        36 of 36 items passed, 668 s
  PASS  gatesim      24 of 24 items passed, 1020 s
  PASS  clocks       16 of 16 items passed, 1171 s
  PASS  ir           2 of 2 items passed, 1514 s
  PASS  mutants      2 of 2 items passed, 2915 s
  PASS  drc          3 of 3 items passed, 4071 s
  PASS  levels       1 of 1 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dstt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The other checks passed as well (lock, size, structure, placement, design, equiv, grid,
bench, rtl, parasitics, corners, coverage, macros, power, exceptions, constrained, sdc, lvs,
routing, goals). The run wrote the top's first record row in ``runs/signoff.csv``, so the
record check was not applied. ``make signoff`` runs without ``--record`` and compares.

Before this run
---------------

A full run on the top before ``top_route_3`` (73 minutes) had failed four checks, each
cleared by that rebuild or by the bench:

- gatesim, 0 of 24: from a random or all-ones start, assertions in the partitions' RTL fired
  before the power-up reset reached them. The bench now switches the design's assertions on
  when ``rst_n`` first rises.
- electrical: 35 scan enable pins at up to 0.372 ns of slew at SS against 0.32 ns.
- clocks: 40 band registers at 62.0 ps of clock slew at TT against 60 ps.
- record: the top had no row yet.

Its crossings and IR checks passed, so their rows left the pending list, and its DRC passed
on 496 windows.

Results
-------

================================== ============================================
Figure                             dstt_top, top_signoff_1
================================== ============================================
Setup slack, func, SS / TT / FF    +13.6 / +121.5 / +173.4 ps
Hold slack, func, SS / TT / FF     +35.3 / +21.6 / +10.2 ps
Setup slack, shift, SS             +7.62 ns
Clock latency, skew, slew          802 ps, 78 ps, 48.2 ps at TT
Static IR drop (estimate)          1.561% on VDD, 1.587% on VSS (limit 2.5%)
Both levels together               1.895% on VDD, 1.919% on VSS (limit 3%, ``make check-ir-sum``)
Power at TT (estimate)             670 mW, each partition at 108.4 mW
Cells, both levels                 344,797 (top 33,634 synthesized, 56,562 placed)
Signal wire length                 878,031 um
Router and DRC violations          0 and 0
Lines and branches covered         99.8% and 99.6%
Mutants caught, all and control    96.7% and 85%
================================== ============================================

Not checked
-----------

The drop and the power rest on the SRAMs' typical-only views and the specification's macro
power, and every path through a macro or a partition rests on their views, so those figures
are estimates, and the top's slack leaves out paths inside the partitions (see
``flat_timing_2``). DRC ran on 496 of the die's 2,480 windows, the sample that the command
draws. Equivalence compared the top with ``scan_en`` and ``test_mode`` at 0, and not its
scan outputs.
