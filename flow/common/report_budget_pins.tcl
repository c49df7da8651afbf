# Partition pin slack on budget views

source $::env(COMMON_FLOW_DIR)/report_load.tcl

# Annotate each corner with the extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set out $::env(BUDGET_PINS_OUT)
file mkdir [file dirname $out]
write_spef $out.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out.spef
}
file delete $out.spef

# Write the late and early slack at each partition pin, one file a corner
# An input is the end of its paths, and an output their start.
foreach corner $::env(CORNERS) {
  set channel [open $out.$corner w]
  foreach cell [get_cells -filter "ref_name == $::env(BUDGET_PARTITION)"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
      set side [expr {$direction eq "in" ? "-to" : "-from"}]
      set slacks {}
      foreach kind {max min} {
        set paths [find_timing_paths $side $pin -path_delay $kind -corner $corner -group_path_count 1]
        lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "inf"}]
      }
      puts $channel "[get_full_name $pin] $direction [join $slacks]"
    }
  }
  close $channel
  puts "budget pins: wrote $out.$corner"
}
