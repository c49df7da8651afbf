Flat timing after the rebudget
==============================

This run timed ``dstt_top`` as one netlist with the routed partition of ``port_signoff_4``
in all six places, on the extracted wires of both levels, after the partition's ready-path
change and the one rebudget of its pins (``port_signoff_3``) and the top's rebuild
(``top_route_3``). You can repeat it with ``make flat-timing`` (45 minutes with two sessions
of two threads side by side). The inputs are those of ``flat_timing_1``, from the new
builds: OpenSTA linked 442,914 cells, and the 519 drivers without wires all drive nothing.

Outside shift mode the top's constraints, like the partition's, now drop setup on the scan
links into the partitions. A trial run on a top built before that change showed those links,
whose setup checks the partition had just dropped, missing by up to 58 ps in mode ``func``.
The summary now ends with a verdict and fails on any negative slack. It failed on the
results of ``flat_timing_1`` and on a run of the top before its rebuild for sign-off, which
met setup (+7.2 ps at SS) but missed hold at FF by 1.4 ps on ``t5g_time[59]`` into
``time_now``::

  flat: FAIL FF_func misses hold by 1.4 ps
  flat: FAIL FF_shift misses hold by 1.4 ps

Results
-------

=========== ============ ========== ========== ===============================================
Run          Setup (ps)   TNS (ps)   Hold (ps)  Worst path
=========== ============ ========== ========== ===============================================
SS, func     +26.8        0          +31.0      inside a partition, a heap memory's pending
                                                entry (setup)
SS, shift    +7554.1      0          +31.0      ``u_port5`` to ``scan_out[1]`` (setup)
FF, func     +176.6       0          +10.9      a scan hop in ``u_band_feed2`` (hold)
FF, shift    +7905.9      0          +10.9      the same scan hop (hold)
=========== ============ ========== ========== ===============================================

::

  flat: PASS every run meets setup and hold

Worst slack of each context, mode ``func``, setup at SS and hold at FF:

=======  =========  ========  ==========  =========  =============  ============
Context  In, setup  In, hold  Out, setup  Out, hold  Inside, setup  Inside, hold
=======  =========  ========  ==========  =========  =============  ============
u_port0  +43.2      +17.0     +249.6      +67.7      +26.8          +12.6
u_port1  +44.6      +20.8     +100.3      +86.3      +26.8          +12.6
u_port2  +57.5      +15.2     +151.1      +118.1     +26.8          +12.6
u_port3  +31.5      +28.1     +165.5      +47.8      +26.8          +12.6
u_port4  +46.8      +21.9     +187.1      +118.4     +26.8          +12.6
u_port5  +30.4      +25.8     +196.0      +105.9     +26.8          +12.6
=======  =========  ========  ==========  =========  =============  ============

The MAC ready inputs, which missed by 4.8 ps in ``flat_timing_1``, now end on register data
pins and meet setup by at least 30 ps. Inside a partition the flat figures equal the
partition's own sign-off (+36.6 ps setup at SS in its own run, +26.8 ps here at the worst
heap path, and +12.5 and +12.6 ps hold at FF).

Budgets in the six contexts
---------------------------

The share of the top side at each pin group, counted from each partition's mean clock
arrival as in ``flat_timing_1`` (late at SS, early the least of SS and FF), against the
partition's new budgets:

=========== ========== ================ ========================== =====================
Pins         Budget     Largest share    Context                    Earliest share
=========== ========== ================ ========================== =====================
ing_*        500        445.9            u_port1                    3.7 (u_port0, FF)
t5g_time*    500        432.5            u_port2                    19.3 (u_port0, FF)
cfg in       500        350.2            u_port2                    13.9 (u_port4, FF)
cfg out      500        511.3            u_port1                    11.9 (u_port3, FF)
rst_n        500        315.9            u_port3                    27.0 (u_port0, FF)
tready       490, -18   488.1            u_port3                    -20.1 (u_port2, SS)
m_axis out   560        551.6            u_port2                    69.0 (u_port0, FF)
scan, shift  3000       2206.8           u_port5 (``scan_out``)     48.1 (u_port0, FF)
=========== ========== ================ ========================== =====================

Two shares lie outside their budgets, and flat timing still meets on both, because the
partition as built leaves more room than its constraints give:

- The register read data out of ``u_port1`` needs 511.3 ps of the top, 11.3 ps over the
  500 ps budget. The paths out of ``u_port1`` meet setup by +100.3 ps.
- ``m_axis_tready`` reaches ``u_port2`` up to 20.1 ps before its mean clock at SS, 2.1 ps
  earlier than the -18 ps budget. The paths into ``u_port2`` meet hold by +64.4 ps at SS and
  +15.2 ps at FF.

Neither calls for another rebudget, since any change of the top that moves these shares is
seen in this run first. Every other share lies inside its budget in all six contexts.

Not checked
-----------

The TT corner was not run. Every path through a memory rests on its typical view with the
10% derate, so those figures are estimates. The top's input and output budgets count from a
register near the mean of all registers, partitions included, where the top's sign-off
counts from its own registers. The shares are measured at the first cell inside a
partition and at its last driver.
