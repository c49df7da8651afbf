# Stage timing report

source $::env(COMMON_FLOW_DIR)/report_load.tcl

# Annotate each corner with the stage's parasitics
# Routed stages are extracted once and the file is read for each corner, so
# the fast corner does not take the slow corner's annotation.
# A session without corners has one, named by the flow's CORNER
set corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : ""}]
proc corner_args {corner} {
  return [expr {$corner eq "" ? {} : [list -corner $corner]}]
}
switch $::env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/[file rootname $::env(REPORT_ODB)].spef
    write_spef $spef
    if {$corners eq ""} {
      read_spef $spef
    }
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
}

# Summarize setup and hold at each corner
proc worst_slack_at {corner kind} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind {*}[corner_args $corner] -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
puts "report: mode $::env(SIGNOFF_MODE), $::env(REPORT_PARASITICS) parasitics"
foreach corner [expr {$corners eq "" ? [list ""] : $corners}] {
  set name [expr {$corner eq "" ? $::env(CORNER) : $corner}]
  puts [format "report: corner %s setup %.2f ps, hold %.2f ps" $name \
    [worst_slack_at $corner max] [worst_slack_at $corner min]]
}

# Find the largest slew at a register clock pin, macros included
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "report: largest register clock pin slew %.1f ps at %s, over the corners loaded" \
  $worst_slew $worst_pin]
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner [expr {$corners eq "" ? [list ""] : $corners}] {
  report_clock_skew {*}[corner_args $corner]
  report_clock_latency {*}[corner_args $corner]
}
report_checks -path_delay max -fields {slew cap input_pins fanout} -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded

# Report each heap level's compare-and-swap path by its write registers
# Level 0 writes the root register, levels 1 to 4 their node registers, and
# levels 5 to 7 the pending write of their register file.
proc level_registers {heap level} {
  set prefix "g_heap\[$heap\].u_heap"
  if {$level == 0} {
    set pattern "$prefix.root_entry*"
  } elseif {$level < 5} {
    set pattern "$prefix.g_tree\[$level\].g_node*"
  } else {
    set pattern "$prefix.g_ram\[$level\].pending_entry*"
  }
  return [get_pins -quiet -hierarchical $pattern -filter "direction == input && lib_pin_name == D"]
}
set heaps [llength [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]]
set heaps [expr {$heaps / 3}]
if {$heaps > 0 && $corners ne ""} {
  set slow [lindex $corners 0]
  set fast [lindex $corners end]
  puts [format "heap: %-5s %-5s %-10s %-10s %-10s %s" heap level setup_$slow setup_$fast hold_$fast "worst setup path at $slow"]
  for {set heap 0} {$heap < $heaps} {incr heap} {
    for {set level 0} {$level < 8} {incr level} {
      set ends [level_registers $heap $level]
      if {[llength $ends] == 0} {
        puts "heap: $heap $level no write registers found"
        continue
      }
      set figures {}
      foreach {corner kind} [list $slow max $fast max $fast min] {
        set path [find_timing_paths -to $ends -path_delay $kind -corner $corner -group_path_count 1]
        lappend figures [format "%.1f" [get_property $path slack]]
        if {$corner eq $slow && $kind eq "max"} {
          set route "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
      }
      puts [format "heap: %-5s %-5s %-10s %-10s %-10s %s" $heap $level {*}$figures $route]
    }
  }
}

# Report the compare paths that start at each register file's read clock
# These paths carry the memory's own clock arrival, which its gate sets.
if {$heaps > 0 && $corners ne ""} {
  puts [format "heap: %-40s %-10s %s" "register file" setup_$slow "worst setup path at $slow"]
  foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {
    set name [get_full_name $macro]
    set path [find_timing_paths -from [get_pins $name/rclk] -path_delay max -corner $slow -group_path_count 1]
    if {[llength $path] == 0} {
      puts "heap: $name no timed path from its read clock"
      continue
    }
    puts [format "heap: %-40s %-10.1f %s -> %s" [string map {\\ {}} $name] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
