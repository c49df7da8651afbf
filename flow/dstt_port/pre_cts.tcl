# Partition clock tree preparation

source $::env(COMMON_FLOW_DIR)/cts_prepare.tcl

# Take the memories' clock pins off the clock net
# The tree builder would put the memories on a macro tree of their own, clocked
# apart from the registers that write and read them. They join the register
# tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::macro_clock_pins] memory clock pins taken off the clock net"
