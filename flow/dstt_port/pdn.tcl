# Port partition power grid

# Join every supply pin to the two rails
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with its M6 straps as the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54

# Halve the M5 pitch over the rows beside the register file columns
# Those rows stop 1.08 um short of a column and up to 2 um past the last
# core strap, so a memory clock buffer at a row end drops more on its
# followpins than the register files do. The added straps sit half way
# between the core ones, from 3.24 um outside each column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set columns {}
foreach inst [$block getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend columns [list [expr {double([$box xMin]) / $dbu - 3.24}] \
      [expr {double([$box xMax]) / $dbu + 3.24}]]
  }
}

# Merge the columns that touch into one span
set spans {}
foreach column [lsort -real -index 0 $columns] {
  lassign $column lx ux
  if {[llength $spans] && $lx <= [lindex $spans end 1]} {
    lset spans end 1 [expr {max([lindex $spans end 1], $ux)}]
  } else {
    lappend spans [list $lx $ux]
  }
}

# Add one set of straps a span
foreach span $spans {
  lassign $span lx ux
  set first [expr {int(ceil(($lx - $core_lx - 1.62) / 2.16))}]
  set last [expr {int(floor(($ux - $core_lx - 1.62) / 2.16))}]
  puts [format "pdn: M5 straps between the core ones from %.3f to %.3f um" $lx $ux]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 \
    -offset [format %.3f [expr {1.62 + 2.16 * $first}]] -number_of_straps [expr {$last - $first + 1}]
}

# Lay the M6 pin straps and join the layers
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.72
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Drop the M5 straps onto the payload and descriptor banks' M4 supply bars
# The core straps cross these macros, since the macros block only M1 to M4.
define_pdn_grid -macro -name macros -cells {fakeram_.*} \
  -voltage_domains CORE -halo {0.54 0.27}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Give the register files M5 straps at half the core pitch
# The register files draw the most current for their size, and the IR check
# feeds each macro at the middle of its supply bars. A pair is therefore
# centred on each register file: at an offset of 0.844 um and a 1.08 um
# pitch, the fourth pair lies 0.096 um either side of the centre line, 4.18 um
# in. The straps snap to the M5 tracks, which moves them up to 0.024 um.
define_pdn_grid -macro -name regfiles -cells {fakeregfile_.*} \
  -voltage_domains CORE -halo {0.54 0.27}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 \
  -offset 0.844 -snap_to_grid
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
