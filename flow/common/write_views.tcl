# Partition abstract views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# Time a built tree as propagated, with the ports on the registers' mean arrival
set routed [expr {[info exists ::env(VIEW_EXTRACTED)] && $::env(VIEW_EXTRACTED)}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  file mkdir $::env(VIEW_DIR)
  set spef $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Report the clock tree at this corner
if {$routed} {
  puts "views: clock tree at corner $::env(VIEW_CORNER)"
  report_clock_latency
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "views: largest register clock pin slew %.1f ps at %s" $worst_slew $worst_pin]
  set insertion [mean_clock_arrival clk]
  puts [format "views: mean register clock arrival %.2f ps behind clk" $insertion]
}

# Write the timing view of this session's corner
# The model counts the source latency into every arc, so it is zeroed here,
# and the SDC was read without its driving cells, which would add the clock
# port's driver to every arc.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  -cell_name $::env(DESIGN_NAME) $view

# Note the registers' mean clock arrival in the view, since the partition's
# budgets count from it and the budget views of the top are built on it
if {$routed} {
  set channel [open $view a]
  puts $channel [format "/* mean register clock arrival behind clk: %.2f ps */" $insertion]
  close $channel
}
puts "views: wrote $view"

# Write the abstract once, with every layer in use blocked over the die
if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  puts "views: wrote $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef"
}
