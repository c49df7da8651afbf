# Top level pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# List the ports that match some patterns, bits in index order
proc ports_matching {block patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Spread pins evenly along an edge between two positions, on the layer's tracks
proc place_along {names layer from to edge_position horizontal_edge} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    if {$horizontal_edge} {
      set location [list [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}] $edge_position]
    } else {
      set location [list $edge_position [expr {round(($along - 0.012) / 0.048) * 0.048 + 0.012}]]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Find the west block from the first partition's place
set first_partition ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ($first_partition eq "" || [$inst getName] < [$first_partition getName])} {
    set first_partition $inst
  }
}
set west_ux [expr {double([[$first_partition getBBox] xMin]) / $dbu}]

# Place the modem stream and the 5G time bus on the north edge over the west block
set north [ports_matching $block {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tkeep* \
  s_axis_tdata* t5g_time*}]
place_along $north M5 [expr {$core_lx + 2.0}] [expr {$west_ux - 2.0}] $die_uy 1

# Place clock, resets and scan on the west edge level with the band, where the
# clock trunk starts, and the APB below them
set band_ly [expr {$core_uy - $::env(TOP_BAND)}]
set control [ports_matching $block {scan_in* scan_en test_mode rst_n clk presetn pclk scan_out*}]
place_along $control M4 $band_ly [expr {$core_uy - 1.0}] 0.0 0
set apb [ports_matching $block {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* \
  apb_prdata* apb_pready apb_pslverr}]
place_along $apb M4 [expr {$core_ly + 10.0}] [expr {$band_ly - 10.0}] 0.0 0

# Place each MAC port on the south edge under its partition, in the order of
# the partition's own egress pins, so each bit runs straight down
set mac {}
for {set port 0} {$port < 6} {incr port} {
  set partition [$block findInst "u_port$port"]
  set names {}
  set positions {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^mac${port}_(.*)$" [$bterm getName] -> field]} {
      continue
    }
    set pin [$partition findITerm "m_axis_$field"]
    if {$pin eq "NULL"} {
      error "pins: u_port$port has no pin m_axis_$field for [$bterm getName]"
    }
    set box [$pin getBBox]
    lappend names [$bterm getName]
    lappend positions [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  foreach name $names x $positions {
    set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer M5 -location [list $x 0.0] -force_to_die_boundary
  }
  lappend mac {*}$names
}

# Check that every port has a place
set placed [concat $north $control $apb $mac]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
    error "pins: port [$bterm getName] has no place in the pin plan"
  }
}
puts "pins: [llength $placed] ports placed, [llength $north] north, [llength $control]\
 control and [llength $apb] APB west, [llength $mac] MAC south"
