Partition IR drop
=================

This run strengthened the power grid of ``dstt_port`` over its register-file spine, where
the static IR drop had failed the partition's share of the supply budget on both rails.
You can repeat it with ``make synth-port final-port`` and
``signoff run signoff/dstt_port.toml --only power,ir``. The drop is taken at the workload's
power, with every memory at its Liberty power plus the fixed amount in
``signoff/dstt_port.limits.toml`` (1.2 mW for each register file), so every IR figure
here is an estimate.

Cause
-----

The full sign-off run of the partition failed the ir check::

  FAIL  ir  drop/VDD: 0.54743 % (at most 0.5), 3.83 mV at g_heap[2].u_heap.g_ram[7].u_ram.u_macro (112.612, 107.904)
            drop/VSS: 0.52771 % (at most 0.5), 3.69 mV at g_heap[2].u_heap.g_ram[6].u_ram.u_macro (112.612, 79.824)

Standard cells saw about 0.1 mV. Each of the nine ``fakeregfile_64x64`` draws 7.2 mW
(10.4 mA) through 18 M4 supply bars of 0.096 um, and the analysis feeds a macro at the
middle of its bars. The core M5 straps, at a 2.16 um pitch, left the nearest VDD straps
0.86 and 1.30 um from that point on the worst register file, so most of the current ran
along the bars. To find the share of each level, the analysis was repeated on the same
grid with one layer's resistance set to zero:

============== ================= =====================================
Layer zeroed   Worst VDD drop    Worst point
============== ================= =====================================
none           3.83 mV           register file
M4 (bars)      2.30 mV           memory clock buffer beside a column
V4             2.81 mV           register file
M5             2.99 mV           register file
V5             3.51 mV           register file
============== ================= =====================================

Fix
---

The register files now have a macro grid of their own in ``flow/dstt_port/pdn.tcl``,
with M5 straps of 0.12 um at a 1.08 um pitch, half the core pitch, joined to the bars
and to the M6 straps as before. The offset centres one VDD and VSS pair on each register
file, 0.096 um either side of its centre line, and the straps snap to the M5 tracks. The
payload and descriptor banks keep the core straps.

With that alone the register files fell to 2.34 mV, and a memory clock buffer
(``memory_clock_buffer_2``, 34 uW) became the worst point at 3.38 mV (0.483%). The rows
stop 1.08 um short of each column, up to 2 um past the last core strap, so the buffer at
the row end was fed over the followpins alone. The core grid therefore has added M5
straps half way between its own, over each column and 3.24 um to either side of it. The
buffer then drops 1.01 mV.

Results
-------

The figures before are from the full sign-off run of the committed layout. The other two
columns come from the partition built again from synthesis in a separate checkout, with
``--only power,ir`` and then ``--only routing,slack,electrical,drc,lvs,grid,macros``
(both at once for the last column). Slack moves by a few ps from one build to the next.

=============================== =================== =================== ===================
Figure                          Before              Register files      Both changes
=============================== =================== =================== ===================
Drop on VDD                     0.547 %, 3.83 mV    0.483 %, 3.38 mV    0.334 %, 2.34 mV
Drop on VSS                     0.528 %, 3.69 mV    0.332 %, 2.32 mV    0.332 %, 2.32 mV
Worst point on VDD              register file       memory clock buffer register file
Worst standard cell on VDD      2.3 mV              3.38 mV             1.35 mV
Setup at SS                     +33.5 ps            +27.5 ps            +40.2 ps
Hold at FF                      +11.7 ps            +10.8 ps            +11.8 ps
Router violations               0                   0                   0
Global route, edges over the    21                  25                  48
adjusted capacity
Signal wire length              464,971 um          467,086 um          469,836 um
Power                           108.30 mW           108.18 mW           108.32 mW
=============================== =================== =================== ===================

No global route edge was short of tracks in any of the three. The sign-off report after both
changes gives::

  PASS  ir           2 of 2 items passed, 872 s
        drop/VDD: 0.33443 % (at most 0.5), 2.34 mV at g_heap[2].u_heap.g_ram[5].u_ram.u_macro (112.612, 51.744)
        drop/VSS: 0.33171 % (at most 0.5), 2.32 mV at g_heap[0].u_heap.g_ram[7].u_ram.u_macro (75.73, 107.904)
  figures: wire_length_um=4.6984e+05 power_mw=108.32 period_ns=0.909 setup_slack_ns=0.0402 hold_slack_ns=0.011754

The register files remain the worst points on both rails, now at the V4 and V5 cuts and
the M5 straps rather than the bars. The denser M5 costs routing capacity over the spine,
which shows in the edges over the adjusted capacity, while the router still finishes
clean.

Not checked
-----------

Only the checks named above were run on the new layout, not the full sign-off. The top was
not built again on the new partition views, and ``check-ir-sum``, which adds both levels'
drop, was not run again.
