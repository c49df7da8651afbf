# Hold cell report

source $::env(COMMON_FLOW_DIR)/report_load.tcl

# List the stage's hold cells and stop, when asked for a list
if {[info exists ::env(HOLD_LIST)] && $::env(HOLD_LIST) ne ""} {
  set out [open $::env(HOLD_LIST) w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      puts $out [$inst getName]
      incr count
    }
  }
  close $out
  puts "hold: $count hold cells in $::env(REPORT_ODB) listed in $::env(HOLD_LIST)"
  exit 0
}

# Annotate both corners with extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/[file rootname $::env(REPORT_ODB)]_hold.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Read the stage that first holds each cell from the lists of earlier stages
# Hold cells keep their names, and no later step removes one.
set first_stage [dict create]
foreach {stage list} $::env(HOLD_STAGE_LISTS) {
  if {![file exists $list]} {
    error "hold: no list of hold cells at $list"
  }
  set in [open $list]
  foreach name [split [string trim [read $in]] "\n"] {
    if {![dict exists $first_stage $name]} {
      dict set first_stage $name $stage
    }
  }
  close $in
}

# Name the kind of pin where a hold path ends
proc end_class {pin} {
  if {[get_property $pin is_port]} {
    return output_port
  }
  set cell [get_cells -of_objects $pin]
  set lib_cell [get_property $cell ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match fake* $lib_cell]} {
    return memory_input
  }
  if {![string match *_ASAP7_* $lib_cell]} {
    return partition_pin
  }
  if {[string match ICG* $lib_cell]} {
    return gate_enable
  }
  if {$name eq "SI"} {
    return scan_input
  }
  if {$name eq "D"} {
    return register_data
  }
  return register_other
}

# Follow the worst hold path through each cell's output to its end, at every corner
set table [dict create]
set unmatched 0
set cells [get_cells -quiet hold*]
foreach cell $cells {
  set name [get_full_name $cell]
  set stage [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : $::env(HOLD_LAST_STAGE)}]
  set path [find_timing_paths -through [get_pins $name/Y] -path_delay min]
  if {[llength $path] == 0} {
    incr unmatched
    dict lappend table [list $stage unconstrained] ""
    continue
  }
  dict lappend table [list $stage [end_class [get_property $path endpoint]]] [get_property $path slack]
}

# Report the cells by stage and by the kind of end, with the slack of their worst path
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
puts "hold: $::env(REPORT_ODB) in mode $mode, extracted wires, worst hold path of each cell over the corners"
puts [format "hold: %-8s %-15s %6s %8s %8s %8s %8s" stage end cells worst median over_20 over_30]
set total 0
foreach key [lsort [dict keys $table]] {
  lassign $key stage class
  set slacks [lsort -real [lsearch -all -inline -not [dict get $table $key] ""]]
  set count [llength [dict get $table $key]]
  incr total $count
  if {[llength $slacks] == 0} {
    puts [format "hold: %-8s %-15s %6d" $stage $class $count]
    continue
  }
  set over_20 0
  set over_30 0
  foreach slack $slacks {
    if {$slack > 20} { incr over_20 }
    if {$slack > 30} { incr over_30 }
  }
  puts [format "hold: %-8s %-15s %6d %8.1f %8.1f %8d %8d" $stage $class $count \
    [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]] $over_20 $over_30]
}
puts "hold: $total hold cells in $::env(REPORT_ODB), $unmatched on no timed path"
if {$total != [llength $cells]} {
  error "hold: counted $total cells of [llength $cells]"
}
