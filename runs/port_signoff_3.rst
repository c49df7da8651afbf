Partition sign-off after the rebudget
=====================================

Flat timing of both levels (``flat_timing_1``) found the MAC ready input short by 4.8 ps at
SS, because it reached the enables of the skid buffer's two clock gates, whose clock runs
about 135 ps ahead of the registers'. The skid buffer now clocks its output word whenever a
word is on offer and lets the ready input select at the register's data input, and the skid
word takes every offered word while it is empty. The ready input then reaches only register
data pins. The same commit series applied the one rebudget proposed in ``flat_timing_1`` to
``constraints/dstt_port.sdc`` and to the port budgets of ``signoff/dstt_port.toml``:

================================ =============== ================
Pins                              Before (-max,   After (-max,
                                  -min, ps)       -min, ps)
================================ =============== ================
North inputs and outputs          273, 0          500, 0
``m_axis_tready``                 400, 0          490, -18
``m_axis_*`` outputs              400, 0          560, 0
``scan_in``, ``scan_out``, func   273, 0          500, 0, no setup
``scan_in``, ``scan_out``, shift  273, 0          3000, 0
================================ =============== ================

Outside shift mode the scan pins reach only scan inputs of registers whose scan enable is
held at 0, so their setup checks are dropped there. The scan capture check of the scan shift
simulation (``make scan-shift-port``) asserts that no register takes a scan input's value
with ``scan_en`` at 0.

The partition was synthesized again (52,003 cells), proved equal to its RTL, built to GDS
with ``make final-port PNR_THREADS=8`` (2.5 minutes) and signed off with
``signoff run signoff/dstt_port.toml -j 8 --record`` (25 minutes). A second build of the
same commit, with the outline frozen in ``flow/dstt_port/config.mk``, gave the same DEF and
the same timing views.

Results
-------

================================= ================ ================
Figure                            port_signoff_2   port_signoff_3
================================= ================ ================
Setup slack, func, SS             +40.2 ps         +36.6 ps
Hold slack, all modes and corners +11.8 ps         +12.5 ps (func and shift, FF)
Static IR drop, VDD (estimate)    0.334%           0.334%
Power at TT (estimate)                             108.4 mW
Utilization                       62.8%            62.6%
Cell area                         9,185 um2        9,166 um2
Signal wire length                469,836 um       459,465 um
Router violations                 0                0
Lines and branches covered        99.0%, 99.2%     99.0%, 99.2%
Mutants caught, all and control   90%, 85%         90%, 85%
================================= ================ ================

The run's verdict::

  PASS  slack        36 of 36 items passed, 244 s
  PASS  ir           2 of 2 items passed, 1253 s
  PASS  mutants      2 of 2 items passed, 1509 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dstt_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every other check passed as well (lock, placement, size, design, grid, structure, lvs,
parasitics, electrical, corners, crossings, equiv, bench, coverage, exceptions, clocks,
constrained, sdc, macros, routing, power, drc, gatesim, rtl). This run wrote the record row
instead of comparing with it, so the record check was not applied. ``make signoff`` runs
without ``--record`` and compares with the committed row.

Not checked
-----------

The drop and the power rest on the SRAMs' typical-only Liberty and the specification's
macro power, and every path through a macro on its typical view with the 10% derate, so
those figures are estimates. DRC ran on 61 of the die's 304 windows. The rtl check proved
all but 269 of 34,350 compare points, which rest on 20,000 random cycles (the correction
tracker's partial products).

Repeat on the GDS that the top reads (port_signoff_4)
-----------------------------------------------------

Each later call of the flow's final stage merged the partition's GDS again, with a new date
inside it, so the GDS no longer matched this report, and the top's levels check needs both
to agree. ``make final-port`` now finishes a level only after a newer route. The partition
was then signed off again, without ``--record``, on the GDS that the top reads
(``signoff run signoff/dstt_port.toml -j 8``, 24 minutes). Every figure equalled this run's,
and the record check compared them with the committed row::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dstt_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
