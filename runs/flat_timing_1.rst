Flat timing across both levels
==============================

This run timed ``dstt_top`` as one netlist with the routed partition in all six places
(``u_port0`` to ``u_port5``), on the extracted wires of both levels. It compares the one
partition constraint set with what each of the six contexts needs, and from that proposes
the rebudget. You can repeat it with ``make flat-timing``. The scripts are
``scripts/flat_timing.tcl``, ``scripts/flat_summary.tcl`` and ``scripts/flat.mk``, at
commit 4294095. That commit differs from the scripts that ran only in one condition that
keeps the unconnected outputs from printing a warning each. Every path through a memory
rests on its typical view with the 10% derate, so those figures are estimates.

Inputs
------

OpenSTA 3.1.0 (``sta``, two threads a session) read the kit's LVT, RVT and SLVT views and
the three memory views of the corner, then both final netlists, and linked 443,164 cells:

=================================== =========================================================
Input                                File
=================================== =========================================================
Top netlist                          ``build/pnr/top/final/dstt_top.v`` (routed top, 12:08)
Partition netlist                    ``build/pnr/port/final/dstt_port.v`` (routed partition)
Top wires                            ``build/pnr/top/results/asap7/dstt_top/base/6_final.spef``
Partition wires, once a copy         ``build/pnr/port/results/asap7/dstt_port/base/6_final.spef``
Constraints                          ``constraints/dstt_top.sdc`` in ``func`` and ``shift``
=================================== =========================================================

These are the routed levels of ``runs/port_route_1.rst`` and ``runs/top_route_1.rst``
(die 1,228.61 um wide, ``u_port0`` at x = 54.43 um). The top's later layout change, with its
rows cut at the channels and the west block 58.75 um wide, was not routed in this checkout
and is not covered. The partition's SPEF is read with ``-path u_portN`` for each copy. The flow's SPEF of both
levels was there, so no extraction was needed. Clocks are propagated through both trees,
and the SDC's budgets count from the mean clock arrival as in sign-off.

The sequential views are read from a copy without the condition on the clock gate's clock
arc, because OpenSTA otherwise passes no clock through a gate whose test enable is held at
1, and shift mode would leave every gated register untimed.

Every net with a load is annotated. The annotation report lists 502 drivers without wires
(68 in each partition and 94 at the top), and each of them drives nothing. They are the
carry outputs that synthesis left open on full and half adders, and the unused read data
bits of the memories::

  flat:   81 s  parasitics: 502 drivers without wires (502 drive nothing), 0 partly annotated

The run stops when a net that has a load lacks wires (more than
``FLAT_UNANNOTATED_LIMIT``, 5 by default), when a file is missing, a SPEF does not read,
the design does not link, or a report cannot be parsed. With a partition SPEF that does not
exist it stops before reading anything::

  $ make flat-timing FLAT=build/flat/bad FLAT_PORT_SPEF=build/pnr/port/results/asap7/dstt_port/base/6_final_missing.spef
  flat: FAIL cannot read build/pnr/port/results/asap7/dstt_port/base/6_final_missing.spef
  make: *** [scripts/flat.mk:26: flat-timing] Error 2

Each corner and mode takes a session of about 17 minutes on a loaded machine, with 7 GB.
Reading the SDC takes 5 minutes of it, because its budgets measure the clock at all
75,970 registers, and each partition's queries take about 70 s.

Results
-------

=========== ============ ========== ========== ===============================================
Run          Setup (ps)   TNS (ps)   Hold (ps)  Worst path
=========== ============ ========== ========== ===============================================
SS, func     -4.8         -22.8      +20.7      ``mac4_tready`` to the skid buffer's clock gate
                                                enable in ``u_port4`` (setup)
SS, shift    +7427.6      0          +20.7      ``apb_psel`` to ``apb_prdata[29]`` (setup)
FF, func     +174.1       0          +8.0       ``u_band_east`` scan hop, ``data_out[11]`` to
                                                ``data_out[130]/SI`` (hold)
FF, shift    +7808.0      0          +8.0       the same scan hop (hold)
=========== ============ ========== ========== ===============================================

The setup misses at SS in mode ``func`` are the MAC ready inputs of five partitions
(``u_port1`` -2.4, ``u_port3`` -3.5, ``u_port4`` -4.8, ``u_port5`` -2.9 ps) and the 5G time
inputs into ``time_now`` (-4.4 ps on bit 63). The top alone had read +4.3 ps worst at SS.

Worst slack of each context at SS (setup) and FF (hold), mode ``func``. Paths in start at
top registers or top inputs and end in the partition, paths out start in the partition, and
paths inside start and end there:

========= ============ =========== ============= =========== ============= ============
Context   In, setup    In, hold    Out, setup    Out, hold   Inside, setup Inside, hold
========= ============ =========== ============= =========== ============= ============
u_port0   +3.8         +19.6       +64.0         +54.7       +24.5         +11.8
u_port1   -2.4         +12.9       +91.8         +72.8       +24.5         +11.8
u_port2   +4.8         +10.9       +110.3        +82.9       +24.5         +11.8
u_port3   -3.5         +21.5       +105.2        +53.7       +24.5         +11.8
u_port4   -4.8         +13.1       +158.3        +82.2       +24.5         +11.8
u_port5   -2.9         +9.7        +225.1        +85.4       +24.5         +11.8
========= ============ =========== ============= =========== ============= ============

Every worst path in is ``macN_tready``, in setup to the clock gate enable of the skid
buffer and in hold to ``u_egress.first_sent_q``. Paths from the band's feed registers
across the north pins have at least +221 ps of setup and +55 ps of hold. The worst setup
paths out of ``u_port0`` to ``u_port4`` are the scan links into the next partition. The
worst hold paths out run from the register read data to the band's return registers, or
from the skid buffer to the MAC pins. Inside a partition the flat figures are within
0.3 ps of the partition alone (+24.2 ps setup at SS, +11.8 ps hold at FF), in every
context. Shift mode has the same hold figures and over 7.4 ns of setup.

The MAC ready path
------------------

At SS the path into ``u_port4`` runs through two buffers of the top's port and two of
the partition's own repair before three gates reach the clock gate, whose clock arrives
135 ps ahead of the partition's mean::

   782.2  782.2   clock network delay (propagated)
   365.0 1147.2 v input external delay
    26.8 1175.7 v hold36962/Y (BUFx2_ASAP7_75t_R)
    35.0 1210.7 v input198/Y (HB1xp67_ASAP7_75t_R)
    32.6 1243.3 v u_port4/hold17203/Y (BUFx2_ASAP7_75t_R)
    65.5 1308.8 v u_port4/input485/Y (HB1xp67_ASAP7_75t_R)
   ...
   596.5 1505.5   clock network delay (propagated)
   -66.5 1412.0   library setup time
          -4.8   slack (VIOLATED)

The input reaches the partition 479 ps after the partition's mean clock, against 400 ps
in the partition's constraints. That is the MAC's 365 ps, 51 ps between the reference
register's late clock and the partition's mean (the 5% derate on a tree of 730 ps), and
64 ps of port buffers and wire. At FF the same input arrives up to 14 ps before the partition's
clock, where the partition assumes 0. Both levels padded this path for hold, each against
its own assumption, so at SS the setup has nothing left.

Budgets in the six contexts
---------------------------

Each pin group's share is counted from the partition's mean clock arrival in that
context. At an input it is the latest arrival at the first cell inside (setup, late) and the
earliest (hold, early). At an output it is the output delay that would give the partition
alone the flat slack. The room is the limit that the partition side, as built, sets on
the same figure. The SS figures set the late budgets. Early figures are the earliest of SS
and FF:

======== ============== ============= ============== ============= ============== ============
Context   North in,      North in,     North out,     South in,     South in,      South out,
          late (273)     early (0)     late (273)     late (400)    early (0)      late (400)
======== ============== ============= ============== ============= ============== ============
u_port0   385            25            190            472           -8             536
u_port1   465            15            378            478           -12            405
u_port2   320            9             398            475           -13            406
u_port3   412            12            188            480           -7             494
u_port4   313            6             357            479           -12            404
u_port5   347            6             327            479           -14            407
Room      609            -29           579            475           -23            612
======== ============== ============= ============== ============= ============== ============

North inputs are ``ing_*``, ``t5g_time*``, ``cfg_valid``, ``cfg_write``, ``cfg_addr*``,
``cfg_wdata*`` and ``rst_n``, with ``ing_*`` the latest in every context but ``u_port0``
(``t5g_time``). North outputs are ``cfg_rvalid`` and ``cfg_rdata*``, south input
``m_axis_tready`` and south outputs the other ``m_axis_*``. The room row gives the limit
over the six contexts, the least for late figures and the greatest for early ones.

The shares do not grow from west to east. The nearest partition needs the most on the
south outputs (536 ps at ``u_port0``) and on ``t5g_time``, and the second one on the
north inputs (465 ps at ``u_port1``), while the farthest, ``u_port5``, needs no more than
the middle ones. The first budget of 273 ps was short on the north inputs in every context
(up to 465 ps) and on the north outputs in four of them (up to 398 ps). The 400 ps of the
south pins was short on both directions in every context.

The scan pins join neighbouring partitions directly. In mode ``func`` their shares reach
643 ps (``scan_in``) and 591 ps (``scan_out``), against a room of 648 and 612 ps. In mode
``shift`` the last partition's ``scan_out`` needs 1,988 ps at SS to reach the top's west
pins.

Rebudget
--------

One set serves all six contexts if each late budget lies between the largest share and the
least room, and each early budget between the largest early room and the least early share.
The proposal keeps about a third of each window for later changes of the top:

================================ =============== ================ =============================
Pins                              Before (-max,   After (-max,     Window over the six contexts
                                  -min, ps)       -min, ps)
================================ =============== ================ =============================
North inputs and outputs          273, 0          500, 0           465 to 579 (late), -29 to 6
                                                                   (early)
``m_axis_tready``                 400, 0          490, -18         480 to 475 (late, empty),
                                                                   -23 to -14 (early)
``m_axis_*`` outputs              400, 0          560, 0           537 to 612 (late)
``scan_in``, ``scan_out``, func   273, 0          no setup, 0      643 to 648 and 591 to 612
``scan_in``, ``scan_out``, shift  273, 0          3000, 0          1988 to 9703
================================ =============== ================ =============================

One north figure of 500 ps covers both directions: it is 35 ps over the latest north input
(``ing_*`` at ``u_port1``) and 102 ps over the latest north output, and leaves the partition
109 ps and 79 ps inside its room. The south outputs get 560 ps, 23 ps over ``u_port0`` and
52 ps inside the room.

The window of ``m_axis_tready`` is empty by 5 ps at SS, so no figure closes it. The proposal
of 490 ps covers the latest context with 10 ps to spare, and the partition must then find
15 ps on the path from the pin to the skid buffer's clock gate. The early figure of -18 ps
lies between the earliest arrival (-14 ps, ``u_port5`` at FF) and the earliest that the
partition tolerates as built (-23 ps, ``u_port2``).

The scan pins carry data only in shift mode. Their windows in mode ``func`` are 5 and 21 ps
wide, so the proposal drops the partition's setup checks on them outside shift mode, as the
top already does for its own scan outputs, and keeps the hold checks. In shift mode, 30% of
the 10 ns period (3,000 ps) covers the last partition's scan output. The flat run keeps
checking these paths in both modes.

The rebudget is not applied here. The constraint owner applies it once, after review.

Not checked
-----------

The top's input and output budgets count from a register picked near the mean of all
75,970 registers, which lies 4.6 ps later than the mean of the top's own 11,398 registers
that the top's sign-off uses. The top-port paths (the MAC ports and ``t5g_time``) therefore
read up to about 5 ps worse here in setup and better in hold. Corrected by that offset,
the worst MAC ready path would stand near 0 ps and ``t5g_time[63]`` near +0.2 ps. The run did not
repeat the top-port paths with the top's own reference.

The TT corner was not run, and neither was sign-off. The shares are measured at the first
cell inside a partition and at its last driver, so the partition's own short wire between
pin and cell counts to the top. No partition was rebuilt against the proposed budgets, so
whether the partition can take 490 ps on ``m_axis_tready`` is open.
