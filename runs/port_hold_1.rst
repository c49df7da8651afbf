Hold padding of the partition
=============================

The routed ``dstt_port`` of commit ``4921538`` carried 8,911 hold cells (``hold*``) in about
64,800 cells. Hold is repaired three times with a 10 ps margin: after the clock tree on
placement estimates, at global routing on global-route estimates, and after detailed routing
on extracted wires. On the routed layout most of these cells are not needed. This run traced
where the padding comes from and changed the two later repairs. You can repeat the builds
with ``make final-port report-route-port report-hold-port PNR_THREADS=3`` and the checks with
``make check-flow-port``. Paths through a memory rest on its typical view, so their figures
are estimates.

Measuring
---------

``make report-hold-port`` follows the worst hold path through the output of every hold cell
of the routed layout to its end, over both corners, in the flow's own mode (the one the
repairs time, with scan paths on), on extracted wires. Each cell is counted at the stage
whose database first holds it. The ends are sorted into scan inputs, register data, other
register pins, memory inputs, clock gate enables and output ports. The ``worst`` and
``median`` columns give the slack of those worst paths, so a cell on a path with much more
than the margin plus its own delay could go. The report stops with an error where a stage's
list of cells is missing, as it did when given a list that did not exist, or where it counts
other than every hold cell.

Cause
-----

No repair takes out a cell that an earlier one put in. Every one of the 5,463 cells of the
clock tree step and the 1,593 of global routing was still in the routed layout, under its
own name.

The router's repair pads ends that already meet the hold margin, unless it is told to pad only
the ends that miss it. At global routing the estimate left 376 ends under 10 ps (204 scan
inputs, 164 register data pins and 6 memory inputs, worst -10.6 ps), and the repair put in
1,593 cells for them. The same repair on the same database, told to pad only ends that miss,
mended all 376 with 311. About 700 of the 1,593 sat on memory branches that met the margin
already: the write data pin ``g_payload[2].u_sram.u_macro/wd_in[49]`` had 18.6 ps before the
repair and 31.2 ps after one more cell. After detailed routing the repair found 6 ends under 10
ps and put in 1,855 cells, for the same reason.

The repair after the clock tree overshoots at memory inputs. It starts from 1,383 memory ends
under 10 ps (worst -51.6 ps) and leaves every memory's write data bus at 18 to 25 ps at least
and about 25 ps in the median, by its own placement estimate, while it leaves scan and register
ends at 10.0 ps. A replay of that repair on the tree's database with its hold cells taken out
gave the same 5,465 cells and the same landing. It did not change with a margin of 0 ps, with
no aim past the margin for ends that miss, with padding of missed ends only, with the macros'
derates at 1.0, or with the platform's delay cells allowed. The cause inside the repair was not
found.

The estimates are not what pads the memories. On the routed layout of ``4921538`` the
placement estimate, the global-route estimate and extraction agree within a few ps in the
worst and median hold slack of every kind of end at FF, 6 ps at most::

  end            placement   global routes   extracted   (worst / median, ps)
  scan input     10.9 / 27.7   12.5 / 28.0   12.2 / 28.2
  register data  15.5 / 52.5   17.4 / 51.9   16.5 / 52.0
  wd_in          21.1 / 39.6   26.9 / 35.6   27.4 / 38.5
  wdata_in       20.5 / 30.3   23.9 / 32.0   23.3 / 32.3

``set_wire_rc -clock -layer M5`` in ``cts_prepare.tcl`` changes no figure of the placement
estimate, since the router prices clock trunks by the layers that they will take. The
global-route estimate puts the clock 11 ps later at FF than extraction (mean register clock
arrival 151.5 ps against 140.2 ps) and the memory clock pins 2 to 5 ps later again. Memory ends
therefore read about 5 ps better after routing than at global routing, which adds to the
padding but does not cause it.

The memory clock pins arrive -3 to +21 ps from the mean register clock at FF (extracted),
latest at ``g_payload[0]`` and ``g_payload[1]``, whose gates hang on the far end of a leaf's
input net (77 ps slew at the gate's clock pin). The memories' hold check is a constant 50 ps
in their typical view, so their inputs need delay in any case. Placing the gates beside the
tree instead of at the macro pins put the long wire on the 25 fF macro clock pin and made
the memory clocks later. In the replay the gates beside their tap net's driver took 6,739
cells, and beside that net's nearest other load 5,736, against 5,465, so the gates stay where
they are.

Fix
---

The repair at global routing now pads only ends that miss the margin, by an option of the
router's repair that ``tools/hooks/grt_repair.tcl`` passes. The routed repair does the same
through ``tools/hooks/route_repair.tcl``, and the partition's routed hold margin rises from 10
to 15 ps, since the reserve that the repair used to keep had been what brought sign-off's hold
figure up to 12.5 ps. A first build
with a routed margin of 13 ps met 13.05 ps by the router's extraction and 11.0 ps at FF in
sign-off (``build/signoff/port_hold_1``), 2 ps lower, at the scan input of
``u_ingress.desc_time[50]``. The margins of placement, the clock tree and global routing, the
uncertainty and the constraints are unchanged, and the top's flow is not touched. After
routing the repair now finds 1,161 ends under 15 ps and mends them with 962 cells.

Results
-------

The partition was built again from the same clock tree database (the tree step ran again and
gave the same 5,454 cells), with ``make final-port report-route-port report-hold-port`` and
``make check-flow-port``. Sign-off ran its slack, clocks and electrical checks into
``build/signoff/port_hold_2``, and all three passed. Hold cells by stage and by the end of
their worst path, from ``make report-hold-port``::

  hold: stage    end              cells    worst   median  over_20  over_30
  hold: cts      memory_input      3633     15.5     25.4     3343      686
  hold: cts      register_data      610     16.4     21.8      458        4
  hold: cts      register_other       5     17.1     28.0        4        1
  hold: cts      scan_input        1215     15.1     21.5      801        9
  hold: grt      memory_input        14     16.8     33.6       12       11
  hold: grt      register_data      115     16.9     21.6       89        0
  hold: grt      scan_input         182     18.0     24.3      175        1
  hold: route    memory_input         2     22.8     26.3        2        0
  hold: route    register_data       25     20.8     25.9       25        1
  hold: route    scan_input         935     20.7     27.7      935       91
  hold: 6736 hold cells in 6_final.odb, 0 on no timed path

The same report on the layout of ``4921538`` gave 3,633, 700 and 33 cells at memory inputs
after the tree, at global routing and after routing, with median slacks of 38.6, 40.9 and
50.3 ps. Their worst path now sits at 25.4 ps in the median, since nothing is stacked on them
later.

================================== ============== ==============
Figure                             ``4921538``    This run
================================== ============== ==============
Hold cells after the clock tree    5,463          5,463
Hold cells at global routing       1,593          311
Hold cells after routing           1,855          962
Hold cells in all                  8,911          6,736
Ending at memory inputs            4,366          3,649
Ending at scan inputs              3,584          2,332
Ending at register data            945            750
Ending at other register pins      16             5
Cells, without fill and taps       64,849         62,674
Cell area, without fill, macros    9,404.1 um2    9,252.1 um2
Setup at SS, routed report         25.32 ps       12.48 ps
Hold at FF, routed report          12.17 ps       15.08 ps
Hold at SS, routed report          28.36 ps       27.99 ps
Setup at SS, flow check            25.3 ps        13.7 ps
Hold at FF, flow check             11.2 ps        11.9 ps
Hold at FF, sign-off               not run        13.1 ps
Setup at SS, sign-off              not run        18.0 ps
================================== ============== ==============

The routed report is ``make report-route-port`` in mode ``func``. No end fed a clock gate
enable or an output port in either build. Sign-off's worst hold end at FF is the scan input of
``u_ingress.desc_info[16]``, and its worst setup end at SS the ready input ``m_axis_tready``
into ``u_egress.u_skid.out_data_q[54]``::

  slack  min  hold   0  0.013133  u_ingress.desc_info[16]$_DFF_P_/SI
  slack  max  setup  0  0.018041  u_egress.u_skid.out_data_q[54]$_SDFFE_PP0P_/D  m_axis_tready

Setup at SS fell by about 12 ps. The worst path is now the ready input into the egress skid
register, which carries two hold cells from the clock tree step in both builds; at global
routing the worst setup slack in mode ``func`` went from 17.6 to 6.3 ps, on the compare path
of heap 0 level 5. It stays above the 5 ps setup margin, and its cause was not traced.

In the flow
-----------

Release 1.1 takes the padding of missed ends only at global routing, at both levels
(``tools/hooks/grt_repair.tcl``), and not the routed margin of 15 ps nor the option after
routing. With the scan chains reordered along the tree (``scan_reorder_1``) the repair after
routing adds few cells, and the reserve that it used to keep is no longer needed to reach
the margin. The trim sketched above is in the flow too (``flow/common/hold_trim.tcl``), run
by the same hook just before that repair: each hold cell whose worst hold path keeps the
margin plus a 5 ps guard (``HOLD_TRIM_GUARD``) without the cell's delay, at both corners, is
taken out. On the partition of release 1.1, with gated memory clocks and the reorder, the
integration build ``port_int_4`` (``make final-port PNR_THREADS=8``) gave::

  [INFO RSZ-0032] Inserted 4314 hold buffers.
  trim: 310 of 3980 hold cells with more than 15 ps taken out
  [INFO RSZ-0032] Inserted 51 hold buffers.
  [INFO RSZ-0032] Inserted 697 hold buffers.

the lines of the clock tree step, the global route step and the repair after routing, for
4,761 hold cells in the routed partition. Most cells over 15 ps sit in chains of three or
four in front of a memory input, where no single cell can go without taking the path under
15 ps, so the trim takes few of them. The release record (``release_2``) gives the routed
figures of the release layouts.

Not checked
-----------

- The overshoot of the repair after the clock tree at memory inputs stays: 3,633 cells
  whose worst path still has 25 ps in the median. A trim that takes out hold cells with
  more slack than the margin, a 5 ps guard and their own delay, at both corners, took 1,145
  of 7,056 cells off the global-route database of ``4921538``. It is not in the flow.
- Scan links were left aside. Their reorder after the tree is a change of its own.
- Only sign-off's slack, clocks and electrical checks were run, not the full sign-off, and
  no equivalence check of the routed netlist.
- The top was not rebuilt, since its settings and hooks are unchanged.
