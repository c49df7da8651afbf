Repairs of five defects at the pins, and the first layout of both levels on them
================================================================================

Tests at the top's pins found five defects in release 1.2, each on input that the interface
allows, and a claim of the integration notes that no step measured. This record gives each
cause, its repair and the test that now covers it, and the first layout of both levels on the
repaired RTL (integration build, 8 threads). The sign-off run on these layouts is
``make_signoff_3``.

Defects and repairs
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Defect
     - Cause and repair
     - Test, failing before the repair
   * - A payload line lost when a one-word frame follows a frame that ended on bank 0, while
       a release read holds bank 0 (65 to 72-byte frames wrong from byte 64)
     - One held line a bank, overwritten by a second line that closes on the bank one cycle
       later. Each bank now queues its lines in order, two deep on bank 0, which is the only
       bank that can close lines in two cycles running (commit ``88ba374``).
     - ``errors``: 28 pairs of a frame ending on bank 0 and a one-word frame on port 5 while
       it sends, and 8 pairs of 12 and 7-byte frames. Before: 25 of 28 frames whole, byte 64
       wrong, the spacing assertion fired.
   * - Frames more than 16.78 ms late held up to 10 ms
     - The clamp read a 23-bit lead. It now takes the lead over bits 63:18 of the 64-bit
       release time and time, as a signed 46-bit number (``9b1274d``).
     - ``late_stall``: frames 18, 24, 30 and 40 ms late leave within 70 cycles, and a hold of
       16,777,215 ns acts as 10 ms. Before: the 18 to 30 ms frames were held, the hold let
       the frame go after 23 cycles.
   * - Frames in flight across the 2^64 wrap dropped as bad trailers
     - The trailer was judged by an unsigned compare. It is now bad when (I - T) mod 2^64 lies
       in 1 to 2^63 - 1 (``08ab470``).
     - ``time_step``: 24 frames 1 us old around the wrap. Before: 15 of them dropped and
       counted in DROP_TRAILER.
   * - Steps of the 5G time lost and delayed frames and fired the heap's key window assertion
     - The 23-bit key left 0.08 ms of its half range for a step. The key is now 24 bits (time
       bits 41:18), so the design takes a step of up to 16.8 ms forward and 23.5 ms back, and
       the window assertion allows those steps (``9b1274d``). The heap entry now fills half the
       register file word, so the write-mark bits went.
     - ``heap_order``: a 12 ms step over 150 frames, ``time_step``: 8 and 10.5 ms back and
       steps between the clamp and the heap insert, ``heap_unit``: keys held across both steps.
       Before: 49 of 105 due frames still queued, every frame of the backward steps dropped as
       stale, the window assertion fired.
   * - apb_prdata not 0 on an error response after the core had answered
     - The wait-for-idle state kept the read data. The bridge now clears it in every cycle in
       which the core is down (``e311c79``).
     - every run's APB master, and ``apb_reset``: a TIME_STEP read cut by ``rst_n`` 0 to 7
       pclk edges after its setup. Before: 0x00012345 with pslverr at 3 to 5 edges.
   * - ``scan_en`` and ``test_mode`` not timed on the routed top
     - The flow times the functional mode from the clock tree on. ``make check-test-controls``
       now reports both at every enable pin at SS and FF against 10 ns (``a9f99f2``).
     - the check itself, seen to fail on a 0.1 ns limit, a pin cut off and a missing tree net

The bench checks were written from the interface by an author other than the RTL's, on a copy of
the design before the repairs, and each failed there with the messages above. With the repairs
the twelve runs and the heap unit test pass (``make test``). A review of the repairs (design
review D1 to D7) found no fault in the logic and led to the document changes, the interface's
input spacing rule of the partition, and the corrected pass count of ``make test``.

Floorplan
---------

The repairs add 271 flops to a partition (bank 0's second line and the wider heap entries) and
57 to the top. The partition floorplan then stopped::

  Error: floorplan.tcl, 5 floorplan: the netlist needs 29559 um2 of core at 62%, the frozen outline gives 29427

Its estimate took 8% growth over the netlist's cells and 0.6% of the core in taps, figures from
before the hold cells were trimmed in release 1.1. Release 1.1's routed partition has 8,840 um2
of cells on a netlist of 8,254 um2 (7.1%) and 133 um2 of taps (0.45%). With those figures
(``82a9668``) the estimate is 61.8%, and the outline, die and core are unchanged.

First layout
------------

Synthesis gave 52,240 cells with 11,018 flops in a partition (release 1.2: 51,985) and 34,608
cells with 11,541 flops at the top (33,634). Both levels routed with no overflow and no router
violation. Sign-off of the partition on the first layout read setup +38.6 ps at SS and hold
+12.1 ps at FF (release 1.2: +41.8 and +11.8). Flat timing read setup 0.0 ps at SS on the time
bus input ``t5g_time[46]`` into ``time_now[46]`` (release 1.2: +8.0 ps on the same kind of
path). That path's input delay counts from the clock arrival of the register nearest the mean
of all registers, 867.7 ps, while its capture flop is clocked at 754.2 ps, and the five hold
buffers that pad it at FF take 205 ps. The mean register arrivals of ``u_port0`` and
``u_port1`` (833.4 and 826.6 ps at SS) lie 25 to 31 ps above the top's (802.0 ps), and those of
``u_port2`` to ``u_port5`` within 6 ps of it. Release 1.2's figures of the same kind were not
read again on this machine, so how far the reference moved is not measured.
