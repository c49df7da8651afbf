# Heap compare paths

# Keep hold buffers off the heap levels' compare-and-swap paths
# The path runs from a register file's read data through the compare to the
# level's pending-write flops, and to read address bit 0 of the next register
# file. Buffers on those nets would add their delay to that one-cycle path, so
# the nets stay untouched and hold delay goes on the flop-sourced inputs of
# the write-data mux instead.
set protected 0
foreach macro [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {
  set name [get_full_name $macro]
  set_dont_touch [get_nets -of_objects [get_pins "$name/raddr_in\[0\]"]]
  incr protected
  set write_pins [get_pins -of_objects $macro -filter "lib_pin_name =~ wdata_in*"]
  foreach start [get_fanin -to $write_pins -startpoints_only -flat] {
    if {[get_property $start lib_pin_name] ne "CLK"} {
      continue
    }
    set flop [get_full_name [get_cells -of_objects $start]]
    set data [get_pins -quiet $flop/D]
    if {[llength $data] == 1} {
      set_dont_touch [get_nets -of_objects $data]
      incr protected
    }
  }
}
puts "heap: $protected compare path nets kept free of buffers"
