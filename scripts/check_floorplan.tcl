# Floorplan and scan check

set level $::env(CHECK_LEVEL)
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report {ok what} {
  upvar failures failures
  if {$ok} {
    puts "check: pass  $what"
  } else {
    puts "check: FAIL  $what"
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Read the flow's settings from the level's config.mk
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
puts "check: $level, [$block getName] from $::env(CHECK_DEF)"

# Routing layers
set top_layer [expr {$level eq "port" ? "M6" : "M7"}]
report [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
  "signal routing ends on $top_layer (MAX_ROUTING_LAYER = [dict get $settings MAX_ROUTING_LAYER])"
set top_number [string range $top_layer 1 end]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[regexp {^M(\d+)$} $layer -> number] && $number > $top_number
          && [$bterm getSigType] ni {POWER GROUND}} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
report [expr {[llength $high_pins] == 0}] "no signal pin above $top_layer [lrange $high_pins 0 4]"

# Utilization of the partition core by cells, taps and macros
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$level eq "port"} {
  set target 62.0
  set tolerance 3.0
  report [expr {abs($utilization - $target) <= $tolerance}] \
    [format "utilization %.1f%% within %.0f +- %.0f%%" $utilization $target $tolerance]
} else {
  puts [format "check: note  utilization %.1f%% (no target at the top)" $utilization]
}

# Every cell and macro placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
report [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"

# Macro orientation, never turned by 90 degrees
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
report [expr {[llength $turned] == 0}] "[llength $macros] macros, none turned by 90 degrees $turned"

# Macro halos free of cells
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set keep_lx [expr {[$box xMin] - $halo_x}]
  set keep_ly [expr {[$box yMin] - $halo_y}]
  set keep_ux [expr {[$box xMax] + $halo_x}]
  set keep_uy [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $keep_lx && [$cell_box xMin] < $keep_ux
        && [$cell_box yMax] > $keep_ly && [$cell_box yMin] < $keep_uy} {
      lappend intruders "[$cell getName] at [$inst getName]"
    }
  }
}
report [expr {[llength $intruders] == 0}] \
  "no cell inside a macro halo of [dict get $settings MACRO_ROWS_HALO_X] x [dict get $settings MACRO_ROWS_HALO_Y] um [lrange $intruders 0 2]"

# Gaps between macros: abutted, or wide enough for tapped rows
# At the top the partitions' channels must be plain and at most 12 um.
set least_row 14.0
set widest_channel 12.0
set narrow {}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set b [$second getBBox]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      lappend narrow "[$first getName] overlaps [$second getName]"
      continue
    }
    if {$overlap_y > 0} {
      set gap [um [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]]
      set halo [dict get $settings MACRO_ROWS_HALO_X]
    } elseif {$overlap_x > 0} {
      set gap [um [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]]
      set halo [dict get $settings MACRO_ROWS_HALO_Y]
    } else {
      continue
    }
    if {$level eq "port" && $gap > 2 * $halo && $gap < 2 * $halo + $least_row} {
      lappend narrow [format "%s to %s %.2f um" [$first getName] [$second getName] $gap]
    }
  }
}
if {$level eq "top"} {
  set row [lsort -integer -index 0 [lmap inst $macros {list [[$inst getBBox] xMin] $inst}]]
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [lindex $row [expr {$index - 1}] 1]
    set east [lindex $row $index 1]
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$gap > $widest_channel} {
      lappend narrow [format "%s to %s %.2f um" [$west getName] [$east getName] $gap]
    }
  }
  report [expr {[llength $narrow] == 0}] "channels between partitions at most $widest_channel um [lrange $narrow 0 2]"
} else {
  report [expr {[llength $narrow] == 0}] \
    "macro gaps abutted or at least $least_row um of rows between halos [lrange $narrow 0 2]"
}

# Macro pin edges facing the logic, never the core edge
set facing_edge {}
foreach inst $macros {
  if {![regexp {^fake} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  if {[llength $pin_x] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
  set west_side [expr {$mean < ([$box xMin] + [$box xMax]) / 2.0}]
  set pin_side_x [expr {$west_side ? [$box xMin] : [$box xMax]}]
  set edge_x [expr {$west_side ? [$core xMin] : [$core xMax]}]
  if {abs($pin_side_x - $edge_x) < $halo_x + $dbu} {
    lappend facing_edge [$inst getName]
  }
}
report [expr {[llength $facing_edge] == 0}] "macro pin edges face the logic [lrange $facing_edge 0 2]"

# Pin sides
set die [$block getDieArea]
proc pin_side {bterm die} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [list north [expr {[$die yMax] - $y}]] [list south [expr {$y - [$die yMin]}]] \
    [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]]]
  return [lindex [lsort -integer -index 1 $distances] 0 0]
}
proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
if {$level eq "port"} {
  set plan {north {ing_* t5g_time* cfg_* clk rst_n scan_* test_mode} south {m_axis_*}}
} else {
  set plan {north {s_axis_* t5g_time*} south {mac*} \
    west {apb_* clk pclk rst_n presetn scan_* test_mode}}
}
set misplaced {}
set unplanned {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $plan {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {$wanted eq ""} {
    lappend unplanned $name
    continue
  }
  incr checked
  set side [pin_side $bterm $die]
  if {$side ne $wanted} {
    lappend misplaced "$name on $side"
  }
}
report [expr {[llength $misplaced] == 0 && [llength $unplanned] == 0}] \
  "$checked pins on their planned edges [lrange $misplaced 0 4] [lrange $unplanned 0 4]"

# Clock pin at the centre of the partition's north edge
if {$level eq "port"} {
  set clock_offset [um [expr {[pin_x [$block findBTerm clk]] - ([$die xMin] + [$die xMax]) / 2}]]
  report [expr {abs($clock_offset) < 1.0}] [format "clk %.2f um from the north edge's centre" $clock_offset]
}

# MAC ports under their partitions, in MAC order
if {$level eq "top"} {
  set stray {}
  for {set port 0} {$port < 6} {incr port} {
    set partition [$block findInst "u_port$port"]
    if {$partition eq "NULL"} {
      lappend stray "no u_port$port"
      continue
    }
    set box [$partition getBBox]
    foreach bterm [$block getBTerms] {
      if {[string match "mac${port}_*" [$bterm getName]]} {
        set x [pin_x $bterm]
        if {$x < [$box xMin] || $x > [$box xMax]} {
          lappend stray [$bterm getName]
        }
      }
    }
  }
  report [expr {[llength $stray] == 0}] "mac<n> pins under partition n [lrange $stray 0 4]"
}

# Scan chains: follow each scan input through SI and QN to a scan output
proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc next_scan_flops {net} {
  set next {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend next $inst
      } elseif {[repeater $inst]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $next
}
proc reaches_port {net port_name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port_name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [repeater $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL" && [reaches_port [$output getNet] $port_name]} {
        return 1
      }
    }
  }
  return 0
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      return "none"
    }
    set net [$input getNet]
  }
  return "none"
}
set chains [expr {$level eq "port" ? {0 1 2 3} : {4 5}}]
set on_chain [dict create]
set chain_faults {}
foreach chain $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    lappend chain_faults "no scan_in\[$chain\]"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set clocks [dict create]
  set last ""
  while {1} {
    set next [next_scan_flops $net]
    if {[llength $next] != 1} {
      break
    }
    set last [lindex $next 0]
    if {[dict exists $on_chain [$last getName]]} {
      lappend chain_faults "chain $chain loops at [$last getName]"
      break
    }
    dict set on_chain [$last getName] $chain
    dict set clocks [clock_root $last] 1
    incr length
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set ends [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]"]}]
  if {!$ends} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[dict size $clocks] > 1} {
    lappend chain_faults "chain $chain mixes clocks [dict keys $clocks]"
  }
  if {$last ne "" && [regexp {sync.*stage\[0\]} [$last getName]]} {
    lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
  }
  puts "check: note  chain $chain holds $length scan flops on [dict keys $clocks]"
}
set scan_flops 0
set off_chain {}
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  }
}
set plain_flops 0
foreach inst $cells {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
report [expr {[llength $chain_faults] == 0}] "[llength $chains] scan chains from scan_in to scan_out $chain_faults"
report [expr {[llength $off_chain] == 0 && $plain_flops == 0}] \
  "all $scan_flops scan flops on a chain, $plain_flops flops without scan [lrange $off_chain 0 2]"

if {$failures > 0} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all checks passed"
