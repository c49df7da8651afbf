# Flat timing across both levels

set started [clock seconds]
proc say {text} {
  puts "flat: [format %4d [expr {[clock seconds] - $::started}]] s  $text"
  flush stdout
}
proc fail {text} {
  puts "flat: FAIL $text"
  flush stdout
  exit 1
}

# Take the run from the environment
foreach name {FLAT_CORNER FLAT_MODE FLAT_OUT FLAT_LIBS FLAT_TOP_NETLIST FLAT_PORT_NETLIST
              FLAT_TOP_SPEF FLAT_PORT_SPEF FLAT_SDC} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
  set [string tolower [string range $name 5 end]] $::env($name)
}
set unannotated_limit [expr {[info exists ::env(FLAT_UNANNOTATED_LIMIT)] ? $::env(FLAT_UNANNOTATED_LIMIT) : 0}]
set partitions {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5}
file mkdir $out
say "corner $corner, mode $mode"

# Check every input before the long reads
foreach path [list {*}$libs $top_netlist $port_netlist $top_spef $port_spef $sdc] {
  if {![file readable $path]} { fail "cannot read $path" }
}

# Read the cells, the memories and both netlists
suppress_msg 1212
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} { fail "read_liberty $lib: $message" }
}
say "read [llength $libs] libraries"
read_verilog $port_netlist
read_verilog $top_netlist
if {![link_design dstt_top]} { fail "dstt_top does not link" }
foreach partition $partitions {
  if {[get_cells -quiet $partition] eq ""} { fail "no instance $partition" }
}
say "linked dstt_top with [llength [get_cells -hierarchical *]] cells"

# Read the top's wires, then the partition's once for every copy
if {[catch {read_spef $top_spef} message]} { fail "read_spef $top_spef: $message" }
say "read the top's SPEF"
foreach partition $partitions {
  if {[catch {read_spef -path $partition $port_spef} message]} { fail "read_spef -path $partition: $message" }
  say "read the partition's SPEF into $partition"
}

# Count the drivers left without wires, apart from outputs that drive nothing
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "unparsed annotation report"
}
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "annotation report names $name, which is no pin or port"
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} { lappend loaded $name }
}
set annotation_file [open $out/annotation.txt w]
puts $annotation_file $annotation
puts $annotation_file "Loaded drivers without wires: [llength $loaded]"
puts $annotation_file [join $loaded \n]
close $annotation_file
say "parasitics: $unannotated drivers without wires ([expr {$unannotated - [llength $loaded]}] drive nothing), $partial partly annotated"
if {[llength $loaded] > $unannotated_limit || $partial > 0} {
  fail "[llength $loaded] loaded drivers without wires, over $unannotated_limit, see $out/annotation.txt"
}

# Constrain the mode with propagated clocks
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { fail "read_sdc $sdc: $message" }
foreach clock [all_clocks] {
  if {![$clock is_propagated]} { set_propagated_clock $clock }
}
say "read $sdc in mode $mode"

# List the data path's points as pin and arrival in seconds
proc points {end} {
  lmap point [get_property $end points] { list [get_full_name [$point pin]] [$point arrival] }
}

# Find the worst path end of a query as slack, start and end, none when nothing matches
proc worst {side args} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [$end slack]
    if {$slack > 1e29} continue
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $found
}
proc ps {time} { if {$time eq ""} { return "-" } ; format %.1f [expr {$time * 1e12}] }

# Report the whole die
set summary [open $out/summary.tsv w]
foreach side {max min} {
  set found [worst $side]
  if {$found eq ""} { fail "no $side path on dstt_top" }
  lassign $found slack from to
  puts $summary [join [list $corner $mode all $side whole [ps $slack] $from $to] \t]
  say "dstt_top $side [ps $slack] ps, $from to $to"
}
puts $summary [join [list $corner $mode all max tns [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]] - -] \t]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/setup_worst.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/hold_worst.rpt

# Sort each partition's pins into the budget groups
set groups {
  ing      north  in   {ing_*}
  t5g_time north  in   {t5g_time*}
  cfg_in   north  in   {cfg_valid cfg_write cfg_addr* cfg_wdata*}
  cfg_out  north  out  {cfg_rvalid cfg_rdata*}
  rst_n    north  in   {rst_n}
  scan_in  north  in   {scan_in*}
  scan_out north  out  {scan_out*}
  m_in     south  in   {m_axis_tready}
  m_out    south  out  {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}
}

# Average the clock arrival over each partition's registers
# The sign-off command's SDC procedures give each register's arrival midway
# between early and late, through the procs of the timer at hand.
if {[info commands ::clock_arrival::latencies] ne ""} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set arrivals [dict map {pin corners} $latencies { lindex [dict values $corners] 0 }]
} elseif {[info commands ::clock_arrival::sinks] ne ""} {
  set arrivals [lindex [dict values [::clock_arrival::sinks clk]] 0]
  set arrivals [dict map {pin time} $arrivals { expr {$time * 1e-12} }]
} else {
  fail "no clock arrival procs from the sign-off command's SDC procedures"
}
if {[dict size $arrivals] == 0} { fail "no register clock arrivals" }
set sums {}
dict for {pin time} $arrivals {
  set name [get_full_name $pin]
  set owner [lindex [split $name /] 0]
  if {$owner ni $partitions} { set owner top }
  dict lappend sums $owner $time
}
set reference {}
foreach owner [list top {*}$partitions] {
  set values [dict get $sums $owner]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set reference $owner $mean
  say "[format %-8s $owner] mean clock arrival [ps $mean] ps over [llength $values] registers"
}

# Time one partition's paths in, out and inside
set period [expr {[[lindex [get_clocks clk] 0] period]}]
set uncertainty(max) 27e-12
set uncertainty(min) 8e-12
foreach partition $partitions {
  set cells [get_cells $partition/*]
  set inputs [get_pins -quiet [lmap port [get_pins $partition/*] {
    if {[get_property $port direction] ne "input" || [get_name $port] eq "clk"} continue
    set port
  }]]
  set outputs [get_pins -quiet [lmap port [get_pins $partition/*] {
    if {[get_property $port direction] ne "output"} continue
    set port
  }]]
  foreach side {max min} {
    foreach {kind query} [list in [list -through $inputs -to $cells] out [list -through $outputs] \
                               inside [list -from $cells -to $cells]] {
      set found [worst $side {*}$query]
      lassign [concat $found - - -] slack from to
      puts $summary [join [list $corner $mode $partition $side $kind [ps $slack] $from $to] \t]
    }
  }
  say "$partition: in, out and inside timed"

  # Measure each pin group against the budget. The share is counted from the
  # partition's mean clock arrival: at an input, the arrival at the first cell
  # inside; at an output, the output delay that the flat slack would allow. The
  # room is the limit that the partition side sets on the same figure.
  set mean [dict get $reference $partition]
  foreach {group edge direction patterns} $groups {
    set pins [get_pins -quiet [lmap pattern $patterns { string cat $partition/ $pattern }]]
    if {$pins eq ""} continue
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 100000 -endpoint_path_count 1]
      set share ""
      set room ""
      set worst_slack ""
      foreach end $ends {
        set slack [$end slack]
        if {$slack > 1e29} continue
        set start [get_full_name [get_property $end startpoint]]
        set begun 0
        set outside 0
        set boundary ""
        foreach point [points $end] {
          lassign $point name arrival
          if {$name eq $start} { set begun 1 }
          if {!$begun} continue
          set here [string match $partition/* $name]
          if {$direction eq "in" && $here && $outside && $boundary eq ""} { set boundary $arrival }
          if {$direction eq "out" && $here} { set boundary $arrival }
          if {!$here} { set outside 1 }
        }
        if {$boundary eq ""} continue
        if {$direction eq "in"} {
          set used [expr {$boundary - $mean}]
          set limit [expr {$side eq "max" ? $used + $slack : $used - $slack}]
        } elseif {$side eq "max"} {
          set used [expr {$period - $uncertainty(max) - ($boundary + $slack - $mean)}]
          set limit [expr {$period - $uncertainty(max) - ($boundary - $mean)}]
        } else {
          set used [expr {$mean + $uncertainty(min) - ($boundary - $slack)}]
          set limit [expr {$mean + $uncertainty(min) - $boundary}]
        }
        if {$side eq "max"} {
          if {$share eq "" || $used > $share} { set share $used }
          if {$room eq "" || $limit < $room} { set room $limit }
        } else {
          if {$share eq "" || $used < $share} { set share $used }
          if {$room eq "" || $limit > $room} { set room $limit }
        }
        if {$worst_slack eq "" || $slack < $worst_slack} { set worst_slack $slack }
      }
      puts $summary [join [list $corner $mode $partition $side pins:$group [ps $share] $edge $direction [ps $worst_slack] [ps $room]] \t]
    }
  }
  say "$partition: pin groups measured"
}
close $summary
say "wrote $out/summary.tsv"
