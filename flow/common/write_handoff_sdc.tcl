# Hand-off constraints of one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Annotate every corner with the routed wires
# The budgets' reference pins are picked on the clock arrivals, so the wires
# go in before the constraints are read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set out $::env(HANDOFF_SDC_OUT)
file mkdir [file dirname $out]
set spef [file rootname $out].spef
write_spef $spef
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
if {$corners eq ""} {
  read_spef $spef
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
file delete $spef

# Read the project constraints in the mode, on the propagated tree
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write them as applied, with every budget on an explicit reference pin
set written [file rootname $out].written
write_sdc $written

# Replace the writer's header with the hand-off's own, and drop the library
# from the driving cells
# The writer names itself and the libraries of the slow corner, which an
# integrator reading the file at another corner must not take as binding, and
# a driving cell bound to the slow library stops a fast-corner session.
set channel [open $written]
set lines [split [string trimright [read $channel]] \n]
close $channel
set channel [open $out w]
puts $channel "# $::env(DESIGN_NAME) hand-off constraints, mode $::env(HANDOFF_MODE): $::env(HANDOFF_ORIGIN)"
puts $channel "# Times in ps, capacitances in fF. Port budgets count from the clock arrival at the -reference_pin register."
foreach line $lines {
  if {[regexp {^# (generated-by|libraries):} $line]} {
    continue
  }
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $channel $line
}
close $channel
file delete $written
puts "handoff: wrote $out"
