# Partition clock tree preparation

source $::env(COMMON_FLOW_DIR)/cts_prepare.tcl

# Take the memory clock gates off the clock net
# Every memory clock pin is driven by a clock gate in its wrapper. Left on the
# clock net, the gates would give the memories a tree of their own, clocked
# apart from the registers that write and read them. They join the register
# tree once it is built.
set block [ord::get_db_block]
set ::memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    set pin_name [get_property $pin lib_pin_name]
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName]/$pin_name is not connected"
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "cts: [$inst getName]/$pin_name is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      error "cts: the gate of [$inst getName]/$pin_name drives more than that pin"
    }
    lappend ::memory_gates [list [$gate getName] [$inst getName] $pin_name]
    [$gate findITerm CLK] disconnect
  }
}
puts "cts: [llength $::memory_gates] memory clock gates taken off the clock net"
