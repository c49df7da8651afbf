# Global route repair with the router's own options

# Trim the padding that the routes do not need, then pad hold only at ends that miss the margin
# Unasked, the repair also pads ends that already meet the hold margin, and so
# stacks a reserve of its own on the clock tree step's padding. On the partition
# that reserve took 1,593 cells for 376 ends under the margin (runs/port_hold_1.rst).
rename ::repair_timing_helper ::stock_repair_timing_helper
proc ::repair_timing_helper {args} {
  source $::env(COMMON_FLOW_DIR)/hold_trim.tcl
  ::stock_repair_timing_helper -hold_missed_only {*}$args
}
