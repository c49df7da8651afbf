# Memory clock gate check

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set gate_master $::env(CHECK_GATE)
set failures 0
set gated 0

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Tell whether a net hangs on the clock port through buffers alone
proc ungated_clock_net {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

proc fail {what} {
  upvar failures failures
  puts "gates: FAIL  $what"
  incr failures
}

# Follow every macro clock pin to its gate, and the gate to the register tree
puts "gates: memory clock pins of [$block getName] in $::env(CHECK_DEF)"
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact $::env(CHECK_CLOCK_PINS) [[$iterm getMTerm] getName]] < 0} {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    set gate [net_driver $net]
    if {$gate eq "" || [[$gate getMaster] getName] ne $gate_master} {
      fail "$pin is driven by [expr {$gate eq "" ? "nothing" : [[$gate getMaster] getName]}], not by a $gate_master"
      continue
    }
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      fail "$pin shares its gate [$gate getName] with other loads"
      continue
    }
    set enable [net_driver [[$gate findITerm ENA] getNet]]
    if {$enable eq "" || [string match TIE* [[$enable getMaster] getName]]} {
      fail "$pin: the enable of [$gate getName] is tied or undriven"
      continue
    }
    set test [[$gate findITerm SE] getNet]
    if {$test eq "NULL" || [llength [$test getBTerms]] == 0 && [net_driver $test] eq ""} {
      fail "$pin: the test enable of [$gate getName] is not driven"
      continue
    }
    set clock [[$gate findITerm CLK] getNet]
    if {$clock eq "NULL" || ![ungated_clock_net $clock]} {
      fail "$pin: the clock of [$gate getName] does not come from the ungated tree"
      continue
    }
    incr gated
  }
}

# Report the result
if {$gated == 0} {
  fail "no gated memory clock pin found"
}
if {$failures == 0} {
  puts "gates: pass  $gated memory clock pins, each behind its own $gate_master on the ungated tree"
} else {
  puts "gates: FAIL  $failures memory clock pins not gated as planned, $gated gated"
  exit 1
}
