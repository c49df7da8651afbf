# Layout flow check of one level

set level $::env(FLOW_LEVEL)
set stage $::env(FLOW_STAGE)
set failures 0
set skipped {}

proc report {ok what} {
  upvar #0 failures failures
  if {$ok} {
    puts "flow: pass  $what"
  } else {
    puts "flow: FAIL  $what"
    incr failures
  }
}

proc skip {what why} {
  upvar #0 skipped skipped
  puts "flow: skip  $what: $why"
  lappend skipped $what
}

proc finish {} {
  upvar #0 failures failures skipped skipped
  if {[llength $skipped] > 0} {
    puts "flow: skipped [join $skipped {, }]"
  }
  if {$failures > 0} {
    puts "flow: $failures checks failed"
    exit 1
  }
  puts "flow: all checks of the stages that exist passed"
  exit 0
}

# Stage order of the flow
set stages {2_floorplan 3_place 4_cts 5_route 6_final}
set stage_index [lsearch $stages $stage]
if {$stage_index < 0} {
  puts "flow: FAIL  unknown stage $stage"
  exit 1
}
set placed [expr {$stage_index >= 1}]
set clocked [expr {$stage_index >= 2}]
set routed [expr {$stage_index >= 3}]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
puts "flow: $level at stage $stage from $::env(FLOW_DEF), constraints in mode $mode"

# Read the libraries and the layout
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(FLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]

# Load the wires ahead of the constraints
# The port delays count from the mean clock arrival at the registers, which the
# constraints measure on the built tree as they are read.
source $::env(FLOW_RC)
set wires "none"
if {$routed && $stage eq "6_final" && [file exists $::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
  set wires "from [file tail $::env(FLOW_SPEF)]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $::env(FLOW_RC_RULES)} message]} {
    report 0 "no parasitics from the routed layout: $message"
    finish
  }
  set wires "extracted"
} elseif {$placed} {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
if {$clocked} {
  set ::clock_tree_built 1
}

# Read the constraints, catching every warning they raise
sta::redirect_string_begin
set sdc_error ""
if {[catch {read_sdc $::env(FLOW_SDC)} message]} {
  set sdc_error $message
}
set sdc_text [sta::redirect_string_end]
set sdc_warnings {}
foreach line [split $sdc_text "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend sdc_warnings [string trim $line]
  }
}
report [expr {$sdc_error eq "" && [llength $sdc_warnings] == 0}] \
  "$::env(FLOW_SDC) reads without warnings ([llength $sdc_warnings] warnings) $sdc_error [lrange $sdc_warnings 0 4]"

# Look in the flow's own logs for constraints that matched nothing
set unmatched {}
set log_count 0
foreach log [lsort [glob -nocomplain [file join $::env(FLOW_LOGS) *.log]]] {
  incr log_count
  set source [open $log]
  foreach line [split [read $source] "\n"] {
    if {[regexp {WARNING STA-\d+\].*not found} $line]} {
      lappend unmatched "[file tail $log]: [string trim $line]"
    }
  }
  close $source
}
if {$log_count == 0} {
  report 0 "no flow logs in $::env(FLOW_LOGS)"
} else {
  report [expr {[llength $unmatched] == 0}] \
    "no object that matched nothing in $log_count flow logs ([llength $unmatched] warnings) [lrange $unmatched 0 2]"
}

# Find endpoints without constraints
if {$clocked} {
  set_propagated_clock [all_clocks]
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_text [sta::redirect_string_end]

# Scan data inputs stay open until the stitch after global placement
set setup_faults {}
set open_scan 0
set bounded_only 0
foreach line [split $setup_text "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
    continue
  }
  if {!$placed && [regexp {^(.*)/SI$} $line -> inst_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $inst_name]]
    }
    if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_scan
      continue
    }
  }
  # Count an endpoint that only a path delay bounds as constrained, because check_setup
  # looks at clock checks alone and lists the synchronizers of asynchronous inputs
  set pins [get_pins -quiet $line]
  if {[llength $pins] == 1} {
    set bounded [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    if {[llength $bounded] > 0 && [[lindex $bounded 0] is_path_delay]} {
      incr bounded_only
      continue
    }
  }
  lappend setup_faults $line
}
if {$bounded_only > 0} {
  puts "flow: note  $bounded_only endpoints bounded by a path delay alone"
}
if {$open_scan > 0} {
  puts "flow: note  $open_scan open scan data inputs, to be stitched in placement"
}
report [expr {[llength $setup_faults] == 0}] \
  "every endpoint constrained, no clock missing or looped ([llength $setup_faults] findings of check_setup) [lrange $setup_faults 0 4]"

# Count supply pins left off their nets
set supply_pins 0
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report [expr {$supply_pins > 0 && [llength $open_pins] == 0}] \
  "$supply_pins supply pins on their nets ([llength $open_pins] open) [lrange $open_pins 0 3]"

if {!$placed} {
  skip "placement, slack, routing and DRC" "not placed yet"
  finish
}

# Check the placement of cells and macros
set placement_error ""
sta::redirect_string_begin
if {[catch {check_placement -verbose} message]} {
  set placement_error $message
}
set placement_text [string trim [sta::redirect_string_end]]
report [expr {$placement_error eq ""}] "check_placement is clean $placement_error [string range $placement_text 0 400]"

# Check macros against the core and each other, since check_placement passes over fixed macros
set core [$block getCoreArea]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend macro_faults "[$inst getName] not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "[$inst getName] outside the core"
  }
  lappend macros $inst
}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "[$first getName] overlaps [$second getName]"
    }
  }
}
report [expr {[llength $macro_faults] == 0}] \
  "[llength $macros] macros placed inside the core without overlap [lrange $macro_faults 0 2]"

# Find nets without wires once the layout is routed
if {$routed} {
  set unrouted {}
  set signal_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  report [expr {[llength $unrouted] == 0}] \
    "$signal_nets signal nets routed ([llength $unrouted] without wires) [lrange $unrouted 0 3]"

  # Count the router's own DRC markers
  set drc_report $::env(FLOW_DRC)
  if {![file exists $drc_report]} {
    report 0 "no router DRC report $drc_report"
  } else {
    set source [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $source]]
    close $source
    report [expr {$markers == 0}] "router DRC report [file tail $drc_report]: $markers violations"
  }
} else {
  skip "unrouted nets and router DRC" "not routed yet"
}

if {!$clocked} {
  puts "flow: note  clocks are ideal before the clock tree"
}

# Read the level's waived slacks from the pending list
set waived [dict create]
if {[file exists $::env(FLOW_PENDING)]} {
  set source [open $::env(FLOW_PENDING)]
  foreach line [split [read $source] "\n"] {
    if {[regexp "^\\s*$level\\.flow\\.(\\S+)\\s+(.*)$" $line -> kind reason]} {
      if {$kind ni {setup hold}} {
        report 0 "pending row $level.flow.$kind: the kind must be setup or hold"
        continue
      }
      dict set waived $kind [string trim $reason]
    }
  }
  close $source
}
puts "flow: note  pending rows $level.flow.setup and $level.flow.hold, then a reason, waive negative slack"

# Check the worst slack of each kind against the pending list
# Setup is judged at the slow corner, and hold at both once the clock tree
# is built, because the flow repairs hold only with the tree.
set judged {setup max slow}
if {$clocked} {
  lappend judged hold min {slow fast}
} else {
  skip "hold slack" "no clock tree yet"
}
foreach {kind path_delay corners} $judged {
  set slack 1.0
  set worst_corner ""
  foreach corner $corners {
    set corner_slack [sta::worst_slack_scene [sta::find_scene $corner] $path_delay]
    puts [format "flow: note  %s slack %.1f ps at the %s corner" $kind [expr {$corner_slack * 1e12}] $corner]
    if {$corner_slack < $slack} {
      set slack $corner_slack
      set worst_corner $corner
    }
  }
  set slack_ps [expr {$slack * 1e12}]
  set text [format "worst %s slack %.1f ps at the %s corner, wires %s" $kind $slack_ps $worst_corner $wires]
  if {$slack_ps >= 0 && [dict exists $waived $kind]} {
    report 0 "$text, but the pending row $level.flow.$kind is still listed"
  } elseif {$slack_ps >= 0} {
    report 1 $text
  } elseif {[dict exists $waived $kind]} {
    puts "flow: pending  $text, listed as $level.flow.$kind: [dict get $waived $kind]"
  } else {
    report 0 "$text, and no pending row $level.flow.$kind"
    report_checks -path_delay $path_delay -corner $worst_corner -format end -group_path_count 5
  }
}

finish
