# Layout picture of a region around some cells

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Frame the cells that the patterns name, with a margin, and mark them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set marked {}
foreach inst [$block getInsts] {
  foreach pattern $::env(PICTURE_INSTANCES) {
    if {[string match $pattern [$inst getName]]} {
      lappend marked $inst
      break
    }
  }
}
if {[llength $marked] == 0} {
  error "picture: no cell matches $::env(PICTURE_INSTANCES)"
}
set box [[lindex $marked 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
foreach inst $marked {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {$::env(PICTURE_MARGIN) * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
  [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "picture: [llength $marked] cells marked in [join $area { }] um"

proc draw_region {} {
  global marked area
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  foreach layer $::env(PICTURE_HIDDEN_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible false
  }
  foreach inst $marked {
    gui::highlight_inst [$inst getName] 0
  }
  save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
}
gui::show draw_region false
puts "picture: wrote $::env(PICTURE_FILE)"
