# Global route repair with the router's own options

# Pad hold only at ends that miss the margin
# Unasked, the repair also pads ends that already meet the hold margin, and so
# stacks a reserve of its own on the clock tree step's padding. On the partition
# that reserve took 1,593 cells for 376 ends under the margin (runs/port_hold_1.rst).
rename ::repair_timing_helper ::stock_repair_timing_helper
proc ::repair_timing_helper {args} {
  ::stock_repair_timing_helper -hold_missed_only {*}$args
}
