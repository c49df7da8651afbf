# Port partition pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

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

# Spread pins evenly between two x positions on a horizontal edge, on M5 tracks
proc place_along {names x_from x_to y} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($x_to - $x_from) / $count}]
  set index 0
  foreach name $names {
    set x [expr {$x_from + ($index + 0.5) * $step}]
    set x [expr {round(($x - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Keep the pins off the macro corners, over the logic
set macro_keep_out 18.0
set north_lx $macro_keep_out
set north_ux [expr {$die_ux - $macro_keep_out}]
set centre [expr {$die_ux / 2}]

# Place the ingress bus west of the clock
set ingress [ports_matching $block {ing_valid ing_last ing_drop ing_data* ing_keep* \
  ing_time* ing_key* ing_stream* ing_class* ing_ptp ing_domain* ing_tagged}]
set test_west [ports_matching $block {rst_n scan_en test_mode scan_in*}]
set test_east [ports_matching $block {scan_out*}]
set centre_half_width 3.0
place_along $ingress $north_lx [expr {$centre - $centre_half_width}] $die_uy

# Place the clock at the centre, with reset and test pins beside it
place_along $test_west [expr {$centre - $centre_half_width}] [expr {$centre - 0.3}] $die_uy
place_pin -pin_name clk -layer M5 -location [list $centre $die_uy] -force_to_die_boundary
place_along $test_east [expr {$centre + 0.3}] [expr {$centre + $centre_half_width}] $die_uy

# Place the time and register buses east of the clock
set east [ports_matching $block {t5g_time* cfg_valid cfg_write cfg_addr* cfg_wdata* \
  cfg_rvalid cfg_rdata*}]
place_along $east [expr {$centre + $centre_half_width}] $north_ux $die_uy

# Place the egress stream on the south edge between the inner payload banks
set egress [ports_matching $block {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tkeep* \
  m_axis_tdata*}]
set south_half_width 24.0
place_along $egress [expr {$centre - $south_half_width}] [expr {$centre + $south_half_width}] 0.0

# Check that every port has a place
set placed [concat $ingress $test_west clk $test_east $east $egress]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed $name] < 0} {
    error "pins: port $name has no place in the pin plan"
  }
}
puts "pins: [llength $placed] ports placed, [llength $ingress] ingress,\
 [expr {[llength $east]}] time and register, [llength $egress] egress"
