# Scan chain reorder on the clock tree

# Share the settings and tree measurements with the procs below, since the flow
# sources this script inside a proc
global scan_dbu scan_corner scan_skew_limit scan_skew_weight tree_parent tree_kids tree_flops tree_early tree_late \
  flop_early flop_late flop_net tree_branches tree_count tree_x tree_y tree_sum_early tree_sum_late tree_mean_early tree_mean_late

set block [ord::get_db_block]
set db [ord::get_db]
set scan_dbu [$block getDbUnitsPerMicron]
set scan_corner [lindex $::env(CORNERS) end]

# Never end a chain on the first stage of a synchronizer
set sync_pattern {sync[./]stage\\?\[0\\?\]}
if {[info exists ::env(SCAN_SYNC_PATTERN)]} {
  set sync_pattern $::env(SCAN_SYNC_PATTERN)
}

# Weigh a link between groups: um of wire for each ps of predicted skew past the limit
set scan_skew_limit 10.0
set scan_skew_weight 10.0

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [expr {[is_buffer $inst] || [is_inverter $inst]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $::scan_dbu}] [expr {double($y) / $::scan_dbu}]]
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scan_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scan_dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Give the early and late arrival of a clock's rising edge at a pin
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene $::scan_corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "scan: no arrival of $clock at [get_full_name $pin] at corner $::scan_corner"
  }
  return [list $early $late]
}

# Find the net that a scan input drives, behind its port buffer if it has one
# A repair buffer behind the port is no end of the chain: it goes with the old link.
proc scan_input_net {block port_name} {
  set net [[$block findBTerm $port_name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [string match *input* [$inst getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Find the buffer that drives a scan output port
proc scan_output_buffer {block port_name} {
  set driver [net_driver [[$block findBTerm $port_name] getNet]]
  if {$driver eq "" || ![is_buffer [$driver getInst]]} {
    error "scan: $port_name is not driven by a buffer"
  }
  return [$driver getInst]
}

# Follow a net through buffers and inverters to the scan inputs and scan output buffers it feeds
# The placement repair may rebuffer a link with a pair of inverters. A link with
# an odd number of them would change the chain's polarity once restitched.
proc scan_loads {net out_buffer} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq $out_buffer || [is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        if {$inverted} {
          error "scan: the link into [$inst getName] passes an odd number of inverters"
        }
        lappend found $iterm
      } elseif {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [is_inverter $inst]}]]
      }
    }
  }
  return $found
}

# Trace a chain from its input net to its output buffer
proc trace_chain {block start_net out_buffer} {
  set members {}
  set net $start_net
  set seen [dict create]
  while {1} {
    set loads [scan_loads $net $out_buffer]
    if {[llength $loads] != 1} {
      error "scan: chain from [$start_net getName] splits or stops after [llength $members] flops"
    }
    set inst [[lindex $loads 0] getInst]
    if {$inst eq $out_buffer} {
      return $members
    }
    if {[dict exists $seen [$inst getName]]} {
      error "scan: chain from [$start_net getName] loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan: [$inst getName] on the chain from [$start_net getName] drives nothing"
    }
  }
}

# Collect the buffers and inverters between a scan load and the flop or port that feeds it
proc path_buffers {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      break
    }
    lappend buffers [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $buffers
}

# Walk a clock from its port through the tree, noting each net's parent and scan flops
proc walk_tree {block port_name clock} {
  global tree_parent tree_kids tree_flops tree_early tree_late
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "scan: no clock port $port_name"
  }
  set root [[$port getNet] getName]
  set tree_parent($root) ""
  set tree_kids($root) {}
  set tree_early($root) 0.0
  set tree_late($root) 0.0
  set tree_flops($root) {}
  set nets [list [$port getNet]]
  set flops {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend tree_flops([$net getName]) $inst
          lappend flops $inst
        }
        continue
      }
      if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set child [$output getNet]
        if {![$output isOutputSignal] || $child eq "NULL" || [info exists tree_parent([$child getName])]} {
          continue
        }
        set name [$child getName]
        set tree_parent($name) [$net getName]
        lappend tree_kids([$net getName]) $name
        set tree_kids($name) {}
        set tree_flops($name) {}
        lassign [clock_arrival [get_pins [$inst getName]/[[$output getMTerm] getName]] $clock] \
          tree_early($name) tree_late($name)
        lappend nets $child
      }
    }
  }
  return [list $root $flops]
}

# Sum the flops, place and arrival below each tree net, and list the nets that hold flops
proc summarize_tree {net} {
  global tree_kids tree_flops tree_branches tree_count tree_x tree_y tree_sum_early tree_sum_late
  set tree_count($net) 0
  foreach total {tree_x tree_y tree_sum_early tree_sum_late} {
    set ${total}($net) 0.0
  }
  foreach inst $tree_flops($net) {
    lassign [location $inst] x y
    incr tree_count($net)
    set tree_x($net) [expr {$tree_x($net) + $x}]
    set tree_y($net) [expr {$tree_y($net) + $y}]
    set tree_sum_early($net) [expr {$tree_sum_early($net) + $::flop_early([$inst getName])}]
    set tree_sum_late($net) [expr {$tree_sum_late($net) + $::flop_late([$inst getName])}]
  }
  set tree_branches($net) {}
  foreach child $tree_kids($net) {
    summarize_tree $child
    if {$tree_count($child) == 0} {
      continue
    }
    lappend tree_branches($net) $child
    incr tree_count($net) $tree_count($child)
    foreach total {tree_x tree_y tree_sum_early tree_sum_late} {
      set ${total}($net) [expr {[set ${total}($net)] + [set ${total}($child)]}]
    }
  }
}

proc centre {net} {
  return [list [expr {$::tree_x($net) / $::tree_count($net)}] [expr {$::tree_y($net) / $::tree_count($net)}]]
}

# Predict the hold skew from one flop to the next: the capture's late arrival below
# their common tree net against the launch's early arrival below it
proc link_skew {launch capture} {
  global tree_parent flop_net flop_early flop_late tree_early tree_late
  set above [dict create]
  for {set net $flop_net($launch)} {$net ne ""} {set net $tree_parent($net)} {
    dict set above $net 1
  }
  for {set net $flop_net($capture)} {![dict exists $above $net]} {set net $tree_parent($net)} {}
  return [expr {($flop_late($capture) - $tree_late($net)) - ($flop_early($launch) - $tree_early($net))}]
}

# Cost of a link from one branch to another below a tree net
proc branch_cost {net from to} {
  global tree_mean_early tree_mean_late tree_early tree_late scan_skew_limit scan_skew_weight
  set skew [expr {($tree_mean_late($to) - $tree_late($net)) - ($tree_mean_early($from) - $tree_early($net))}]
  return [expr {[distance [centre $from] [centre $to]] + $scan_skew_weight * max(0.0, $skew - $scan_skew_limit)}]
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    set rest [lsearch -all -inline -not -exact $items $item]
    foreach tail [permutations $rest] {
      lappend result [concat [list $item] $tail]
    }
  }
  return $result
}

# Order the branches below a net from an entry point to an exit point
# Up to seven branches are ordered exactly, more by nearest branch first.
proc order_branches {net branches entry exit} {
  if {[llength $branches] <= 7} {
    set best ""
    foreach order [permutations $branches] {
      set cost [expr {[distance $entry [centre [lindex $order 0]]] + [distance [centre [lindex $order end]] $exit]}]
      for {set i 1} {$i < [llength $order]} {incr i} {
        set cost [expr {$cost + [branch_cost $net [lindex $order [expr {$i - 1}]] [lindex $order $i]]}]
      }
      if {$best eq "" || $cost < $best} {
        set best $cost
        set best_order $order
      }
    }
    return $best_order
  }
  set order {}
  set left $branches
  set point $entry
  set previous ""
  while {[llength $left] > 0} {
    set best ""
    foreach branch $left {
      set cost [expr {$previous eq "" ? [distance $point [centre $branch]] : [branch_cost $net $previous $branch]}]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set next $branch
      }
    }
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set previous $next
  }
  return $order
}

# Order a group's flops from the entry point, nearest first with a pull to the exit
proc order_group {flops entry exit} {
  set order {}
  set point $entry
  while {[llength $flops] > 0} {
    set best ""
    foreach inst $flops {
      set here [location $inst]
      set cost [expr {[distance $point $here] - 0.3 * [distance $here $exit]}]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set next $inst
      }
    }
    lappend order $next
    set flops [lsearch -all -inline -not -exact $flops $next]
    set point [location $next]
  }
  return $order
}

# Visit the tree depth first, so that a group's flops stay together and a link
# between groups crosses as little of the tree as it can
proc tree_order {net entry exit} {
  global tree_flops tree_branches
  set branches $tree_branches($net)
  if {[llength $tree_flops($net)] > 0} {
    if {[llength $branches] == 0} {
      return [order_group $tree_flops($net) $entry $exit]
    }
    error "scan: clock net $net drives scan flops and tree cells"
  }
  if {[llength $branches] == 1} {
    return [tree_order [lindex $branches 0] $entry $exit]
  }
  set result {}
  set order [order_branches $net $branches $entry $exit]
  for {set i 0} {$i < [llength $order]} {incr i} {
    set next [expr {$i + 1 < [llength $order] ? [centre [lindex $order [expr {$i + 1}]]] : $exit}]
    set part [tree_order [lindex $order $i] $entry $next]
    set result [concat $result $part]
    set entry [location [lindex $part end]]
  }
  return $result
}

# Count the scan inputs below the hold margin at the fast corner
proc hold_misses {flops} {
  set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
  set misses 0
  foreach inst $flops {
    set slack [get_property [get_pins [$inst getName]/SI] slack_min]
    if {$slack ne "INF" && $slack < $margin} {
      incr misses
    }
  }
  return $misses
}

# Sum the wire of a chain's links as the distance between flops
proc chain_wire {members} {
  set wire 0.0
  for {set i 1} {$i < [llength $members]} {incr i} {
    set wire [expr {$wire + [distance [location [lindex $members [expr {$i - 1}]]] [location [lindex $members $i]]]}]
  }
  return $wire
}

# Group the chains by clock
set chains_by_clock [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign $chain scan_in scan_out clock
  dict lappend chains_by_clock $clock [list $scan_in $scan_out]
}

set total 0
set removed 0
dict for {clock chains} $chains_by_clock {
  array unset tree_parent
  array unset tree_kids
  array unset tree_mean_early
  array unset tree_mean_late
  array unset tree_flops
  array unset tree_early
  array unset tree_late
  array unset flop_early
  array unset flop_late
  array unset flop_net
  array unset tree_branches
  array unset tree_count
  array unset tree_x
  array unset tree_y
  array unset tree_sum_early
  array unset tree_sum_late

  # Measure the built tree at the fast corner
  lassign [walk_tree $block $clock $clock] root domain_flops
  foreach inst $domain_flops {
    set name [$inst getName]
    set flop_net($name) [[$inst findITerm CLK] getNet]
    set flop_net($name) [$flop_net($name) getName]
    lassign [clock_arrival [get_pins $name/CLK] $clock] flop_early($name) flop_late($name)
  }
  summarize_tree $root
  foreach net [array names tree_count] {
    if {$tree_count($net) > 0} {
      set tree_mean_early($net) [expr {$tree_sum_early($net) / $tree_count($net)}]
      set tree_mean_late($net) [expr {$tree_sum_late($net) / $tree_count($net)}]
    }
  }
  set groups 0
  foreach net [array names tree_flops] {
    if {[llength $tree_flops($net)] > 0} {
      incr groups
    }
  }
  puts "scan: [llength $domain_flops] scan flops on $clock in $groups clock groups, [llength $chains] chains"

  # Read the chains as stitched in placement
  set old_chains {}
  set domain_set [dict create]
  foreach inst $domain_flops {
    dict set domain_set [$inst getName] 1
  }
  set on_old 0
  set old_wire 0.0
  foreach chain $chains {
    lassign $chain scan_in scan_out
    set start_net [scan_input_net $block $scan_in]
    set out_buffer [scan_output_buffer $block $scan_out]
    set members [trace_chain $block $start_net $out_buffer]
    foreach inst $members {
      if {![dict exists $domain_set [$inst getName]]} {
        error "scan: [$inst getName] on $scan_in is not clocked by $clock"
      }
    }
    lappend old_chains [list $scan_in $scan_out $start_net $out_buffer $members]
    incr on_old [llength $members]
    set old_wire [expr {$old_wire + [chain_wire $members]}]
  }
  if {$on_old != [llength $domain_flops]} {
    error "scan: the chains on $clock hold $on_old of [llength $domain_flops] scan flops"
  }
  set misses_before [hold_misses $domain_flops]

  # Order the whole domain along the tree, from the first scan input to the last scan output
  set first_in [$block findBTerm [lindex $old_chains 0 0]]
  set last_out [$block findBTerm [lindex $old_chains end 1]]
  set order [tree_order $root [port_location $first_in] [port_location $last_out]]
  if {[llength $order] != [llength $domain_flops] || [llength [lsort -unique $order]] != [llength $order]} {
    error "scan: the tree order on $clock holds [llength $order] of [llength $domain_flops] scan flops"
  }

  # Cut the order into chains of the stitched lengths
  set new_chains {}
  set first 0
  foreach chain $old_chains {
    lassign $chain scan_in scan_out start_net out_buffer members
    set length [llength $members]
    set part [lrange $order $first [expr {$first + $length - 1}]]
    incr first $length

    # Move synchronizer first stages away from the chain's end
    set tail {}
    while {[llength $part] > 1 && [regexp $sync_pattern [[lindex $part end] getName]]} {
      lappend tail [lindex $part end]
      set part [lrange $part 0 end-1]
    }
    set part [concat [lrange $part 0 end-1] $tail [lrange $part end end]]
    lappend new_chains [list $scan_in $scan_out $start_net $out_buffer $part]
  }

  # Disconnect the old links and collect the buffers on them
  set candidates [dict create]
  foreach chain $old_chains {
    lassign $chain scan_in scan_out start_net out_buffer members
    set loads [list [$out_buffer findITerm A]]
    foreach inst $members {
      lappend loads [$inst findITerm SI]
    }
    foreach iterm $loads {
      foreach buffer [path_buffers $iterm] {
        dict set candidates [$buffer getName] $buffer
      }
      $iterm disconnect
    }
  }

  # Remove the buffers left without loads, along with their nets
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name buffer} $candidates {
      set output [[$buffer findITerm Y] getNet]
      set loaded 0
      if {$output ne "NULL"} {
        set loaded [expr {[llength [$output getBTerms]] > 0}]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            set loaded 1
          }
        }
      }
      if {$loaded} {
        continue
      }
      odb::dbInst_destroy $buffer
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      dict unset candidates $name
      incr removed
      set changed 1
    }
  }

  # Stitch scan data from each QN to the next SI, so the chain inverts
  set new_wire 0.0
  set inside 0
  set between 0
  set worst_skew ""
  foreach chain $new_chains {
    lassign $chain scan_in scan_out start_net out_buffer members
    set previous_net $start_net
    set previous ""
    foreach inst $members {
      [$inst findITerm SI] connect $previous_net
      if {$previous ne ""} {
        if {$flop_net([$previous getName]) eq $flop_net([$inst getName])} {
          incr inside
        } else {
          incr between
          set skew [link_skew [$previous getName] [$inst getName]]
          if {$worst_skew eq "" || $skew > $worst_skew} {
            set worst_skew $skew
          }
        }
      }
      set output [$inst findITerm QN]
      set previous_net [$output getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_net_[regsub -all {\W} [$inst getName] _]"]
        $output connect $previous_net
      }
      set previous $inst
    }
    [$out_buffer findITerm A] connect $previous_net

    # Keep the output buffer beside the chain's last flop
    lassign [[lindex $members end] getLocation] x y
    $out_buffer setLocation $x $y
    $out_buffer setPlacementStatus PLACED
    set new_wire [expr {$new_wire + [chain_wire $members]}]
  }
  puts [format "scan: %d links within a clock group, %d between groups, worst predicted hold skew between groups %.1f ps at %s" \
    $inside $between $worst_skew $scan_corner]
  puts [format "scan: flop to flop wire on %s %.0f um before, %.0f um after" $clock $old_wire $new_wire]

  # Check each chain's ends and length against the stitch
  foreach old $old_chains new $new_chains {
    lassign $old scan_in scan_out start_net out_buffer members
    set traced [trace_chain $block [scan_input_net $block $scan_in] [scan_output_buffer $block $scan_out]]
    if {[scan_output_buffer $block $scan_out] ne $out_buffer || [scan_input_net $block $scan_in] ne $start_net} {
      error "scan: the ends of chain $scan_in -> $scan_out changed"
    }
    if {[llength $traced] != [llength $members] || $traced ne [lindex $new 4]} {
      error "scan: chain $scan_in -> $scan_out holds [llength $traced] flops after the reorder, [llength $members] before"
    }
    if {[regexp $sync_pattern [[lindex $traced end] getName]]} {
      error "scan: chain $scan_in -> $scan_out ends on synchronizer stage [[lindex $traced end] getName]"
    }
    puts "scan: chain $scan_in -> $scan_out holds [llength $traced] flops"
    incr total [llength $traced]
  }

  estimate_parasitics -placement
  puts "scan: scan inputs on $clock under the hold margin at the fast corner: $misses_before before, [hold_misses $domain_flops] after"
}
puts "scan: $removed buffers removed from the old scan links"

# Check that every scan flop is on a chain
set all_scan 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr all_scan
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      error "scan: [$inst getName] is on no chain"
    }
  }
}
if {$total != $all_scan} {
  error "scan: $total of $all_scan scan flops restitched"
}
puts "scan: $total of $all_scan scan flops restitched"

# Legalize the moved output buffers
detailed_placement
estimate_parasitics -placement
