Top placement with the channel rows cut
=======================================

``MACRO_ROWS_HALO_X`` of the top went from 1.08 to 4.32 um, half of the 8.64 um channel, so
that the rows across every channel are cut and no repair or clock buffer can land in a plain
channel. A clean placement with that change (``make place-top PNR_THREADS=4`` on the placed
partition's views) failed the flow check at SS in the flow's mode::

  flow: FAIL  worst setup slack -123.6 ps at the slow corner, wires estimated from placement
  u_ingress.u_release_adder.release_key[8]$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)  857.33  980.94 -123.61 (VIOLATED)

Cause
-----

The failing paths all end in the ingress key adder, from ``now_held`` to ``release_key``,
and run through chains of up to six BUFx12f repeaters. The adder's cells stood in the south
strip under ``u_port1`` to ``u_port3``, at x = 50 to 725 um, with 792 cells of the west block
(50 of them in ``u_ingress``) beside the 450 MAC port buffers. The picture of the placement
showed the west block full and its logic strung along the strip's openings.

The floorplan sizes the west block for its cells at 60%, but the halo also cuts 4.32 um of
rows along the west side of ``u_port0``, which left the block at about 64%, above the
placement density of 0.62. Global placement then moved the overflow into the only rows that
no soft blockage covers, the MAC port windows of the south strip under each partition. With
the old halo of 1.08 um the block was at about 60.5% and fitted.

Fix
---

``flow/dstt_top/floorplan.tcl`` now adds ``MACRO_ROWS_HALO_X`` to the west block's width
before rounding it to the 1.728 um step. The west block grows from 53.57 to 58.75 um and the
die from 1,228.61 to 1,233.79 um. The channels stay plain, the band and its fences keep their
places relative to the partitions, and no constraint changed.

================================== ============== ============== ==============
Figure, flow's mode, SS            Halo 1.08 um   Halo 4.32 um   Halo 4.32 um,
                                                                 wider block
================================== ============== ============== ==============
Setup WNS (flow check)             +37.1 ps       -123.6 ps      +22.7 ps
Setup TNS                          0              -1,446 ps      0
WNS after the placement repair     +36.8 ps       -266.2 ps      +17.9 ps
West block cells in the strip      0              792            1
Cells of the top                   41,885         43,167         42,328
West block width (um)              53.57          53.57          58.75
Die width (um)                     1,228.61       1,228.61       1,233.79
================================== ============== ============== ==============

The three placements were made on the placed partition's views. On the routed partition's
views, as ``make final`` builds it, the same change took the strip from 1,125 west block
cells to none, and the placement repair ended at +44.7 ps instead of +50.1 ps, with
``check-floorplan-top`` passing every rule.

Routed top
----------

The top was then built through detailed routing and GDS on the routed partition with
``make final-top PNR_THREADS=8``. The repair on routed wires closed to its 3 ps margin
(+3.5 ps), but the flow check, which reads the SPEF extracted after fill, found -2.5 ps on
the inputs from the north pins into the west block::

  time_now[30]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1525.64 1528.16   -2.52 (VIOLATED)

The repair's quick extraction leaves the fill out, which cost about 6 ps there. The top's
routed setup margin is now 10 ps, as the partition's hold margin is.

================================== ==================== ====================
Routed top, mode func              Setup margin 3 ps    Setup margin 10 ps
================================== ==================== ====================
Setup after the routed repair      +3.5 ps              +10.3 ps
Setup SS (flow check)              -2.5 ps              +4.3 ps
Hold SS (flow check)               +22.6 ps             +22.6 ps
Hold FF (flow check)               +9.7 ps              +9.7 ps
Router violations                  0                    0
================================== ==================== ====================

Not checked
-----------

``check-flow-top`` at the placed
stage on the routed partition's views reports several ns of setup slack at the partition
pins, because with ideal clocks the views' clock tree arcs see the unbuffered clock net's
slew. The check is meant for the routed top, where it reads the built tree.
