Reset check with assertions, and the test controls on the routed top
=====================================================================

Two of the project's checks changed. ``check-reset-x`` ran its RTL simulation with the
design's assertions switched off, for a reason that no longer held, and nothing timed the
routed nets of ``scan_en`` and ``test_mode`` on the top.

Reset check
-----------

The RTL run of ``check-reset-x`` starts both levels from unknown state. It had the
assertions off because the heap's were said to fire while the partition's reset was still
unknown. Every assertion of the RTL now carries ``disable iff (rst_n !== 1'b1)``, and the same
run with the assertions on printed its PASS line with none firing. The check now runs with
them on (``c67af09``), and fails on the simulator's exit status or on any failed assertion in
its log, since the testbench prints its own verdict whatever the assertions report::

  simulate: 0 failed assertions, exit status 0
  reset-x: PASS  no control output unknown after reset

On a copy of the sources with an assertion that always fails in ``dstt_flop_fifo``, it failed
with 1,200 failed assertions and exit status 1, and failed again on the count in the log alone
with the exit status held at 0, while the testbench still printed PASS.

Test controls on the routed top
-------------------------------

The top's flow times the functional mode from the clock tree on, which holds both controls at
0, so neither the flow, flat timing, sign-off nor the hand-off SDC timed their routed nets from
the west edge, about 1.2 mm to ``u_port5``. ``make check-test-controls`` (``a9f99f2``, in
``make checks``) reads the routed top with its SPEF and the partition views, applies the
constraints' mode ``flow``, which bounds both controls to 10 ns, and reports each control's
arrival at every scan-enable pin (the top's scan flops and each partition's ``scan_en``) and
every clock-gate test-enable pin (the top's clock gates and each partition's ``test_mode``),
SS and FF each in a session of its own. On release 1.1's routed top:

=======  ==============  =============  ================================================  =======
Corner   Control         Worst arrival  Worst pin                                         Pins
=======  ==============  =============  ================================================  =======
SS       ``scan_en``     2.416 ns       ``u_distribute.u_band_feed5`` return data flop    11,490
SS       ``test_mode``   1.653 ns       ``u_port5/test_mode``                             147
FF       ``scan_en``     1.281 ns       ``u_distribute.u_band_feed5`` return data flop    11,490
FF       ``test_mode``   0.858 ns       ``u_port5/test_mode``                             147
=======  ==============  =============  ================================================  =======

It failed on each of these bad inputs: a limit of 0.1 ns (every pin over at both corners), a
DEF with one scan flop's enable and ``u_port3/test_mode`` disconnected (two pins unreached), a
SPEF without one net of the ``test_mode`` tree (a driver without wires), a missing SPEF, a
missing fast partition view, slow Liberty given as fast, and no routed DEF. It takes about
three minutes. The partitions' own distribution of both controls is timed by the partition's
flow and sign-off, not here.
