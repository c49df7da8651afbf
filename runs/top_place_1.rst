First placement of the top
==========================

These runs took the synthesized ``dstt_top`` (33,625 cells, the six partitions as black
boxes) through the floorplan, the scan swap, global placement with timing at SS, the scan
stitch, detailed placement and setup repair, with ``make place-top`` and
``make report-top``. The partitions are the placed partition's abstract: its LEF and its
SS timing view, written in a session of its own from constraints without driving cells.
Slack is read in mode ``func`` with placement parasitics and ideal clocks, and every arc
of a partition rests on that view, so all figures here are estimates.

Outline
-------

The die is 1,238.98 x 196.56 um. From west to east it holds the west block (53.57 um,
sized for the top's own cells at 60% with 10% for repair), then the six partitions in one
row at R0 with channels of 8.64 um, flush with the east edge. Under the row lies a south
strip of 4.32 um for the MAC port buffers, and over it the band of 30.24 um.

Band and west block
-------------------

The first placement fenced only the band registers by name. The placer then spread the
stream table, the ingress and the time translator along the free rows of the band as far
as x = 800 um, and the worst path ran through 40 slew buffers (-1,557 ps in the flow's
constraints). Soft blockages over the band, the channels and the south strip kept that
logic in the west block but shut out the band's own gates, which carry no stage name. The
inverter that synthesis shares between the hub and both side stages landed in the west
fence, so the hub-to-east bus ran 800 um through it and its buffers went down a channel
and along the south strip. Each fence now takes the gates in front of its registers that
feed it alone, and then the gates that its registers alone drive.

The band still overflowed: the global route left 16% of the die over capacity, all of it
horizontal on M2, M4 and M6, because no horizontal layer above the partitions carries
signals. Above u_port1 the band carried three copies of the bus (launch to hub, hub to
west stage, west stage to feed 2). The west stage now stands beside the hub, since its
output spans feeds 0 to 2 wherever it stands, which leaves two copies anywhere. The band
grew from 19.44 to 30.24 um, and the feed stages spread along their partition's pins in
the band's lower third, with the upper two thirds blocked for global placement.

============================================ ============= ============== ==============
Run                                          WNS (ps)      TNS (ps)       Over capacity
============================================ ============= ============== ==============
Band registers fenced by name only           -1,557 (flow) -2,455,010     not read
Soft blockages over band, channels, strip    -2,343        -2,008,027     31.2% of die
Fences take their own gates                  -1,733        -221,087       13.8% of die
West stage beside the hub                    -1,714        -288,172       16.0% of die
Band of 30 um, feeds in its lower third      -801          -18,793        388 edges
Single chains out and back, setup repair     -449          -1,472         not read
New netlists, band blocked in two layers     -607          -14,650        0.0%
Repair of every reachable end                -661          -1,850         238 edges
============================================ ============= ============== ==============

The last row is the kept placement. Its only misses are the four partition chains' scan
outputs, which leave ``u_port5`` at the east end and run 1.2 mm to their pins on the west
edge. The constraints time them in one core period with 273 ps outside, which no
placement meets, although they carry data only in shift mode at 10 ns. Every other end
meets, the worst being the time translator's sum at +2.05 ps::

  scan_out[0] (output)                  609.00 1270.15 -661.15 (VIOLATED)
  u_time_translator.total[91]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  ...  2.05 (MET)
  worst slack min 19.67

The time translator's sum missed by 305 ps until repair worked on every end within
reach. Before, the repair went by the worst end, a scan output out of reach, and stopped
early.

Scan
----

The top's own 11,484 flops became scan flops, in chain 4 (11,398 on clk) and chain 5 (86
on pclk). A clock with one chain now runs east through the lower half of its flops and
back through the upper half, so chain 4's output, which missed by 801 ps when the chain
ended at the east end, meets. The floorplan check passed every rule on the placed DEF.

Not checked
-----------

No tree, hold repair, routing or extraction was run. The partitions' chains 0 to 3 and
their scan outputs are wired in the RTL and were not traced by the check. The grid was
built but its drop was not analyzed.
