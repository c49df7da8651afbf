# Memory clock pins on the register tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell whether a tree cell hangs on the clock port through buffers alone
proc ungated_tree_cell {inst} {
  while {1} {
    set input_net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    if {$input_net eq "NULL"} {
      return 0
    }
    if {[llength [$input_net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

# Find the ungated buffers of the tree that clock registers directly
# A cell behind a clock gate would clock a memory only while that gate is open.
set leaf_drivers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  foreach driver [[$clock_pin getNet] getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set cell [$driver getInst]
    if {[dict exists $leaf_drivers [$cell getName]]} {
      continue
    }
    if {[regexp {^BUF} [[$cell getMaster] getName]] && [ungated_tree_cell $cell]} {
      dict set leaf_drivers [$cell getName] $cell
    }
  }
}
puts "cts: [dict size $leaf_drivers] ungated tree cells drive register clock pins"

# Hang each memory's clock gates on the register tree beside the nearest leaf
# The gate takes the strong gate cell, since the wrapper's small gate gives a
# slow edge at a macro clock pin. Its delay into the pin is that of a strong
# buffer, so feeding it from the leaf's own input clocks the memory with the
# registers around it, and its enable is timed against that earlier point.
set gate_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_GATE)]
set count 0
foreach entry $::memory_gates {
  lassign $entry gate_name inst_name pin_name
  set gate [$block findInst $gate_name]
  set macro [$block findInst $inst_name]
  set box [[$macro findITerm $pin_name] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  dict for {name cell} $leaf_drivers {
    lassign [$cell getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $cell
      set best $distance
    }
  }
  set input_net ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input_net [$iterm getNet]
    }
  }
  $gate swapMaster $gate_master
  [$gate findITerm CLK] connect $input_net

  # Place the gate just outside the memory's pin edge, for the legalizer to settle
  set macro_box [$macro getBBox]
  set outward [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2}]
  set x [expr {$outward ? [$macro_box xMin] - 3 * $dbu : [$macro_box xMax] + 2 * $dbu}]
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
  puts [format "cts: %s/%s gated by %s, fed beside %s, %.1f um away" $inst_name $pin_name \
    $gate_name [$nearest getName] [expr {double($best) / $dbu}]]
  incr count
}

# Check that every memory clock pin is gated from the register tree
foreach entry $::memory_gates {
  lassign $entry gate_name inst_name pin_name
  set driver ""
  foreach iterm [[[[$block findInst $inst_name] findITerm $pin_name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver getName] ne $gate_name || [[$driver getMaster] getName] ne $::env(MEMORY_CLOCK_GATE)} {
    error "cts: $inst_name/$pin_name is not driven by its strong clock gate"
  }
  set tree_driver ""
  foreach iterm [[[$driver findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tree_driver [$iterm getInst]
    }
  }
  if {$tree_driver eq "" || ![regexp {^BUF} [[$tree_driver getMaster] getName]] || ![ungated_tree_cell $tree_driver]} {
    error "cts: the clock gate of $inst_name/$pin_name is not on the register tree"
  }
  if {[[$driver findITerm ENA] getNet] eq "NULL"} {
    error "cts: the clock gate of $inst_name/$pin_name has no enable"
  }
}
puts "cts: $count memory clock pins gated from the register tree"
detailed_placement
