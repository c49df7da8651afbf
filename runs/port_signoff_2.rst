Partition sign-off with the strengthened grid
=============================================

The partition was rebuilt from its floorplan with the grid of ``port_ir_1`` (register-file
M5 straps at half the core pitch, and core straps beside the heap columns) and signed off
again with ``signoff run signoff/dstt_port.toml -j 10 --record`` (18 minutes). Every check
passed. The verdict still read SIGNOFF FAIL, because the two rows of the pending list for the
drop and the record no longer had a failing item under them, which the command counts as a
fault of the list. The rows were removed, the record row written by this run was committed
in ``runs/signoff.csv``, and the run was repeated without ``--record``.

================================= ================ ================
Figure                            port_signoff_1   port_signoff_2
================================= ================ ================
Static IR drop, VDD (estimate)    0.547% (fail)    0.334%
Static IR drop, VSS (estimate)    0.528% (fail)    0.332%
Setup slack, func, SS             +33.5 ps         +40.2 ps
Hold slack, all modes and corners +11.7 ps         +11.8 ps
Cell area                         9,222 um2        9,185 um2
Signal wire length                464,971 um       469,836 um
Router violations                 0                0
================================= ================ ================

Lines of the second report::

  PASS  slack        36 of 36 items passed, 174 s
  PASS  power        3 of 3 items passed, 898 s
  FAIL  ir           2 of 3 items passed, 984 s
        fail pending/*: nothing fails under the pending row dstt_port:ir: remove the row
  PASS  mutants      2 of 2 items passed, 1078 s
  FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row dstt_port:record: remove the row

The repeated run gave the partition's first SIGNOFF PASS::

  PASS  ir           2 of 2 items passed, 1285 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dstt_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The drop and the power rest on the SRAMs' typical-only Liberty and the specification's
macro power estimates, and every path that touches a macro rests on its typical view with
the 10% derate, so those figures are estimates. The rtl check proved all but 271 of 34,350
compare points, which rest on 20,000 random cycles (the correction tracker's partial
products). DRC ran on 61 of the die's 304 windows.

Every check of that run::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 33 s
  PASS  size         2 of 2 items passed, 35 s
  PASS  grid         7 of 7 items passed, 48 s
  PASS  structure    6 of 6 items passed, 50 s
  PASS  design       14 of 14 items passed, 75 s
  PASS  equiv        6 of 6 items passed, 199 s
  PASS  bench        15 of 15 items passed, 205 s
  PASS  parasitics   3 of 3 items passed, 211 s
  PASS  electrical   13 of 13 items passed, 212 s
  PASS  macros       15 of 15 items passed, 213 s
  PASS  slack        36 of 36 items passed, 219 s
  PASS  corners      11 of 11 items passed, 232 s
  PASS  crossings    2 of 2 items passed, 241 s
  PASS  coverage     3 of 3 items passed, 259 s
  PASS  lvs          7 of 7 items passed, 298 s
  PASS  exceptions   3 of 3 items passed, 697 s
  PASS  constrained  19 of 19 items passed, 697 s
  PASS  clocks       10 of 10 items passed, 697 s
  PASS  sdc          20 of 20 items passed, 698 s
  PASS  routing      6 of 6 items passed, 753 s
  PASS  gatesim      24 of 24 items passed, 1054 s
  PASS  drc          3 of 3 items passed, 1072 s
  PASS  rtl          7 of 7 items passed, 1123 s
  PASS  power        3 of 3 items passed, 1208 s
  PASS  mutants      2 of 2 items passed, 1269 s
  PASS  ir           2 of 2 items passed, 1285 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dstt_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
