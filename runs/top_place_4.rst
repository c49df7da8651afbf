Top placement with the scan outputs dropped from setup outside shift
====================================================================

The kept placement of the first runs (``top_place_3``) missed only at the four partition
chains' scan outputs, by up to 661 ps, because chains 0 to 3 end in ``u_port5`` at the east
end and run 1.2 mm to their pins on the west edge. Those outputs carry data only in shift
mode, where the tester strobes them at 100 MHz. The top's constraints now drop their setup
checks in the functional and flow modes, with that reason written above the exception, and
keep their hold checks and their shift-mode timing at 10 ns.

The top was placed again with ``make place-top PNR_THREADS=4`` (1 min 45 s) and read with
``make report-top``, on the same netlists and the placed partition's abstract. Figures are
in mode ``func`` at SS with placement parasitics and ideal clocks, so they are estimates.

======================== ============== ==============
Figure                   top_place_3    top_place_4
======================== ============== ==============
WNS (ps)                 -661           -27.0
TNS (ps)                 -1,850         -42.1
Worst hold slack (ps)    +19.7          +3.5
Global route overflow    238 edges      177 edges, every one with free tracks
======================== ============== ==============

The worst path is now inside the time translator's multiplier, from a partial product
register to a bit of its sum::

  u_time_translator.partial[5][3] -> u_time_translator.total[96]   -27.00 slack (VIOLATED)

It lies within the 45 ps that placement may leave to the clock tree and routing stages,
and is the first path for the next netlist.
