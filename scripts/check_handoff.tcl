# Hand-off timing check

package require json
set started [clock seconds]
proc say {text} {
  puts "check-handoff: [format %4d [expr {[clock seconds] - $::started}]] s  $text"
  flush stdout
}
proc fail {text} {
  puts "check-handoff: FAIL $text"
  flush stdout
  exit 1
}

# Take the run from the environment
foreach name {CHECK_LEVEL CHECK_MODE CHECK_CORNER CHECK_LIBS CHECK_NETLIST CHECK_SPEF CHECK_SDC
              CHECK_REPORT CHECK_TOLERANCE CHECK_TOLERANCE_PCT CHECK_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
  set [string tolower [string range $name 6 end]] $::env($name)
}
set run "$level $mode $corner"
file mkdir $out
say "$run with [file tail $sdc]"

# Check every input before the long reads
foreach path [list {*}$libs $netlist $spef $sdc $report] {
  if {![file readable $path]} { fail "cannot read $path" }
}

# Read the cells, the memories and the partition's views, then the netlist and its wires
suppress_msg 1212
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} { fail "read_liberty $lib: $message" }
}
read_verilog $netlist
if {![link_design $level]} { fail "$level does not link" }
if {[catch {read_spef $spef} message]} { fail "read_spef $spef: $message" }
with_output_to_variable annotation { report_parasitic_annotation }
set unannotated ?
set partial ?
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
say "linked $level with [llength [get_cells *]] cells; drivers without wires $unannotated, partly annotated $partial"

# Read the hand-off constraints alone
if {[catch {read_sdc $sdc} message]} { fail "read_sdc $sdc: $message" }

# List every endpoint without a check, and every other gap that check_setup finds
check_setup -verbose > $out/check_setup.txt
set channel [open $out/check_setup.txt]
set findings {}
foreach line [split [read $channel] \n] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*?)\.?$} $line -> kind]} {
    dict set findings $kind {}
  } elseif {[regexp {^\s+(\S+)} $line -> name] && [dict size $findings]} {
    dict lappend findings $kind $name
  }
}
close $channel

# Tell whether a set_max_delay times the paths to or from a pin or port
proc bounded {name direction} {
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  if {$object eq ""} { return 0 }
  foreach end [find_timing_paths -path_delay max $direction $object] {
    if {[$end slack] < 1e29} { return 1 }
  }
  return 0
}

# Count an endpoint or input that a set_max_delay alone times as constrained,
# as sign-off does for the asynchronous resets, and every other finding as a gap
set unconstrained 0
set warnings 0
set bounded_names {}
dict for {kind names} $findings {
  if {[string match "*unconstrained endpoint*" $kind] || [string match "*missing set_input_delay*" $kind]} {
    set direction [expr {[string match "*endpoint*" $kind] ? "-to" : "-from"}]
    foreach name $names {
      if {[bounded $name $direction]} {
        lappend bounded_names $name
      } elseif {[string match "*endpoint*" $kind]} {
        incr unconstrained
      } else {
        incr warnings
      }
    }
  } else {
    incr warnings [expr {max(1, [llength $names])}]
  }
}
say "check_setup: $unconstrained unconstrained endpoints, $warnings other gaps, timed by set_max_delay alone: [lsort -unique $bounded_names]"

# Find the worst slack of a side as slack and endpoint
proc worst {side} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [$end slack]
    if {$slack > 1e29} continue
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $end endpoint]]]
    }
  }
  return $found
}
proc ps {time} { format %.1f [expr {$time * 1e12}] }

# Compare the worst setup and hold slack with sign-off's at this mode and corner
# Sign-off extracts the wires afresh with another engine, so a gap of a few ps,
# and about 1% on the long paths of shift mode, comes from the wires alone.
set channel [open $report]
set figures [dict get [json::json2dict [read $channel]] figures]
close $channel
set summary [open $out/summary.tsv w]
set problems {}
foreach {side kind} {max setup min hold} {
  set found [worst $side]
  if {$found eq ""} { fail "no $kind path on $level" }
  lassign $found slack endpoint
  set key ${kind}_slack_${mode}_${corner}_ns
  if {![dict exists $figures $key]} { fail "sign-off report gives no $key" }
  set judged [expr {[dict get $figures $key] * 1e-9}]
  set gap [expr {($slack - $judged) * 1e12}]
  puts $summary [join [list $level $mode $corner $kind [ps $slack] [ps $judged] [format %.1f $gap] $endpoint] \t]
  say "$kind [ps $slack] ps against sign-off's [ps $judged] ps ([format %+.1f $gap]) at $endpoint"
  if {$slack < 0} { lappend problems "$kind misses by [ps [expr {-$slack}]] ps" }
  set allowed [expr {max($tolerance, $tolerance_pct / 100.0 * abs($judged) * 1e12)}]
  if {abs($gap) > $allowed} {
    lappend problems "$kind lies [format %.1f $gap] ps from sign-off's, over [format %.1f $allowed] ps"
  }
}
puts $summary [join [list $level $mode $corner unconstrained $unconstrained - - -] \t]
puts $summary [join [list $level $mode $corner check_setup $warnings - - -] \t]
close $summary
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/setup_worst.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/hold_worst.rpt

# Judge the run
if {$unconstrained > 0} { lappend problems "$unconstrained unconstrained endpoints, see $out/check_setup.txt" }
if {$warnings > 0} { lappend problems "$warnings other gaps in check_setup, see $out/check_setup.txt" }
foreach problem $problems {
  puts "check-handoff: FAIL $run: $problem"
}
if {[llength $problems]} { exit 1 }
puts "check-handoff: PASS $run"
