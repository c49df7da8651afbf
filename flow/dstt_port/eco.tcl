# Functional ECO of the routed partition
#
# The patch (ECO_PATCH, from scripts/eco_cones.py) lists the new registers, the
# logic cells of every changed cone as synthesized from the changed RTL, and the
# register pins that the cones drive. Cells of the old cones that then drive
# nothing are removed. Every start cell stays where it is.

global eco_dbu eco_block eco_corners
set eco_block [ord::get_db_block]

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]
set eco_corners $::env(CORNERS)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(ECO_PATCH)

# Names as the netlist reader stores them, with the brackets of escaped names escaped
proc eco_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_say {text} {
  puts "eco: $text"
  flush stdout
}

proc eco_location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Extract the routed wires and annotate every corner with them
define_process_corner -ext_model_index 0 X
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) eco_timing.spef]
  write_spef $spef
  foreach corner $::eco_corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
}

# Worst setup slack at the slow corner and hold slack at the fast one, in ps
proc eco_worst {args} {
  lassign $::eco_corners slow fast
  set result {}
  foreach {kind corner} [list max $slow min $fast] {
    set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
      lappend result "-"
    } else {
      lappend result [format %.1f [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
    }
  }
  return $result
}

# Late rising clock arrival at a pin in one corner, in ps
proc eco_clock_arrival {pin corner} {
  sta::with_output_to_variable report { report_arrival -scene $corner [get_pins $pin] }
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} {
    error "eco: no rising clock arrival at $pin in $corner"
  }
  return $late
}

# Clock pins of the memories, and their arrivals at both corners
proc eco_macro_clocks {} {
  set arrivals [dict create]
  foreach inst [$::eco_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      foreach corner $::eco_corners {
        dict set arrivals $pin $corner [eco_clock_arrival $pin $corner]
      }
    }
  }
  return $arrivals
}

# Time the start
eco_extract
lassign [eco_worst] setup_before hold_before
eco_say "start: worst setup $setup_before ps at [lindex $eco_corners 0], hold $hold_before ps at [lindex $eco_corners 1]"
set clocks_before [eco_macro_clocks]
eco_say "start: [dict size $clocks_before] macro clock pins"

# Open the routing session before any edit, with the fillers out
remove_fillers
global_route -start_incremental

# Find the net of a reference of the patch: a new net, an existing pin's net,
# a port's net behind its input buffer, or a tie cell's output
set eco_new_nets [dict create]
set eco_new_cells {}
proc eco_net {reference} {
  global eco_new_nets eco_new_cells
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $eco_new_nets $name]} {
        set net [odb::dbNet_create $::eco_block [eco_name $name]]
        if {$net eq "NULL"} {
          error "eco: net $name exists already"
        }
        dict set eco_new_nets $name $net
      }
      return [dict get $eco_new_nets $name]
    }
    pin {
      set inst [$::eco_block findInst [eco_name $name]]
      if {$inst eq "NULL"} {
        error "eco: no instance $name in the layout"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::eco_block "eco_net_[dict size $eco_new_nets]_$pin"]
        dict set eco_new_nets [$net getName] $net
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$::eco_block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    const {
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set tie [odb::dbInst_create $::eco_block [[ord::get_db] findMaster $master] "eco_tie_[llength $eco_new_cells]"]
      lappend eco_new_cells $tie
      set net [odb::dbNet_create $::eco_block "[$tie getName]_net"]
      dict set eco_new_nets [$net getName] $net
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

# Add the new registers as scan flops of the same drive, with the scan enable of
# their neighbours joined later
set db [ord::get_db]
set eco_flops {}
foreach entry $eco_registers {
  lassign $entry name master
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $master -> drive vt]} {
    error "eco: register $name is a $master, which has no scan twin"
  }
  set flop [odb::dbInst_create $eco_block [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"] [eco_name $name]]
  lappend eco_flops $flop
  lappend eco_new_cells $flop
}
eco_say "[llength $eco_flops] registers added as scan flops"

# Add the cones' logic
foreach entry $eco_cells {
  lassign $entry name master pins
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $eco_block $cell_master [eco_name $name]]
  lappend eco_new_cells $inst
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [eco_net $reference]
  }
}
eco_say "[llength $eco_cells] logic cells added"

# Drive the changed register pins from the new cones
set old_nets {}
foreach entry $eco_ends {
  lassign $entry name pin reference
  set inst [$eco_block findInst [eco_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no register $name in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets [$old getName]
  }
  $iterm connect [eco_net $reference]
}
eco_say "[llength $eco_ends] register pins driven by the new cones"

# Remove the cells of the old cones that drive nothing now
# Registers, memories, clock cells and physical cells stay, whatever they drive.
set removed {}
set eco_touched [dict create]
while {[llength $old_nets] > 0} {
  set net [$eco_block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[eco_loads $net] > 0 || [$net getSigType] ne "SIGNAL"} {
    dict set eco_touched [$net getName] 1
    continue
  }
  set driver [eco_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [[$iterm getNet] getName]
    }
  }
  lappend removed "[$inst getName] [$master getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
eco_say "[llength $removed] cells of the old cones removed"
foreach cell $removed {
  eco_say "  removed $cell"
}

set eco_is_new [dict create]
foreach inst $eco_new_cells {
  dict set eco_is_new [$inst getName] 1
}

# Place each new cell at the mean of the start cells it joins, nets of high
# fanout left out; cells that join only new cells follow in later passes
set fanout_limit 16
set placed [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
  set progress 0
  foreach inst $eco_new_cells {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {![dict exists $eco_is_new [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
          lassign [eco_location $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
    incr progress
  }
  if {$progress == 0} {
    break
  }
}
foreach inst $eco_new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: no place found for [$inst getName]"
  }
}

# Clock the new flops from the leaf of the ungated tree that clocks most of
# their nearest neighbours; no tree cell is added
proc eco_ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [eco_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}
set ungated [dict create]
set scan_flops {}
foreach inst [$eco_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $eco_is_new [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    continue
  }
  if {![dict exists $ungated [$clock getName]]} {
    dict set ungated [$clock getName] [eco_ungated $clock]
  }
  if {[dict get $ungated [$clock getName]]} {
    lappend scan_flops $inst
  }
}
proc eco_nearest {inst candidates} {
  lassign [eco_location $inst] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [eco_location $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
set votes [dict create]
foreach flop $eco_flops {
  set neighbour [eco_nearest $flop $scan_flops]
  dict incr votes [[[$neighbour findITerm CLK] getNet] getName]
}
set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
set leaf [$eco_block findNet $leaf_name]
set leaf_flops {}
foreach iterm [$leaf getITerms] {
  if {[lsearch -exact $scan_flops [$iterm getInst]] >= 0} {
    lappend leaf_flops [$iterm getInst]
  }
}
foreach flop $eco_flops {
  set neighbour [eco_nearest $flop $leaf_flops]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
}
eco_say "[llength $eco_flops] flops clocked by $leaf_name ([dict size $votes] leaves near them: $votes)"

# Stitch the new flops into the chain of the neighbour nearest to their middle,
# ahead of a flop on the same leaf. Each scan flop inverts, so an odd number of
# them gets an inverter on the link back into the chain.
set middle_x 0
set middle_y 0
foreach flop $eco_flops {
  lassign [eco_location $flop] x y
  set middle_x [expr {$middle_x + $x / double([llength $eco_flops])}]
  set middle_y [expr {$middle_y + $y / double([llength $eco_flops])}]
}
set best ""
foreach inst $leaf_flops {
  if {[[$inst findITerm SI] getNet] eq "NULL"} {
    continue
  }
  lassign [eco_location $inst] x y
  set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "eco: no scan flop on [$leaf getName] to stitch ahead of"
}
set chain_in [[$best findITerm SI] getNet]
dict set eco_touched [$chain_in getName] 1
[$best findITerm SI] disconnect
set order {}
set left $eco_flops
set from $best
while {[llength $left] > 0} {
  set next [eco_nearest $from $left]
  lappend order $next
  set left [lsearch -all -inline -exact -not $left $next]
  set from $next
}
set order [lreverse $order]
set link $chain_in
foreach flop $order {
  [$flop findITerm SI] connect $link
  set link [[$flop findITerm QN] getNet]
}
if {[llength $order] % 2} {
  set inverter [odb::dbInst_create $eco_block [$db findMaster INVx1_ASAP7_75t_L] eco_scan_inverter]
  lappend eco_new_cells $inverter
  dict set eco_is_new [$inverter getName] 1
  [$inverter findITerm A] connect $link
  set link [odb::dbNet_create $eco_block eco_scan_link]
  dict set eco_new_nets [$link getName] $link
  [$inverter findITerm Y] connect $link
  lassign [eco_location $best] x y
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
}
[$best findITerm SI] connect $link
eco_say "[llength $order] flops stitched ahead of [$best getName] on [$chain_in getName]\
  [expr {[llength $order] % 2 ? {with an inverter} : {}}]"

# Legalize the new cells alone, every start cell locked
# Cells that a repair adds or sizes are legalized the same way in later rounds.
set eco_start_cells [dict create]
foreach inst [$eco_block getInsts] {
  if {![dict exists $eco_is_new [$inst getName]]} {
    dict set eco_start_cells [$inst getName] [$inst getMaster]
  }
}
proc eco_legalize {} {
  set locked {}
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_start_cells $name] \
      && [dict get $::eco_start_cells $name] eq [$inst getMaster]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $locked]
}
set held [eco_legalize]
eco_say "[llength $eco_new_cells] new cells legalized, $held start cells held"

# Hold a net's wiring as special wires, which the router neither moves nor
# rips up, and give it back afterwards
proc eco_hold {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  return $wire
}
proc eco_release {net wire} {
  odb::dbNet_destroySWires $net
  $net clearSpecial
  $wire attach $net
}

# Snapshot of every cell's master and place, to find what a repair changed
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [$::eco_block getInsts] {
    dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $cells
}
proc eco_changed_nets {before} {
  set nets [dict create]
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
      "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return $nets
}

# Route the changed nets: new wires for every net whose pins changed or
# moved, with every clock net's wiring held
set eco_rerouted [dict create]
proc eco_route {nets label} {
  set names [dict keys $nets]
  foreach name $names {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    dict set ::eco_rerouted $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  eco_say "$label: [llength $names] nets routed again"
  global_route -end_incremental
  set held [dict create]
  foreach net [$::eco_block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getWire] ne "NULL" \
      && ![dict exists $nets [$net getName]]} {
      dict set held [$net getName] [eco_hold $net]
    }
  }
  eco_say "$label: [dict size $held] clock nets held as special nets"
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  dict for {name wire} $held {
    eco_release [$::eco_block findNet $name] $wire
  }
}

set cells_before_route [eco_snapshot]
dict for {name net} $eco_new_nets {
  dict set eco_touched $name 1
}
foreach inst $eco_new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set eco_touched [$net getName] 1
    }
  }
}
eco_route $eco_touched "route"

# Time every end again at both corners, and repair what fails
proc eco_report {label} {
  eco_extract
  lassign [eco_worst] setup hold
  eco_say "$label: worst setup $setup ps at [lindex $::eco_corners 0], hold $hold ps at [lindex $::eco_corners 1]"
  set ends {}
  foreach entry $::eco_ends {
    lappend ends [get_pins "[lindex $entry 0]/[lindex $entry 1]"]
  }
  lassign [eco_worst -to $ends] setup_new hold_new
  eco_say "$label: changed and new ends: worst setup $setup_new ps, hold $hold_new ps"
  return [list $setup $hold]
}
lassign [eco_report "routed"] setup hold
set round 0
while {($setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN)) && $round < 2} {
  incr round
  set before [eco_snapshot]
  global_route -start_incremental
  repair_design
  if {$hold < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  if {$setup < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  eco_legalize
  eco_route [eco_changed_nets $before] "repair round $round"
  lassign [eco_report "repair round $round"] setup hold
}

# Fill, and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Macro clock arrivals against the start
set clocks_after [eco_macro_clocks]
set worst_move 0
set report [open $::env(REPORTS_DIR)/eco_macro_clocks.txt w]
puts $report "# pin [join [lmap c $eco_corners {list ${c}_before ${c}_after}]]"
dict for {pin corners} $clocks_before {
  set line $pin
  foreach corner $eco_corners {
    set before [dict get $corners $corner]
    set after [dict get $clocks_after $pin $corner]
    append line [format " %.2f %.2f" $before $after]
    set worst_move [expr {max($worst_move, abs($after - $before))}]
  }
  puts $report $line
}
close $report
eco_say "macro clock pins: [dict size $clocks_after], largest move [format %.2f $worst_move] ps"

# Count the change
set added 0
set resized 0
set moved 0
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE" || [string match FILLER* $name]} {
    continue
  }
  if {![dict exists $cells_before_route $name] && ![dict exists $eco_is_new $name]} {
    incr added
  }
}
eco_say "cells added [expr {[llength $eco_new_cells] + $added}], removed [llength $removed],\
  nets routed again [dict size $eco_rerouted]"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
eco_say "wrote $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)"
