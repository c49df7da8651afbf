# Netlist of a stage database

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_FILE)
puts "scan: wrote $::env(NETLIST_FILE) from $::env(NETLIST_DEF)"
