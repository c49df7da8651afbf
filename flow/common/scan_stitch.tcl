# Scan chain stitch by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock from its port through buffers and gates to the flops
proc clock_flops {block port_name} {
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "scan: no clock port $port_name"
  }
  set flops {}
  set nets [list [$port getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDFH* [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops $inst
        }
        continue
      }
      if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $flops
}

# Order flops along columns 10 um wide, up one column and down the next
# A domain with one chain runs out east through the even columns and back
# west through the odd ones, so that it ends beside its start. Splitting the
# flops by height instead left one link across the whole die at the turn,
# where the flops of the lower half ended far west of the upper half's start.
proc snake_order {flops dbu return_path} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {int($x / (10.0 * $dbu))}]
    set half 0
    set rank $column
    if {$return_path} {
      set half [expr {$column % 2}]
      set rank [expr {$half ? -($column / 2) : $column / 2}]
    }
    set along [expr {$rank % 2 == 0 ? $y : -$y}]
    lappend keyed [list $half $rank $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# Find the net that a scan input drives, behind its port buffer if it has one
proc scan_input_net {block port_name} {
  set net [[$block findBTerm $port_name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Take the tie cell off a scan output and drive it from the chain's last flop
# The RTL ties the scan outputs low. A port buffer, where the flow put one,
# is kept and takes the chain instead of the tie.
proc drive_port {block db port_name source_net near_inst} {
  set port_net [[$block findBTerm $port_name] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $source_net
    if {$tie_net ne "NULL"} {
      remove_ties $tie_net
    }
    return
  }
  if {$driver ne ""} {
    set tie [$driver getInst]
    $driver disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[regsub -all {\W} $port_name _]"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $port_net
  lassign [$near_inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Remove tie cells left without loads on a net
proc remove_ties {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Group the chains by clock
set chains_by_clock [dict create]
foreach chain $::env(SCAN_CHAINS) {
  lassign $chain scan_in scan_out clock
  dict lappend chains_by_clock $clock [list $scan_in $scan_out]
}

# Never end a chain on the first stage of a synchronizer
# The database escapes the brackets of bus bits (stage\[0\]), so allow a backslash
# before each.
set sync_pattern {sync[./]stage\\?\[0\\?\]}
if {[info exists ::env(SCAN_SYNC_PATTERN)]} {
  set sync_pattern $::env(SCAN_SYNC_PATTERN)
}

set total 0
dict for {clock chains} $chains_by_clock {
  set chain_count [llength $chains]
  set flops [snake_order [clock_flops $block $clock] $dbu [expr {$chain_count == 1}]]
  set count [llength $flops]
  puts "scan: $count scan flops on $clock, split over $chain_count chains"
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $chains $chain] scan_in scan_out
    set first [expr {$chain * $count / $chain_count}]
    set last [expr {($chain + 1) * $count / $chain_count - 1}]
    set members [lrange $flops $first $last]

    # Move synchronizer first stages away from the chain's end
    set tail {}
    while {[llength $members] > 1 && [regexp $sync_pattern [[lindex $members end] getName]]} {
      lappend tail [lindex $members end]
      set members [lrange $members 0 end-1]
    }
    set members [concat [lrange $members 0 end-1] $tail [lrange $members end end]]

    # Stitch scan data from each QN to the next SI, so the chain inverts
    set previous_net [scan_input_net $block $scan_in]
    foreach inst $members {
      set scan_data [$inst findITerm SI]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $previous_net
      set output [$inst findITerm QN]
      set previous_net [$output getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_net_[regsub -all {\W} [$inst getName] _]"]
        $output connect $previous_net
      }
    }
    drive_port $block $db $scan_out $previous_net [lindex $members end]
    puts "scan: chain $scan_in -> $scan_out holds [llength $members] flops"
    incr total [llength $members]
  }
}

# Check that every scan flop is on a chain
set all_scan 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr all_scan
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      error "scan: [$inst getName] is on no chain"
    }
  }
}
puts "scan: $total of $all_scan scan flops stitched"

# Connect the supplies of the scan output buffers made above
global_connect
