# Placement timing repair

# Repair setup at the slow corner on the legal placement, then legalize again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement
puts "repair: placement violations [check_placement -verbose]"
