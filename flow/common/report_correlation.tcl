# Wire estimate against extraction

source $::env(COMMON_FLOW_DIR)/report_load.tcl
set out $::env(CORRELATION_OUT)
file mkdir [file dirname $out]

# Write the clock arrival at each register clock pin and the slack at each end
# Partition and memory inputs count as ends, beside the register data pins.
proc write_timing {file} {
  set channel [open $file w]
  foreach pin [all_registers -clock_pins] {
    puts $channel [format "clock %s %s %.3f %.3f" [get_full_name $pin] [get_property [$pin instance] ref_name] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
  }
  set ends [all_registers -data_pins]
  foreach cell [get_cells -filter "is_macro == true"] {
    lappend ends {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
  foreach pin $ends {
    if {[get_property $pin is_clock]} {
      continue
    }
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    if {[string is double -strict $late] && [string is double -strict $early]} {
      puts $channel [format "end %s %s %.3f %.3f" [get_full_name $pin] [get_property [$pin instance] ref_name] \
        $late $early]
    }
  }
  close $channel
  puts "correlation: wrote $file"
}

# Time the layout on the global routes, then on extracted wires
estimate_parasitics -global_routing
write_timing $out.estimate
report_worst_slack -max
report_worst_slack -min
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $out.spef
write_spef $spef
read_spef $spef
file delete $spef
write_timing $out.extracted
report_worst_slack -max
report_worst_slack -min
