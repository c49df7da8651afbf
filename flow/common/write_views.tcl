# Partition abstract views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the timing view of this session's corner
# The model counts the source latency into every arc, so it is zeroed here,
# and the SDC was read without its driving cells, which would add the clock
# port's driver to every arc.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(VIEW_DIR)
set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  -cell_name $::env(DESIGN_NAME) $view
puts "views: wrote $view"

# Write the abstract once, with every layer in use blocked over the die
if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
  puts "views: wrote $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef"
}
