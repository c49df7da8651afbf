# Port partition outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the netlist's area, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set macro_heights {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    set twin [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set macro_heights [$master getName] [expr {double([$master getHeight]) / $dbu}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: netlist cells %.0f um2 (scan flops), macros %.0f um2" $cell_area $macro_area]

# Size the core for 62% with cells, taps and macros counted
# Repair, the clock tree, hold cells and port buffers added 7% to the netlist's
# cells on the routed partition of release 1.1 (8,840 um2 against 8,254), and
# taps took 0.45% of its core at a 25 um tap distance.
set utilization 0.62
set growth 1.07
set tap_share 0.0045
set core_area [expr {($cell_area * $growth + $macro_area) / ($utilization - $tap_share)}]

# Keep the core 1.2 times wider than tall, so the pin edges are the long ones
set aspect 1.2
set width_step 1.728
set height_step 2.16
set core_height [expr {sqrt($core_area / $aspect)}]

# Give the west and east macro columns room for a payload bank, a descriptor
# bank and a row band between them
set column_height 0.0
foreach master {fakeram_256x128 fakeram_256x64} {
  if {[dict exists $macro_heights $master]} {
    set column_height [expr {$column_height + [dict get $macro_heights $master]}]
  }
}
set least_height [expr {$column_height + 2 * $::env(MACRO_ROWS_HALO_Y) + 14.0}]
if {$core_height < $least_height} {
  set core_height $least_height
}
set core_height [expr {ceil($core_height / $height_step) * $height_step}]
set core_width [expr {ceil($core_area / $core_height / $width_step) * $width_step}]

# Set the die with a margin of 16 sites and 4 rows round the core
set margin_x 0.864
set margin_y 1.08
if {![info exists ::env(DIE_AREA)] || $::env(DIE_AREA) eq ""} {
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  unset -nocomplain ::env(CORE_UTILIZATION)
}
lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# Stop where the netlist needs more core than the outline frozen at RTL freeze
if {$core_area > $core_width * $core_height} {
  error [format "floorplan: the netlist needs %.0f um2 of core at 62%%, the frozen outline gives %.0f" \
    $core_area [expr {$core_width * $core_height}]]
}
puts [format "floorplan: die {%s}, core {%s}" $::env(DIE_AREA) $::env(CORE_AREA)]
puts [format "floorplan: core %.2f x %.2f um, %.1f%% expected after placement" \
  $core_width $core_height \
  [expr {100.0 * ($cell_area * $growth + $macro_area) / ($core_width * $core_height) + 100 * $tap_share}]]
