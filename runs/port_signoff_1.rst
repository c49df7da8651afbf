First full sign-off of the partition
====================================

The sign-off command ran every check on ``dstt_port`` as routed in ``port_route_1`` and
rebuilt after the egress output change (commit 6230cd0), with
``signoff run signoff/dstt_port.toml -j 8`` (28 minutes, 22 GB at its peak). Its verdict was
SIGNOFF FAIL, with 26 checks passed and two failed: the static IR drop, by 0.05 points of the
partition's 0.5% share, and the record, which has no row yet.

Lines of the report::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 271 of 34350 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed
        note: 51376 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 0.54743 % (at most 0.5), 3.83 mV at g_heap[2].u_heap.g_ram[7].u_ram.u_macro
        fail drop/VSS: 0.52771 % (at most 0.5), 3.69 mV at g_heap[2].u_heap.g_ram[6].u_ram.u_macro
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for dstt_port

Figures
-------

================================= ==============
Figure                            Value
================================= ==============
Setup slack, func, SS             +33.5 ps
Hold slack, func, SS              +27.9 ps
Hold slack, all modes and corners +11.7 ps
Utilization (cells, taps, macros) 62.8%
Die                               188.35 x 159.84 um
Placed cells                      64,991
Router violations                 0
Coverage, lines and branches      99.0%, 99.2%
Mutants caught, all and control   90%, 85%
Power at the workload (estimate)  108.3 mW, of which macros 99.4 mW
Static IR drop, VDD (estimate)    0.547%
================================= ==============

The power and the drop rest on the SRAMs' typical-only Liberty and the specification's
macro power estimates, so both are estimates. The drop on the standard cells is about 0.1 mV;
every worst point lies at a register file in the heap spine, where the current of nine
macros enters through the M5 straps and their vias to the macros' M4 supply bars. That path
is the next change to the grid. The record needs a run with ``--record`` once the drop is
within its share.
