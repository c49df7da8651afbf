Kariba-DSTT release 1.3
=======================

Release 1.3 of Kariba-DSTT repairs five defects that tests at the top's pins found in release
1.2, each on input that the interface allows, and times ``scan_en`` and ``test_mode`` on the
routed top. The RTL changes in both levels, so both are laid out again from synthesis, with
release 1.2's FREE_CELLS_MIN and PORT_STATUS bit 4 now in the sources. The steps of ``make signoff`` on that build, run ``make_signoff_3`` (record in
``runs/make_signoff_3.rst``), gave SIGNOFF PASS at both levels, flat timing passing in all six
contexts and every own check passing, at commit ``f673c2a``. ``make release``, which adds the
sign-off command's release bars and compares the figures with the record just written, was not
run at this release.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Change
     - What you see at the pins and registers
     - Where
   * - Payload bank queue
     - A frame that follows a frame ending on payload bank 0 with a one-word frame now leaves
       with every byte as received. Each bank queues its closed lines in order, two deep on
       bank 0.
     - ``dstt_port_ingress``
   * - Clamp from 64-bit times
     - A frame late by any amount up to about 39 hours is due at once, and every hold bound
       above 10 ms acts as 10 ms (interface, Release key).
     - ``dstt_release_adder``
   * - Trailer modulo 2^64
     - A frame in flight across the wrap of the 5G time is sent. The trailer is bad when
       (I - T) mod 2^64 lies in 1 to 2^63 - 1 (interface, Drops and counters).
     - ``dstt_ingress``
   * - 24-bit release key
     - ``ing_key`` is 24 bits, key(t) = t[41:18]. A step of the 5G time of up to 16.8 ms forward
       or 23.5 ms back keeps every queued frame in key order and judges it due and stale
       against the stepped time (interface, Partition time).
     - ``dstt_pkg``, ``dstt_heap``
   * - Read data on error
     - ``apb_prdata`` is 0 on every error response, also after the core side has answered.
     - ``dstt_apb_bridge``
   * - Test control timing
     - ``make check-test-controls`` reports the arrival of ``scan_en`` and ``test_mode`` at
       every enable pin of the routed top at SS and FF against 10 ns.
     - ``scripts/``
   * - FREE_CELLS_MIN in the sources
     - Word 0x0A and PORT_STATUS bit 4 as released in 1.2, now in the RTL, model and bench.
       The ECO steps of release 1.2 left the build and CI, and run at its commit ``a5bf3c9``.
     - ``dstt_port_registers``

No clock, reset, memory, constraint, budget or outline changes. The partition gains one
ingress pin (``ing_key[23]``).

Verdicts
--------

Both levels passed the sign-off command in ``make_signoff_3`` (``runs/make_signoff_3.rst``),
with ``signoff/pending`` empty and the lock check judged, each run renewing its figures in
``runs/signoff.csv`` (``--record``)::

  SIGNOFF PASS dstt_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS dstt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Result
   * - Equivalence (``make equivalence-final``)
     - both routed netlists proved equal to the RTL, with ``scan_en`` at 0
   * - Own checks (``make checks``)
     - every check passed: Vt mix (11.5% SLVT in the partition, 5.9% in the top), the reset
       check with the design's assertions on, channels (8.64 um), the flow checks of both
       levels, the test controls, the 24 memory clock gates, and the scan shift and capture
       simulation of every chain at both levels
   * - IR drop of both levels (``make check-ir-sum``)
     - 0.711% on VDD and 0.687% on VSS against 3% (estimates)
   * - Flat timing (``make flat-timing``)
     - setup +12.5 ps at SS, hold +1.4 ps at FF, every share within the budgets
   * - Hand-off (``make handoff``, ``make check-handoff``)
     - 35 files with ``MANIFEST.txt`` naming both levels' SIGNOFF PASS, and each level's views timed
       alone in both modes at SS and FF, every run passing

Figures
-------

========================================  ==============  ==============  ==============  ==============
Figure                                    port 1.2        port 1.3        top 1.2         top 1.3
========================================  ==============  ==============  ==============  ==============
setup slack, worst mode and corner (ps)   +41.8           +38.6           +21.6           +10.8
hold slack, worst mode and corner (ps)    +11.8           +12.1           +9.3            +1.1
power at TT on the workload (mW)          37.29           37.68           243.78          245.74
static IR drop, worst rail                0.237%          0.168%          0.546%          0.552%
cell area (um2)                           8,852.2         8,953.6         7,815.4         7,926.4
placed cells                              60,466          59,495          49,454          50,593
line and branch coverage                  99.0 / 99.2%    99.4 / 99.6%    99.8 / 99.6%    100 / 99.8%
mutants caught, all and control           93.3 / 100%     93.3 / 100%     96.7 / 85%      96.7 / 90%
========================================  ==============  ==============  ==============  ==============

Release 1.2's figures are those of ``release_5``. Power, IR drop and every slack through a memory
rest on the SRAMs' typical-only views and are estimates.

Known limits
------------

The README (Closed and open) lists what stays open at this release.

