# Constraints after the clock tree

# Time the ports against the built tree, in the mode that the level names
set ::clock_tree_built 1
if {[info exists ::env(CONSTRAINTS_MODE)] && $::env(CONSTRAINTS_MODE) ne ""} {
  set ::SIGNOFF_MODE $::env(CONSTRAINTS_MODE)
}
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: tree built, timing after the tree and before repair"
foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner
}
report_clock_skew -corner [lindex $::env(CORNERS) 0]
report_worst_slack -max
report_worst_slack -min
