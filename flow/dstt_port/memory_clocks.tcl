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

# Hang each memory on the register tree beside the nearest leaf
# Each memory gets a strong buffer at its clock pin, fed from the leaf's own
# input, so its clock arrives with the registers around it. A memory's clock
# pins weigh as much as a whole leaf's registers.
set memory_buffer [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
set memories [dict create]
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name
  dict lappend memories $inst_name $pin_name
}
set count 0
dict for {inst_name pin_names} $memories {
  set macro [$block findInst $inst_name]
  set box [[$macro findITerm [lindex $pin_names 0]] getBBox]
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
      set input_pin [[$iterm getMTerm] getName]
    }
  }
  set buffer [odb::dbInst_create $block $memory_buffer "memory_clock_buffer_$count"]
  set clock_net [odb::dbNet_create $block "memory_clock_$count"]
  $clock_net setSigType CLOCK
  [$buffer findITerm $input_pin] connect $input_net
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $clock_net
    }
  }
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $clock_net
  }

  # Place the buffer just outside the memory's pin edge, for the legalizer to settle
  set macro_box [$macro getBBox]
  set outward [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2}]
  set x [expr {$outward ? [$macro_box xMin] - 2 * $dbu : [$macro_box xMax] + 2 * $dbu}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s fed beside %s, %.1f um away" $inst_name [$nearest getName] \
    [expr {double($best) / $dbu}]]
  incr count
}
detailed_placement
