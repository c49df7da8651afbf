# Placed timing report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

# Summarize setup and hold at the slow corner
puts "report: setup and hold at the slow corner in mode $::env(SIGNOFF_MODE), placement parasitics"
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Show the worst setup paths, then one path to each of the worst endpoints
report_checks -path_delay max -fields {slew cap input_pins fanout} -format full_clock_expanded
report_checks -path_delay max -group_path_count 30 -format end

# Report the heap levels' compare-and-swap paths into and out of the register files
set heap_macros [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
foreach macro $heap_macros {
  set name [get_full_name $macro]
  puts "report: heap register file $name"
  report_checks -path_delay max -from [get_pins -of_objects $macro -filter "direction == output"] \
    -format end -group_path_count 1
  report_checks -path_delay max -to [get_pins -of_objects $macro -filter "direction == input"] \
    -format end -group_path_count 1
}
if {[llength $heap_macros] > 0} {
  set first [lindex $heap_macros 0]
  puts "report: compare-and-swap paths of [get_full_name $first]"
  report_checks -path_delay max -from [get_pins -of_objects $first -filter "direction == output"]
  report_checks -path_delay max -to [get_pins -of_objects $first -filter "direction == input"]
}
