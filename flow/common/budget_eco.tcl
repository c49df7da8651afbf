# Budget ECO on the routed top
#
# The routed repair mends an early miss at a partition input with whole hold
# cells, and where the same pin has less late room at the slow corner than one
# hold cell costs there, the miss stays. This stage sizes the buffers that the
# top puts on such a pin's path instead: it tries each size from the layout
# settings' list on the buffers of the worst early path, keeps the sizes that
# bring the fast corner's early slack to the target with the most late slack
# left at the slow corner, then legalizes the sized cells, routes their nets
# again, and lays the fillers back. Both are timed on the budget views, with
# the wires extracted from the routed database. The same stage swaps hold
# cells to a faster Vt of the same size on the top's register paths that end
# under the late target at the slow corner, where the fast corner's early
# slack through them allows.
#
# Settings (environment):
#   ECO_INPUT, ECO_OUTPUT   databases in RESULTS_DIR
#   ECO_PARTITION           master of the partitions whose input pins are mended
#   ECO_BUFFERS             sizes that a buffer on such a path may take
#   ECO_EARLY_TARGET        fast corner early slack to reach at a pin, in ps
#   ECO_MAX_CELLS           most buffers sized on one path, nearest the pin first
#   ECO_LATE_TARGET         slow corner late slack to reach at a register end, in ps
#   ECO_BUDGET_LATE_TARGET  slow corner late slack to reach at a partition input, in ps
#   ECO_HOLD_TARGET         fast corner early slack kept through the swapped cells, in ps
#   ECO_LATE_BUFFERS        masters that a cell on such a path may take
#   ECO_HOLD_ENDS           register data pins that get one hold cell each (may be empty)
#   ECO_HOLD_CELL           master of that hold cell

set ::env(REPORT_ODB) $::env(ECO_INPUT)
source $::env(COMMON_FLOW_DIR)/report_load.tcl

proc eco_say {text} {
  puts "eco: $text"
  flush stdout
}

# Extract the wires and annotate every corner with them
define_process_corner -ext_model_index 0 X
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) eco.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete $spef
}
eco_extract
lassign $::env(CORNERS) slow fast
set target $::env(ECO_EARLY_TARGET)
set buffers $::env(ECO_BUFFERS)
foreach name $buffers {
  if {[get_lib_cells -quiet */$name] eq ""} {
    error "eco: buffer $name of ECO_BUFFERS is in no library"
  }
}

# Worst slack of a query, in the constraints' time unit (ps), or the empty
# string when no path matches
proc eco_slack {kind corner args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$slack > 1e29} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc eco_ps {time} {
  if {$time eq ""} { return "-" }
  format %.2f $time
}
proc eco_whole {label} {
  global slow fast
  eco_say "$label: whole design setup [eco_ps [eco_slack max $slow]] ps at $slow, [eco_ps [eco_slack max $fast]] at $fast;\
    hold [eco_ps [eco_slack min $slow]] at $slow, [eco_ps [eco_slack min $fast]] at $fast"
}
eco_whole "before"

# Partition input pins that miss the early target at the fast corner
set misses {}
foreach cell [get_cells -filter "ref_name == $::env(ECO_PARTITION)"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set early [eco_slack min $fast -to $pin]
    if {$early ne "" && $early < $target} {
      lappend misses [get_full_name $pin]
    }
  }
}
eco_say "[llength $misses] partition input pins under the early target of $::env(ECO_EARLY_TARGET) ps at $fast: [join $misses]"

# Slacks through a set of cells: early at both corners, late at both corners
proc eco_through {instances} {
  global slow fast
  set outputs [get_pins -of_objects [get_cells $instances] -filter "direction == output"]
  set result {}
  foreach {kind corner} [list min $fast min $slow max $slow max $fast] {
    lappend result [eco_slack $kind $corner -through $outputs]
  }
  return $result
}

# Cells of a path whose master is listed, nearest the end first, up to the
# most that one path may change, leaving out those already sized
proc eco_path_cells {path masters taken} {
  set instances {}
  foreach point [lreverse [get_property $path points]] {
    set point_pin [$point pin]
    if {[get_property $point_pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $point_pin]]
    if {$name in $instances || $name in $taken} continue
    if {[get_property [get_cells $name] ref_name] ni $masters} continue
    lappend instances $name
    if {[llength $instances] >= $::env(ECO_MAX_CELLS)} break
  }
  return $instances
}

# All ways of sizing a list of instances from the buffer list
proc eco_choices {count} {
  global buffers
  set choices {{}}
  for {set index 0} {$index < $count} {incr index} {
    set longer {}
    foreach choice $choices {
      foreach name $buffers { lappend longer [concat $choice [list $name]] }
    }
    set choices $longer
  }
  return $choices
}

set sized {}
foreach pin $misses {
  # The buffers of the top on the worst early path, nearest the pin first
  set path [lindex [find_timing_paths -path_delay min -corner $fast -to $pin] 0]
  set instances [eco_path_cells $path $buffers [dict keys $sized]]
  if {$instances eq ""} {
    eco_say "$pin: no buffer of the list on its path, left as it is"
    continue
  }
  set originals [lmap name $instances { get_property [get_cells $name] ref_name }]
  lassign [eco_through $instances] early early_slow late late_fast
  eco_say "$pin: early [eco_ps $early] ps at $fast, late [eco_ps $late] ps at $slow, through [join $instances {, }] ([join $originals {, }])"

  # Keep the sizes that reach the target with the most late slack at the slow
  # corner, with no slack of another corner below zero; on a tie, fewer changes
  set best ""
  foreach choice [eco_choices [llength $instances]] {
    foreach name $instances master $choice { replace_cell $name $master }
    lassign [eco_through $instances] e es l lf
    if {$e eq "" || $l eq "" || $e < $target || $l < 0 || ($es ne "" && $es < 0) || ($lf ne "" && $lf < 0)} continue
    set changes [llength [lmap master $choice original $originals { if {$master eq $original} continue; set master }]]
    if {$best eq "" || $l > [lindex $best 1] + 1e-3
        || (abs($l - [lindex $best 1]) <= 1e-3 && $changes < [lindex $best 2])} {
      set best [list $choice $l $changes $e]
    }
  }
  foreach name $instances master $originals { replace_cell $name $master }
  if {$best eq ""} {
    eco_say "$pin: no sizing reaches the target with the late slack kept, left as it is"
    continue
  }
  lassign $best choice late_after changes early_after
  eco_say "$pin: sizes [join $choice {, }] give early [eco_ps $early_after] ps at $fast and late [eco_ps $late_after] ps at $slow"
  foreach name $instances master $choice original $originals {
    if {$master ne $original} { dict set sized $name $master }
  }
}

# Masters before sizing, to restore ahead of the legalization step
set unsized [dict create]
dict for {name master} $sized { dict set unsized $name [get_property [get_cells $name] ref_name] }

# Top register ends under the late target at the slow corner
# The routed repair pads hold with whole cells, and on an input path that is
# narrow at both corners it can leave a cell that the routed wires no longer
# need, which costs setup at the slow corner that its own repair cannot take
# back. Such a path's buffers are sized to faster ones wherever the fast
# corner's early slack through them stays at the hold target.
set late_target $::env(ECO_LATE_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)
set late_buffers $::env(ECO_LATE_BUFFERS)
foreach name $late_buffers {
  if {[get_lib_cells -quiet */$name] eq ""} {
    error "eco: buffer $name of ECO_LATE_BUFFERS is in no library"
  }
}
# Partition input pins that miss their late budget are mended the same way, to
# the late budget target with the early budget target kept.
set partitions [get_cells -filter "ref_name == $::env(ECO_PARTITION)"]
set late_misses {}
set end_targets [dict create]
foreach path [find_timing_paths -path_delay max -corner $slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $late_target] {
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} continue
  if {[get_cells -of_objects $end] in $partitions} {
    if {[get_property $path slack] >= $::env(ECO_BUDGET_LATE_TARGET)} continue
    dict set end_targets [get_full_name $end] [list $::env(ECO_BUDGET_LATE_TARGET) $target]
  } else {
    dict set end_targets [get_full_name $end] [list $late_target $hold_target]
  }
  lappend late_misses [get_full_name $end]
}
eco_say "[llength $late_misses] ends of the top under their late target at $slow: [join $late_misses]"

set buffers $late_buffers
foreach pin $late_misses {
  lassign [dict get $end_targets $pin] end_late end_early
  # The listed buffers on the worst late path, nearest the end first
  set path [lindex [find_timing_paths -path_delay max -corner $slow -to $pin] 0]
  set instances [eco_path_cells $path $late_buffers [dict keys $sized]]
  if {$instances eq ""} {
    eco_say "$pin: no buffer of the list on its path, left as it is"
    continue
  }
  set originals [lmap name $instances { get_property [get_cells $name] ref_name }]
  lassign [eco_through $instances] early early_slow late late_fast
  eco_say "$pin: late [eco_ps $late] ps at $slow, early [eco_ps $early] ps at $fast, through [join $instances {, }] ([join $originals {, }])"

  # Keep the sizes that reach the late target at the slow corner with the most
  # early slack left at the fast corner, never under the hold target and with no
  # other slack below zero; where none reaches it, the most late slack
  # Only masters of the same width are tried, so that no cell moves and
  # only the sized cells' wires are routed again.
  set best ""
  foreach choice [eco_choices [llength $instances]] {
    set fits 1
    foreach master $choice original $originals {
      if {[[[ord::get_db] findMaster $master] getWidth] != [[[ord::get_db] findMaster $original] getWidth]} { set fits 0 }
    }
    if {!$fits} continue
    foreach name $instances master $choice { replace_cell $name $master }
    lassign [eco_through $instances] e es l lf
    if {$e eq "" || $l eq "" || $e < $end_early || ($es ne "" && $es < 0) || ($lf ne "" && $lf < 0)} continue
    set changes [llength [lmap master $choice original $originals { if {$master eq $original} continue; set master }]]
    set reached [expr {$l >= $end_late}]
    if {$best eq ""} {
      set better 1
    } else {
      lassign $best best_choice best_late best_changes best_early best_reached
      if {$reached != $best_reached} {
        set better $reached
      } elseif {$reached} {
        set better [expr {$e > $best_early + 1e-3 || (abs($e - $best_early) <= 1e-3 && $changes < $best_changes)}]
      } else {
        set better [expr {$l > $best_late + 1e-3 || (abs($l - $best_late) <= 1e-3 && $changes < $best_changes)}]
      }
    }
    if {$better} {
      set best [list $choice $l $changes $e $reached]
    }
  }
  foreach name $instances master $originals { replace_cell $name $master }
  if {$best eq "" || [lindex $best 1] <= $late + 1e-3} {
    eco_say "$pin: no sizing gains late slack with the early slack kept, left as it is"
    continue
  }
  lassign $best choice late_after changes early_after
  eco_say "$pin: sizes [join $choice {, }] give late [eco_ps $late_after] ps at $slow and early [eco_ps $early_after] ps at $fast"
  foreach name $instances master $choice original $originals {
    if {$master ne $original} {
      dict set sized $name $master
      dict set unsized $name $original
    }
  }
  # Time the later ends with this end's sizes in place
  dict for {name master} $sized { replace_cell $name $master }
}
dict for {name master} $sized { replace_cell $name [dict get $unsized $name] }

# Register ends listed in the settings, which sign-off at the fast corner finds
# short of hold, each get one hold cell in front of their data pin
set hold_ends [expr {[info exists ::env(ECO_HOLD_ENDS)] ? $::env(ECO_HOLD_ENDS) : {}}]
foreach end $hold_ends {
  if {[get_pins -quiet [string map {[ \\[ ] \\]} $end]] eq ""} {
    error "eco: hold end $end of ECO_HOLD_ENDS is no pin"
  }
  eco_say "$end: early [eco_ps [eco_slack min $fast -to [string map {[ \\[ ] \\]} $end]]] ps at $fast,\
    late [eco_ps [eco_slack max $slow -to [string map {[ \\[ ] \\]} $end]]] ps at $slow before its hold cell"
}

set block [ord::get_db_block]
if {[dict size $sized] == 0 && $hold_ends eq ""} {
  eco_say "nothing sized; the database is written unchanged"
} else {
  # Size the cells, and legalize only them, with every other cell locked
  remove_fillers
  global_route -start_incremental
  dict for {name master} $sized {
    eco_say "size $name from [get_property [get_cells $name] ref_name] to $master"
    replace_cell $name $master
  }
  set index 0
  foreach end $hold_ends {
    set pin [get_pins [string map {[ \\[ ] \\]} $end]]
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    eco_say "$end: hold cell [get_full_name $driver] ($::env(ECO_HOLD_CELL)) in front of it"
    dict set sized [get_full_name $driver] $::env(ECO_HOLD_CELL)
    incr index
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $sized [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # Route the sized cells' nets again
  set nets {}
  dict for {name master} $sized {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[lsearch -exact $nets [$net getName]] < 0} { lappend nets [$net getName] }
    }
  }
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  eco_say "routing [llength $nets] nets again: [join $nets]"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 0
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect

  # Time the result on its new wires
  eco_extract
  foreach pin [concat $misses $late_misses [lmap end $hold_ends { string map {[ \\[ ] \\]} $end }]] {
    eco_say "$pin after routing: early [eco_ps [eco_slack min $fast -to $pin]] ps at $fast,\
      late [eco_ps [eco_slack max $slow -to $pin]] ps at $slow"
  }
  eco_whole "after"
}
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
eco_say "wrote $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)"
