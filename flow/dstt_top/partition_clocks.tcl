# Partition clock balance

# Read the clock tree delay inside a partition from its timing view
# The view gives the earliest and latest tree path from its clock pin to its
# registers, as a table over the slew at that pin.
proc view_tree_delay {view_file kind slew} {
  set channel [open $view_file]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set pattern [string map [list KIND $kind] \
    {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"}]
  regexp -start $start $pattern $text -> template values
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"}]
  regexp $pattern $text -> index
  set slews [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set s0 [lindex $slews [expr {$i - 1}]]
  set s1 [lindex $slews $i]
  set d0 [lindex $delays [expr {$i - 1}]]
  set d1 [lindex $delays $i]
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

# Give the early and late arrival of the clock's rising edge at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  return [list $early $late]
}

# Tell how far a partition's registers lie before the top's own
# A partition's registers see the clock at its pin plus the tree inside it.
proc partition_lead {inst corner view_file} {
  set pin [get_pins [$inst getName]/clk]
  lassign [clock_arrival $pin $corner] early late
  set slew [get_property $pin slew_max]
  set inside [expr {([view_tree_delay $view_file min $slew] + [view_tree_delay $view_file max $slew]) / 2}]
  set top [mean_clock_arrival clk $corner]
  return [expr {$top - ($early + $late) / 2 - $inside}]
}

# Delay each partition's clock until its registers meet the top's mean arrival
# The tree builder balances a partition's pin against the top's registers by
# the slow view's internal delay, which leaves the partitions' registers
# ahead of the top's. A chain of buffers in front of each clock pin takes up
# the lead at the slow corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [lindex $::env(CORNERS) 0]
set view_file $::env(PORT_VIEWS)/dstt_port_SS.lib
set delay_buffer [[ord::get_db] findMaster $::env(PARTITION_CLOCK_BUFFER)]
set step $::env(PARTITION_CLOCK_STEP)
set lags [expr {[info exists ::env(PARTITION_CLOCK_LAG)] ? $::env(PARTITION_CLOCK_LAG) : {}}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set lag [expr {[dict exists $lags [$inst getName]] ? [dict get $lags [$inst getName]] : 0.0}]
  set lead [expr {[partition_lead $inst $corner $view_file] - $lag}]
  set first_lead $lead
  set added 0
  while {$lead > $step / 2 && $added < 16} {
    set net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $delay_buffer "[$inst getName]_clock_delay_$added"]
    set delayed [odb::dbNet_create $block "[$inst getName]_clock_delayed_$added"]
    $delayed setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $clock_pin connect $delayed
    set box [$clock_pin getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + round(1.08 * $dbu) * ($added + 1)}]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set lead [expr {[partition_lead $inst $corner $view_file] - $lag}]
    incr added
  }
  puts [format "cts: %s registers %.1f ps ahead of the top's at %s with %.1f ps of routed lag, %d delay buffers, %.1f ps left" \
    [$inst getName] $first_lead $corner $lag $added $lead]
}
detailed_placement
estimate_parasitics -placement
