# Timing repair after the clock tree

# Repair setup and hold at both corners, then legalize the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: timing after repair"
report_clock_skew -corner [lindex $::env(CORNERS) 0]
report_clock_skew -corner [lindex $::env(CORNERS) end] -hold
report_worst_slack -max
report_worst_slack -min
report_tns
