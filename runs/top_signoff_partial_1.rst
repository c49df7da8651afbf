First sign-off checks of the top
================================

The top, routed on the partition of ``port_signoff_2`` (``make final``), was run through the
sign-off command's logic, timing, layout, deck and project groups with
``signoff run signoff/dstt_top.toml --only logic,timing,layout,decks,project -j 8``. The bench,
coverage and mutant checks of the top run in CI and passed there. This run left out the
gate-level simulation, so it is no sign-off.

Lines of the report::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  structure    5 of 6 items passed
        fail unread_input: apb_paddr[0], apb_paddr[1]
  FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 80 crossings with no [[crossing]] entry
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 116 pins over; worst u_distribute.u_band_feed1.data_out[74]$_DFF_P_/SE 0.356 ns (at most 0.32)
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 9.3473 % (at most 2.5), 65.4 mV at u_port2
        fail drop/VSS: 8.5116 % (at most 2.5), 59.6 mV at u_port5

Causes and what followed
------------------------

- Structure: the register map is word aligned, so the two low address bits are never
  read. They are now allowed in ``signoff/dstt_top.toml`` with that reason, and a run of
  the structure check alone passed (7 of 7).
- Crossings: the configuration listed none. The resets, the handshake's request and
  acknowledge, the core reset state and the bridge's held words are now listed. A run of the
  crossings check alone then left one fault: the ``pclk`` scan chain ends on the first stage
  of ``u_apb_bridge.u_apb_sync``, which then feeds ``scan_out[5]``. The stitch's name
  pattern does not match the database's escaped brackets (``stage\[0\]\[0\]``). With the
  pattern mended, a rebuilt top missed hold at FF by 10.9 ps in the flow check, so that
  change waits for the next layout and the fault is listed.
- Electrical: ``scan_en`` reaches the band's feed registers without a buffer tree, so 116
  scan enable pins see up to 0.356 ns of slew at SS. Listed.
- IR: the configuration gives no bump sources, so the check feeds the grid elsewhere than
  at the top's M9 bumps. The bumps must be given as ``power.sources``, as points along the
  M9 straps under each pad. Listed.

The run's deck checks had not ended when this record was written. Figures that touch the
SRAMs and the partitions' views are estimates.
