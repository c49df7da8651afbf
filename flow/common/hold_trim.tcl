# Hold cell trim

# Find the slack of the worst hold path through a hold cell at a corner, and the delay
# that the cell adds to it
proc hold_cell_share {cell corner} {
  set path [find_timing_paths -through [get_pins $cell/Y] -path_delay min -corner $corner]
  if {[llength $path] == 0} {
    return ""
  }
  set in ""
  set out ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq "$cell/A"} {
      set in [get_property $point arrival]
    } elseif {$name eq "$cell/Y"} {
      set out [get_property $point arrival]
    }
  }
  if {$in eq "" || $out eq ""} {
    return ""
  }
  return [list [get_property $path slack] [expr {$out - $in}]]
}

# Take out the hold cells that every corner can spare, those with most slack first
# The repair after the clock tree pads on placement estimates and no later repair
# takes a cell out, so padding that the routes do not need stays and costs setup.
# A cell goes only where the worst hold path through it keeps the margin and the
# guard without the cell's delay, at every corner. Its loads then hang on its driver.
set floor [expr {$::env(HOLD_SLACK_MARGIN) + $::env(HOLD_TRIM_GUARD)}]
set candidates {}
foreach cell [get_cells -quiet hold*] {
  set slack [get_property [get_pins [get_full_name $cell]/Y] slack_min]
  if {$slack ne "" && $slack > $floor} {
    lappend candidates [list $slack [get_full_name $cell]]
  }
}
set removed 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  set cell [lindex $entry 1]
  set spare 1
  foreach corner $::env(CORNERS) {
    set share [hold_cell_share $cell $corner]
    if {$share eq "" || [lindex $share 0] - [lindex $share 1] < $floor} {
      set spare 0
      break
    }
  }
  if {$spare} {
    remove_buffers [get_cells $cell]
    incr removed
  }
}
puts "trim: $removed of [llength $candidates] hold cells with more than $floor ps taken out"
