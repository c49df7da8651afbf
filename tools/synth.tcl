# Synthesis of one level

# Take the level from the command line and the lists from make
lassign $argv top out
set files $::env(SYNTH_FILES)
set sdc $::env(SYNTH_SDC)
set boxes [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
file mkdir $out
puts "synthesis: $top into $out"

set_thread_count 4

# Read the slow corner, LVT first so that flops and clock buffers are LVT, macros last
puts "synthesis: reading the SS libraries"
read_liberty {*}$::env(SLOW_LIBS)
if {[info exists ::env(MACRO_LIBS)]} {
  read_liberty {*}$::env(MACRO_LIBS)
}
read_lef {*}$::env(KIT_LEFS)

# Bar the platform's congested cells and the scan cells, DFFHQx4, which has no scan twin,
# and the RVT flops and latches
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R}

# Count port delays from the registers' clock, as the budgets do once the tree is built
set_layout_estimate -figures {latency 0}

# Keep registers one to one with the RTL, storing their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set rtl_options [list -top $top]
foreach box $boxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$files

# Read the flow's constraints
puts "synthesis: reading $sdc"
read_sdc -read_dir /opt/signoff $sdc

# Keep every instantiated clock gate, even one held enabled
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Build, with the inner stages for the equivalence check
puts "synthesis: building"
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/usage.txt

# Count cells by kind and by threshold voltage
set counts [dict create cells 0 logic 0 buffers 0 ties 0 flops 0 gates 0 macros 0 boxes 0 LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set library [get_property $cell liberty_cell]
  if {$library eq ""} {
    dict incr counts boxes
    continue
  }
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match TIE* $master]} {
    dict incr counts ties
  } else {
    dict incr counts logic
  }
  if {[string match *DFF* $master] || [string match SDF* $master]} {
    dict incr counts flops
  }
  if {[string match ICG* $master]} {
    dict incr counts gates
  }
  switch -glob $master {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
  }
}
set standard [expr {max(1, [dict get $counts cells] - [dict get $counts macros])}]
set report [open $out/counts.txt w]
puts $report "level $top"
dict for {name value} $counts {
  puts $report [format "%-8s %d" $name $value]
}
foreach vt {LVT RVT SLVT} {
  puts $report [format "%-8s %.1f%%" ${vt}_pct [expr {100.0 * [dict get $counts $vt] / $standard}]]
}

# Take the worst slack of the layout estimate, which counts the buffers left to layout,
# beside the slack by ideal clocks and bare wires
set estimate [open $out/estimate.txt]
set slacks [regexp -all -inline {is needed at [-0-9.]+, slack ([-0-9.]+)} [read $estimate]]
close $estimate
set worst [tcl::mathfunc::min {*}[lmap {match slack} $slacks { set slack }]]
puts $report [format "%-8s %.1f" wns_ps $worst]
puts $report [format "%-8s %.1f" ideal_wns_ps [worst_slack -max]]
puts $report [format "%-8s %.1f" ideal_tns_ps [total_negative_slack -max]]
close $report
puts "synthesis: [dict get $counts cells] cells, [dict get $counts logic] logic, [dict get $counts flops] flops, estimated worst slack [format %.1f $worst] ps"
