# Top level clock tree completion

source $::env(COMMON_FLOW_DIR)/cts_finish.tcl
source $::env(COMMON_FLOW_DIR)/scan_reorder.tcl
source $::env(TOP_FLOW_DIR)/partition_clocks.tcl

# Compare each partition's registers with the top's own
# A partition's registers see the clock at its pin plus the tree inside it,
# which its timing view gives.
foreach corner $::env(CORNERS) {
  puts "cts: clock latency at corner $corner with the partitions' own trees"
  report_clock_latency -corner $corner -include_internal_latency
}

source $::env(COMMON_FLOW_DIR)/cts_repair.tcl

# Buffer the test controls along the band once timing repair has settled, because its
# buffer removal takes no account of nets held by case analysis, and legalize the buffers
source $::env(TEST_CONTROL_REPAIR_TCL)
detailed_placement
check_placement -verbose
