# Test control buffers

# Buffer the nets behind scan_en and test_mode for slew. The functional mode holds them by
# case analysis, under which the repair sees no slew on them, so lift it for this repair
# alone. Keep 40% of the slew limit in hand for the routed wires along the band.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design -slew_margin 40
set_case_analysis 0 $test_controls

# Keep the buffer trees behind the test controls as they are now. Later timing repair sees
# no timing on these held nets and would otherwise remove their buffers as idle.
set block [ord::get_db_block]
set pending {}
foreach name {scan_en test_mode} {
  lappend pending [[$block findBTerm $name] getNet]
}
set kept_nets 0
set kept_buffers 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 1
  incr kept_nets
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    incr kept_buffers
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "test controls: $kept_nets nets and $kept_buffers buffers kept as built"
