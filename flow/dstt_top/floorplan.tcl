# Top level outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions and the area of the top's own cells, flops as scan flops
set partitions {}
set cell_area 0.0
set band_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend partitions $inst
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match "u_distribute.u_band_*" [$inst getName]]} {
    set band_area [expr {$band_area + $area}]
  }
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
puts [format "floorplan: %d partitions of %.2f x %.2f um" [llength $partitions] \
  $partition_width $partition_height]
puts [format "floorplan: own cells %.0f um2, %.0f um2 of them in the band stages" \
  $cell_area $band_area]

# Stack the south strip, the partition row and the band
set core_height [expr {$::env(TOP_SOUTH_STRIP) + $partition_height + $::env(TOP_BAND)}]

# Size the west block for the rest of the top's cells at 60%
# Repair of the long band wires and the port buffers add about 10%. The rows
# within the halo of u_port0 are cut, so the block is wider by the halo, or
# global placement spills its overflow into the south strip under the partitions.
set growth 1.10
set west_utilization 0.60
set width_step 1.728
set west_area [expr {$cell_area * $growth - $band_area}]
set west_rows [expr {$west_area / $west_utilization / $core_height}]
set west_width [expr {ceil(($west_rows + $::env(MACRO_ROWS_HALO_X)) / $width_step) * $width_step}]

# Leave plain channels between the partitions
set channel $::env(TOP_CHANNEL)
set row_width [expr {[llength $partitions] * $partition_width + ([llength $partitions] - 1) * $channel}]
set core_width [expr {$west_width + $row_width}]

# Set the die with a margin of 16 sites and 4 rows round the core
set margin_x 0.864
set margin_y 1.08
if {![info exists ::env(DIE_AREA)] || $::env(DIE_AREA) eq ""} {
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin_x}] \
    [expr {$core_height + 2 * $margin_y}]]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  unset -nocomplain ::env(CORE_UTILIZATION)
}

# Stop where the partitions and the west block need more than the outline frozen at RTL freeze
lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
if {$core_width > $core_ux - $core_lx + 0.001 || $core_height > $core_uy - $core_ly + 0.001} {
  error [format "floorplan: the top needs a core of %.3f x %.3f um, the frozen outline gives %.3f x %.3f" \
    $core_width $core_height [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
}
puts [format "floorplan: west block %.2f um wide, channels %.2f um" $west_width $channel]
puts "floorplan: die {$::env(DIE_AREA)}, core {$::env(CORE_AREA)}"

