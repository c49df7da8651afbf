# Top level power grid

# Join every supply pin to the two rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid up to M9, with the M9 straps as the supply pins
# M7 straps cross the whole die, partitions included, and M8 and M9 carry
# power only. The M9 straps of each rail stand 50 um apart, one under each
# bump column, and the M8 straps of each rail 50 um apart as well.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.72
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper vias as the rule deck wants
# The default via arrays between M6 and M7 break the V6 spacing, and those
# between M8 and M9 the wire rules of the GDS check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the M7 straps to each partition's M6 supply pins
define_pdn_grid -macro -name partitions -cells {dstt_port} -voltage_domains CORE -halo {0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
