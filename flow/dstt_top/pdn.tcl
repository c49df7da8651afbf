# Top level power grid

# Join every supply pin to the two rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Line the M7 and M9 straps up with the partitions
# Sign-off draws a partition's whole current from the middle of each of its M6
# supply pins, so a VSS and a VDD M7 strap straddle every partition's centre
# line, 0.336 um either side. The M7 pitch is 1/18 and the M9 pitch 1/36 of the
# partition pitch (10.944 and 5.472 um for 196.992), so every partition sees
# the same grid, and the M9 straps of each rail lie under its bump columns
# (scripts/bump_sources.py).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dstt_port"} {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set centres [lsort -real $centres]
set centre [lindex $centres 0]
set partition_pitch [expr {[lindex $centres 1] - $centre}]
set m7_pitch [expr {round($partition_pitch / 18 * 1000) / 1000.0}]
set m7_offset [expr {fmod($centre - 0.336 - $core_x, $m7_pitch)}]
if {$m7_offset < 1.0} {
  set m7_offset [expr {$m7_offset + $m7_pitch}]
}
set m9_pitch [expr {round($partition_pitch / 36 * 1000) / 1000.0}]
set m9_offset [expr {fmod($centre + 0.25 * $m9_pitch - $core_x, $m9_pitch)}]
if {$m9_offset < 1.0} {
  set m9_offset [expr {$m9_offset + $m9_pitch}]
}
puts [format "pdn: M7 pitch %.3f offset %.3f, M9 pitch %.3f offset %.3f" \
  $m7_pitch $m7_offset $m9_pitch $m9_offset]

# Build the core grid up to M9, with the M9 straps as the supply pins
# M7 straps cross the whole die, partitions included. M8 and M9 carry power
# only. M8 straps are 2 um wide, the most the deck allows, and M9 straps 1.6 um,
# because wider ones would come closer than 1 um at the M9 pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.72
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.04 -pitch 6.08 -offset 1.92
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing [expr {$m9_pitch / 2 - 1.6}] -pitch $m9_pitch -offset $m9_offset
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
