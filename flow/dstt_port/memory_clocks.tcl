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
# buffer, and its enable is timed against the earlier tree point that feeds it.
# This first feed, the nearest leaf's input, gives the gate's own delay for the
# fit below.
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

# Bring each macro clock pin to its release 1.0 arrival at SS and FF
# The rebuilt register tree reaches the leaves near a memory up to 30 ps away
# from where release 1.0's did, so each gate is fed from an earlier tree point
# through a buffer of its own and a chain of delay buffers. The taps are chosen
# once for all gates and then held, since a tap loads a tree net that registers
# and other gates share. Only the chains behind the tap buffers are refitted in
# the later rounds, and they move no other pin.

# Late rising arrival of the clock at a pin in one corner
proc clock_arrival {pin corner} {
  sta::with_output_to_variable report { report_arrival -scene $corner [get_pins $pin] }
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $report -> late]} {
    error "cts: no rising clock arrival at $pin in $corner"
  }
  return $late
}

# Pick the chain whose delay, scaled as measured, fits the needs at both corners best
proc fit_chain {need_slow need_fast scale_slow scale_fast} {
  set best ""
  foreach combo $::memory_chains {
    set slow 0.0
    set fast 0.0
    foreach cell $combo {
      set slow [expr {$slow + $scale_slow * $::memory_cell_delay($cell,slow)}]
      set fast [expr {$fast + $scale_fast * $::memory_cell_delay($cell,fast)}]
    }
    set miss [expr {max(abs($need_slow - $slow), abs($need_fast - $fast))}]
    set cost [expr {$miss + 0.3 * [llength $combo]}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $combo $cost $miss]
    }
  }
  return $best
}

# Modelled delay of a chain of cells at one corner
proc chain_delay {cells corner} {
  set delay 0.0
  foreach cell $cells {
    set delay [expr {$delay + $::memory_cell_delay($cell,$corner)}]
  }
  return $delay
}

proc fit_memory_clock_feeds {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set targets(slow) [dict create {*}$::env(MEMORY_CLOCK_ARRIVALS)]
  set targets(fast) [dict create {*}$::env(MEMORY_CLOCK_ARRIVALS_FAST)]
  lassign $::env(MEMORY_CLOCK_ESTIMATE_BIAS) bias(slow) bias_slope(slow)
  lassign $::env(MEMORY_CLOCK_ESTIMATE_BIAS_FAST) bias(fast) bias_slope(fast)
  set reach [expr {$::env(MEMORY_CLOCK_FEED_REACH) * $dbu}]
  set tap_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_TAP_CELL)]
  set tap_delay(slow) [lindex $::env(MEMORY_CLOCK_TAP_DELAY) 0]
  set tap_delay(fast) [lindex $::env(MEMORY_CLOCK_TAP_DELAY) 1]
  set chain_floor $::env(MEMORY_CLOCK_CHAIN_FLOOR)

  # List every chain of delay cells up to the longest, in the cells' order
  set delay_cells {}
  foreach {name slow fast} $::env(MEMORY_CLOCK_DELAY_CELLS) {
    lappend delay_cells $name
    set ::memory_cell_delay($name,slow) $slow
    set ::memory_cell_delay($name,fast) $fast
  }
  set ::memory_chains {{}}
  set grown {{}}
  for {set length 1} {$length <= $::env(MEMORY_CLOCK_DELAY_MAX)} {incr length} {
    set longer {}
    foreach combo $grown {
      set first [expr {[llength $combo] ? [lsearch $delay_cells [lindex $combo end]] : 0}]
      foreach cell [lrange $delay_cells $first end] {
        lappend longer [concat $combo [list $cell]]
      }
    }
    set grown $longer
    lappend ::memory_chains {*}$longer
  }

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Collect the inputs of the ungated tree's buffers as taps
  set taps {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
    if {![ungated_tree_cell $inst]} continue
    set iterm [$inst findITerm A]
    if {[$iterm getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set pin "[$inst getName]/A"
    lappend taps [list [$iterm getNet] $pin $x $y [clock_arrival $pin slow] [clock_arrival $pin fast]]
  }
  puts "cts: [llength $taps] tree buffer inputs can feed a memory gate"

  # Time each gate from its first feed
  set pins {}
  foreach entry $::memory_gates {
    lassign $entry gate_name inst_name pin_name
    set key [string map {\\ {}} "$inst_name/$pin_name"]
    foreach corner {slow fast} {
      if {![dict exists $targets($corner) $key]} {
        error "cts: no $corner arrival target for $key"
      }
      set target($key,$corner) [dict get $targets($corner) $key]
      set gate_delay($key,$corner) [expr {[clock_arrival $inst_name/$pin_name $corner] \
        - [clock_arrival $gate_name/CLK $corner]}]
    }
    lappend pins [list $key $gate_name $inst_name $pin_name]
  }

  # Choose one tap for each gate, early enough for a chain of a few delay cells
  # The first choice prices the tap buffer and its wire from the settings. The
  # second prices them from the estimate of the first, per gate and with the
  # slope over distance that all gates show, and moves the taps that then fit
  # better. The taps are held from there on.
  foreach entry $pins {
    lassign $entry key
    foreach corner {slow fast} {
      set tap_model($key,$corner) $tap_delay($corner)
      set tap_slope($corner) 0.0
    }
    set tap_distance($key) 0.0
  }
  set serial 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    set moved 0
    foreach entry $pins {
      lassign $entry key gate_name inst_name pin_name
      set gate [$block findInst $gate_name]
      lassign [$gate getLocation] gx gy
      set best ""
      foreach range [list $reach [expr {2 * $reach}]] {
        foreach tap $taps {
          lassign $tap net pin x y tap_arrival(slow) tap_arrival(fast)
          set distance [expr {abs($x - $gx) + abs($y - $gy)}]
          if {$distance > $range} continue
          foreach corner {slow fast} {
            set buffer_delay [expr {$tap_model($key,$corner) \
              + $tap_slope($corner) * (double($distance) / $dbu - $tap_distance($key))}]
            set want_now [expr {$target($key,$corner) + $bias($corner) \
              + $bias_slope($corner) * double($distance) / $dbu}]
            set need($corner) [expr {$want_now - $tap_arrival($corner) - $buffer_delay - $gate_delay($key,$corner)}]
          }
          if {$need(slow) < 0} continue
          lassign [fit_chain $need(slow) $need(fast) 1.0 1.0] combo cost fit_miss
          set cost [expr {$cost + 2.0 * max(0.0, $chain_floor - $need(slow)) + 0.05 * $distance / $dbu}]
          if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $net $cost $pin $x $y $distance $need(slow) $need(fast)]
          }
        }
        # Look twice as far only where no tap within reach is early enough
        if {$best ne ""} break
      }
      if {$best eq ""} {
        error "cts: no tree point within [expr {2 * $reach / $dbu}] um is early enough for $key"
      }
      lassign $best net cost pin tx ty distance need_slow need_fast
      if {$pass == 2 && $pin eq $tap_pin($key)} continue

      # Put a buffer of the gate's own at the tap
      if {$pass == 1} {
        set tap_buffer [odb::dbInst_create $block $tap_master "memory_clock_tap_$serial"]
        set tap_net [odb::dbNet_create $block "memory_clock_tap_net_$serial"]
        $tap_net setSigType CLOCK
        incr serial
        [$tap_buffer findITerm Y] connect $tap_net
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $tap_net
        set tap_cell($key) $tap_buffer
        set chain($key) {}
        set chain_input($key) $tap_net
        set scale($key,slow) 1.0
        set scale($key,fast) 1.0
      } else {
        set tap_buffer $tap_cell($key)
        [$tap_buffer findITerm A] disconnect
        incr moved
      }
      [$tap_buffer findITerm A] connect $net
      $tap_buffer setLocation $tx $ty
      $tap_buffer setPlacementStatus PLACED
      set tap_pin($key) $pin
      foreach corner {slow fast} {
        set want($key,$corner) [expr {$target($key,$corner) + $bias($corner) \
          + $bias_slope($corner) * double($distance) / $dbu}]
      }
      puts [format "cts: pass %d %s tapped at %s, %.1f um away, needs %.1f ps at SS and %.1f at FF behind its tap buffer" \
        $pass $key $pin [expr {double($distance) / $dbu}] $need_slow $need_fast]
    }
    if {$pass == 2} {
      puts "cts: $moved taps moved on the estimate of the first choice"
      break
    }

    # Price each tap buffer and its wire from the estimate
    global_connect
    estimate_parasitics -placement
    foreach corner {slow fast} {
      set sum_x 0.0
      set sum_y 0.0
      set sum_xx 0.0
      set sum_xy 0.0
      foreach entry $pins {
        lassign $entry key gate_name
        set tap_buffer $tap_cell($key)
        lassign [$tap_buffer getLocation] tx ty
        lassign [[$block findInst $gate_name] getLocation] gx gy
        set tap_distance($key) [expr {double(abs($tx - $gx) + abs($ty - $gy)) / $dbu}]
        set tap_model($key,$corner) [expr {[clock_arrival $gate_name/CLK $corner] \
          - [clock_arrival $tap_pin($key) $corner]}]
        set sum_x [expr {$sum_x + $tap_distance($key)}]
        set sum_y [expr {$sum_y + $tap_model($key,$corner)}]
        set sum_xx [expr {$sum_xx + $tap_distance($key) ** 2}]
        set sum_xy [expr {$sum_xy + $tap_distance($key) * $tap_model($key,$corner)}]
      }
      set count [llength $pins]
      set tap_slope($corner) [expr {($count * $sum_xy - $sum_x * $sum_y) / ($count * $sum_xx - $sum_x ** 2)}]
      puts [format "cts: tap buffers take %.1f ps at %s on average, %.2f ps more for each um of wire" \
        [expr {$sum_y / $count}] $corner $tap_slope($corner)]
    }
  }

  # Fill each chain, then refit it from the estimate with every tap in place
  # Each chain's modelled delay is scaled to what the estimate gave it in the
  # round before, since the first cell takes the slow edge of the tap's wire.
  for {set round 1} {$round <= $::env(MEMORY_CLOCK_ROUNDS)} {incr round} {
    global_connect
    estimate_parasitics -placement
    set changed 0
    foreach entry $pins {
      lassign $entry key gate_name inst_name pin_name
      set gate [$block findInst $gate_name]
      set cells [lmap name $chain($key) {[[$block findInst $name] getMaster] getName}]
      foreach corner {slow fast} {
        set miss($corner) [expr {[clock_arrival $inst_name/$pin_name $corner] - $want($key,$corner)}]
        if {[llength $cells] > 0} {
          set measured [expr {[clock_arrival $gate_name/CLK $corner] \
            - [clock_arrival [lindex $chain($key) 0]/A $corner]}]
          set scale($key,$corner) [expr {$measured / [chain_delay $cells $corner]}]
        }
        set need($corner) [expr {$scale($key,$corner) * [chain_delay $cells $corner] - $miss($corner)}]
      }
      if {$round > 1 && max(abs($miss(slow)), abs($miss(fast))) <= $::env(MEMORY_CLOCK_TOLERANCE)} continue
      lassign [fit_chain $need(slow) $need(fast) $scale($key,slow) $scale($key,fast)] combo cost fit_miss
      if {$combo eq $cells} continue

      # Rebuild the chain at the gate
      [$gate findITerm CLK] disconnect
      foreach name $chain($key) {
        set buffer [$block findInst $name]
        set out [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
      }
      lassign [$gate getLocation] gx gy
      set net $chain_input($key)
      set chain($key) {}
      foreach cell $combo {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "memory_clock_delay_$serial"]
        set out [odb::dbNet_create $block "memory_clock_delay_net_$serial"]
        $out setSigType CLOCK
        lappend chain($key) "memory_clock_delay_$serial"
        incr serial
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out
        $buffer setLocation $gx $gy
        $buffer setPlacementStatus PLACED
        set net $out
      }
      [$gate findITerm CLK] connect $net
      incr changed
      puts [format "cts: round %d %s %+.1f ps at SS and %+.1f at FF, chain now %s" $round $key \
        $miss(slow) $miss(fast) [expr {[llength $combo] ? [join $combo " "] : "empty"}]]
    }
    if {$changed == 0} break
  }
  global_connect
  estimate_parasitics -placement
  foreach entry $pins {
    lassign $entry key gate_name inst_name pin_name
    puts [format "cts: %s estimated at %.1f ps at SS and %.1f at FF against %.1f and %.1f" $key \
      [expr {[clock_arrival $inst_name/$pin_name slow] - $want($key,slow) + $target($key,slow)}] \
      [expr {[clock_arrival $inst_name/$pin_name fast] - $want($key,fast) + $target($key,fast)}] \
      [dict get $targets(slow) $key] [dict get $targets(fast) $key]]
  }
}

if {[info exists ::env(MEMORY_CLOCK_ARRIVALS)] && $::env(MEMORY_CLOCK_ARRIVALS) ne ""} {
  fit_memory_clock_feeds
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
