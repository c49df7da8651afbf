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
