Floorplan check on a moved pin
==============================

The floorplan check (``scripts/check_floorplan.tcl``) was run on a copy of the placed
partition's DEF in which ``m_axis_tdata[0]`` had been moved from the south edge to the
north edge, at the same x. Everything else in the copy was left as placed.

The check found the pin on the wrong edge and exited with 1, while every other rule
passed as on the unchanged DEF::

  check: FAIL  397 pins on their planned edges {m_axis_tdata[0] on north}
  check: 1 checks failed

============================== ================= ==================
Input                          Pin side rule     Exit code
============================== ================= ==================
Placed DEF as written          pass              0
Copy with the pin moved        FAIL              1
============================== ================= ==================

The utilization, halo, macro gap, orientation, channel and scan rules were not seen to
fail on a bad input here.
