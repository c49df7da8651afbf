# Test control arrival on the routed top

set started [clock seconds]
proc say {text} {
  puts "controls: [format %4d [expr {[clock seconds] - $::started}]] s  $text"
  flush stdout
}
proc fail {text} {
  puts "controls: FAIL  $text"
  flush stdout
  exit 1
}

# Take the run from the environment
foreach name {CONTROL_CORNER CONTROL_LEFS CONTROL_LIBS CONTROL_DEF CONTROL_SPEF CONTROL_SDC
              CONTROL_LIMIT_NS CONTROL_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
  set [string tolower [string range $name 8 end]] [string trim $::env($name)]
}
if {![string is double -strict $limit_ns] || $limit_ns <= 0} { fail "limit $limit_ns ns is no positive number" }
set limit [expr {$limit_ns * 1e-9}]
file mkdir $out
say "corner $corner, limit $limit_ns ns, layout $def"

# Check every input before the long reads
foreach path [list {*}$lefs {*}$libs $def $spef $sdc] {
  if {![file readable $path]} { fail "cannot read $path" }
}

# Check that the Liberty files are those of the corner
# A kit file names its corner between underscores, a partition view at the end.
set kit_views 0
set partition_views 0
foreach lib $libs {
  set tail [file tail $lib]
  if {[regexp -nocase {^dstt_port_([a-z]+)\.lib} $tail -> lib_corner]} {
    incr partition_views
  } elseif {[regexp {_(SS|TT|FF)_} $tail -> lib_corner]} {
    incr kit_views
  } else {
    continue
  }
  if {![string equal -nocase $lib_corner $corner]} { fail "$tail is not of corner $corner" }
}
if {$kit_views == 0 || $partition_views != 1} {
  fail "corner $corner has $kit_views kit Liberty files and $partition_views partition views, needs some and 1"
}

# Read the layout and its wires
suppress_msg 1212
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} { fail "read_liberty $lib: $message" }
}
if {[catch {read_def $def} message]} { fail "read_def $def: $message" }
sta::redirect_string_begin
set spef_error [catch {read_spef $spef} message]
set spef_text [sta::redirect_string_end]
if {$spef_error} { fail "read_spef $spef: $message" }
set spef_warnings [lsearch -all -inline -regexp [split $spef_text \n] {WARNING|ERROR}]
say "read [llength $libs] Liberty files, the layout and its SPEF"

# Time the constraints' flow mode, which bounds both controls, on the built tree
set ::SIGNOFF_MODE flow
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { fail "read_sdc $sdc: $message" }
set_propagated_clock [all_clocks]
say "read $sdc in mode flow"

# Sort the pins that each control must reach
# Scan flops and clock gates are told apart by cell name, and a cell of any other
# name with a scan or test enable fails the check rather than go untimed.
set targets(scan_en) {}
set targets(test_mode) {}
set counts [dict create]
set partitions [get_cells -quiet -filter "ref_name == dstt_port" *]
if {$partitions eq ""} { fail "no partition instance in the layout" }
foreach cell $partitions {
  foreach signal {scan_en test_mode} {
    set pin [get_pins -quiet [get_full_name $cell]/$signal]
    if {$pin eq ""} { fail "partition [get_full_name $cell] has no pin $signal" }
    lappend targets($signal) $pin
    dict incr counts "$signal partition"
  }
}
foreach pin [get_pins -quiet {*/SE */TE}] {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match SDF* $reference]} {
    lappend targets(scan_en) $pin
    dict incr counts "scan_en flop"
  } elseif {[string match ICG* $reference]} {
    lappend targets(test_mode) $pin
    dict incr counts "test_mode gate"
  } else {
    fail "[get_full_name $pin] of $reference is an enable of no known kind"
  }
}
say "found [llength $targets(scan_en)] scan enable and [llength $targets(test_mode)] test enable pins"
foreach signal {scan_en test_mode} {
  if {[llength $targets($signal)] == 0} { fail "no pin for $signal in the layout" }
  if {[get_ports -quiet $signal] eq ""} { fail "no port $signal" }
}

# Note the drivers without wires, which would time a net as if it had none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "unparsed annotation report"
}
set bare [dict create]
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match Found* $name]} { dict set bare $name 1 }
}

# Fail on a SPEF that does not match the layout
set failures 0
if {[llength $spef_warnings] > 0} {
  say "FAIL  $corner SPEF gives [llength $spef_warnings] warnings: [lrange $spef_warnings 0 2]"
  incr failures
}

# Measure each control at every pin that it reaches
set table [open $out/arrivals.tsv w]
puts $table [join {corner signal pin arrival_ns} \t]
foreach signal {scan_en test_mode} {
  set wanted [dict create]
  foreach pin $targets($signal) { dict set wanted [get_full_name $pin] 1 }
  set arrivals [dict create]
  set drivers [dict create]
  set others 0
  set ends [find_timing_paths -from [get_ports $signal] -path_delay max \
              -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    if {![dict exists $wanted $name]} {
      incr others
      continue
    }
    set arrival [$end data_arrival_time]
    if {![dict exists $arrivals $name] || $arrival > [dict get $arrivals $name]} {
      dict set arrivals $name $arrival
    }
    foreach point [get_property $end points] {
      set pin [$point pin]
      if {[get_property $pin direction] eq "output" || [get_full_name $pin] eq $signal} {
        dict set drivers [get_full_name $pin] 1
      }
    }
  }

  # Fail on pins that no path reaches, on nets of the tree without wires and on late pins
  set faults 0
  set missing [lmap name [dict keys $wanted] { if {[dict exists $arrivals $name]} continue; set name }]
  if {[llength $missing] > 0} {
    say "FAIL  $corner $signal reaches [dict size $arrivals] of [dict size $wanted] pins, not [lrange $missing 0 4]"
    incr faults
  }
  set unwired [lmap name [dict keys $drivers] { if {![dict exists $bare $name]} continue; set name }]
  if {[llength $unwired] > 0} {
    say "FAIL  $corner $signal tree has [llength $unwired] drivers without wires in the SPEF: [lrange $unwired 0 4]"
    incr faults
  }
  if {[dict size $arrivals] == 0} {
    say "FAIL  $corner $signal reaches none of its pins"
    incr failures [incr faults]
    continue
  }
  set worst_pin ""
  set worst -1
  set over 0
  dict for {name arrival} $arrivals {
    puts $table [join [list $corner $signal $name [format %.4f [expr {$arrival * 1e9}]]] \t]
    if {$arrival > $limit} { incr over }
    if {$arrival > $worst} {
      set worst $arrival
      set worst_pin $name
    }
  }
  if {$over > 0} { incr faults }

  # Report the worst pin against the limit
  set kinds [lmap kind {flop gate partition} {
    if {![dict exists $counts "$signal $kind"]} continue
    string cat [dict get $counts "$signal $kind"] " " [dict get {flop "scan flops" gate "clock gates" partition "partition pins"} $kind]
  }]
  say [format "%s %s %-9s worst arrival %.3f ns at %s, %d of %d pins reached (%s), %d drivers, %d over %s ns, %d other endpoints" \
         [expr {$faults > 0 ? "FAIL " : "pass "}] $corner $signal [expr {$worst * 1e9}] $worst_pin \
         [dict size $arrivals] [dict size $wanted] [join $kinds {, }] [dict size $drivers] $over $limit_ns $others]
  incr failures $faults
}
close $table
say "wrote $out/arrivals.tsv"
if {$failures > 0} { fail "$failures faults at corner $corner" }
say "PASS  $corner: both controls within $limit_ns ns at every pin"
