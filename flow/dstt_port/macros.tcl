# Port partition macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# Find the macros of one kind, in the order of their hierarchical names
proc find_macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Place one macro with its lower left corner on the site and row grid
proc place_at {inst x y orientation} {
  set block [$inst getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core_ly [expr {double([[$block getCoreArea] yMin]) / $dbu}]
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round(($y - $core_ly) / 0.27) * 0.27 + $core_ly}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-44s %-17s %8.3f %8.3f %s" [$inst getName] \
    [[$inst getMaster] getName] [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# Give a macro's size rounded up to whole sites and rows
proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {ceil(double([$master getWidth]) / $dbu / 0.054) * 0.054}] \
    [expr {ceil(double([$master getHeight]) / $dbu / 0.27) * 0.27}]]
}

set payload [find_macros_of $block fakeram_256x128]
set descriptor [find_macros_of $block fakeram_256x64]
set heap_levels [find_macros_of $block fakeregfile_64x64]
puts "macros: [llength $payload] payload, [llength $descriptor] descriptor,\
 [llength $heap_levels] heap level macros"
if {[llength $payload] != 4 || [llength $descriptor] != 2 || [llength $heap_levels] % 3 != 0} {
  error "macros: expected 4 payload banks, 2 descriptor banks and 3 register files a heap"
}

# Pair the payload banks at the west and east edges
# Each pair faces one channel that carries the write line, the read
# muxes and the hold buffers of both banks. At 17.28 um its rows keep 15 um
# between the halos, enough for taps, and room for five buffers on each of
# the 276 inputs.
set channel 17.28
lassign [macro_size [lindex $payload 0]] bank_width bank_height
place_at [lindex $payload 0] $core_lx $core_ly MY
place_at [lindex $payload 1] [expr {$core_lx + $bank_width + $channel}] $core_ly R0
place_at [lindex $payload 2] [expr {$core_ux - 2 * $bank_width - $channel}] $core_ly MY
place_at [lindex $payload 3] [expr {$core_ux - $bank_width}] $core_ly R0

# Put the descriptor banks in the north corners, pins toward the ingress writer
lassign [macro_size [lindex $descriptor 0]] descriptor_width descriptor_height
place_at [lindex $descriptor 0] $core_lx [expr {$core_uy - $descriptor_height}] MY
place_at [lindex $descriptor 1] [expr {$core_ux - $descriptor_width}] \
  [expr {$core_uy - $descriptor_height}] R0

# Stack each heap's levels 5 to 7 in a column, level 5 at the bottom
# The columns stand between the inner payload banks, half way up, so the
# release logic and the egress below them reach the roots. Two heaps share a
# spine back to back, and each column faces a logic strip of its own. The
# spine keeps four sites between the two columns, because abutted register
# files leave their obstructions closer than the metal spacing rule.
set heaps [expr {[llength $heap_levels] / 3}]
lassign [macro_size [lindex $heap_levels 0]] level_width level_height
set spine_gap 0.216
set span_lx [expr {$core_lx + 2 * $bank_width + $channel}]
set span_ux [expr {$core_ux - 2 * $bank_width - $channel}]
set column_y [expr {$core_ly + ($core_uy - $core_ly - 3 * $level_height) / 2}]
switch $heaps {
  1 {
    set columns [list [list [expr {($span_lx + $span_ux - $level_width) / 2}] R0]]
  }
  2 {
    set spine_x [expr {($span_lx + $span_ux - $spine_gap) / 2 - $level_width}]
    set columns [list [list $spine_x R0] [list [expr {$spine_x + $level_width + $spine_gap}] MY]]
  }
  3 {
    set strip [expr {($span_ux - $span_lx - 3 * $level_width - $spine_gap) / 3}]
    set spine_x [expr {$span_lx + $strip}]
    set columns [list [list $spine_x R0] [list [expr {$spine_x + $level_width + $spine_gap}] MY] \
      [list [expr {$spine_x + 2 * $level_width + $spine_gap + $strip}] MY]]
  }
  default {
    error "macros: no column plan for $heaps heaps"
  }
}
for {set heap 0} {$heap < $heaps} {incr heap} {
  lassign [lindex $columns $heap] column_x orientation
  for {set level 0} {$level < 3} {incr level} {
    set inst [lindex $heap_levels [expr {3 * $heap + $level}]]
    place_at $inst $column_x [expr {$column_y + $level * $level_height}] $orientation
  }
}
