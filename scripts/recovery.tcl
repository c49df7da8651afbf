# Cells, hold buffers and memory clocks of a level

set started [clock seconds]
proc say {text} {
  puts "recovery: [format %4d [expr {[clock seconds] - $::started}]] s  $text"
  flush stdout
}
proc fail {text} {
  puts "recovery: FAIL  $text"
  flush stdout
  exit 1
}

# Take the run from the environment
foreach name {RECOVERY_LEVEL RECOVERY_CORNER RECOVERY_LIBS RECOVERY_NETLIST RECOVERY_SDC RECOVERY_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  set [string tolower [string range $name 9 end]] $::env($name)
}
set spef [expr {[info exists ::env(RECOVERY_SPEF)] ? $::env(RECOVERY_SPEF) : ""}]
set structure [expr {[info exists ::env(RECOVERY_STRUCTURE)] && $::env(RECOVERY_STRUCTURE)}]
file mkdir $out
say "$level at $corner"

# Check every input before the long reads
foreach path [list {*}$libs $netlist $sdc {*}$spef] {
  if {![file readable $path]} { fail "cannot read $path" }
}

# Read the cells and the netlist
suppress_msg 1212
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} { fail "read_liberty $lib: $message" }
}
read_verilog $netlist
if {![link_design $level]} { fail "$level does not link" }
say "linked $level with [llength [get_cells *]] cells from $netlist"

# Read the extracted wires and list the drivers left without them
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} { fail "read_spef $spef: $message" }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "unparsed annotation report"
  }
  set unannotated_file [open $out/unannotated_$corner.txt w]
  puts $unannotated_file $annotation
  close $unannotated_file
  set bare [lmap line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    string map {\\ {}} $name
  }]
  say "read $spef, $unannotated drivers without wires (listed in $out/unannotated_$corner.txt)"
}

# Constrain the functional mode with propagated clocks
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { fail "read_sdc $sdc: $message" }
foreach clock [all_clocks] {
  if {![$clock is_propagated]} { set_propagated_clock $clock }
}
say "read $sdc in mode func"

# Sort every leaf cell: memory, partition, clock, register or logic
# A cell counts as clock when each of its outputs lies on the clock network,
# which is how the sign-off power report groups its clock power.
proc cell_class {cell} {
  set ref [get_property $cell ref_name]
  if {$ref eq "dstt_port"} { return partition }
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} { return memory }
  set outputs 0
  set clocked 1
  set register 0
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      incr outputs
      if {[get_property $pin clocks] eq ""} { set clocked 0 }
    } elseif {$direction eq "input" && [get_property $pin is_register_clock]} {
      set register 1
    }
  }
  if {$outputs > 0 && $clocked} { return clock }
  if {$register} { return register }
  return logic
}

# Class a pin that a hold buffer chain ends at
proc end_class {pin} {
  if {[get_property $pin is_port]} { return port }
  set cell [get_cells -of_objects $pin]
  set class [cell_class $cell]
  set name [get_property $pin lib_pin_name]
  if {$class eq "partition"} { return partition }
  if {$class eq "memory"} { return memory }
  if {$class eq "register" && $name eq "SI"} { return scan }
  if {$class eq "register" && $name eq "D"} { return register }
  if {$class in {logic clock}} { return logic }
  return control
}

# Tell a hold buffer by the name the repair gives it
proc is_hold_buffer {cell} { regexp {^hold\d+$} [get_name $cell] }

# Follow a hold buffer's output through further hold buffers to the pins it ends at
proc chain_ends {cell} {
  set ends {}
  set todo [list $cell]
  while {[llength $todo] > 0} {
    set todo [lassign $todo here]
    foreach out [get_pins -of_objects $here -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $out]
      if {$net eq ""} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set owner [get_cells -of_objects $load]
        if {[is_hold_buffer $owner]} { lappend todo $owner } else { lappend ends [end_class $load] }
      }
      foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] { lappend ends port }
    }
  }
  lsort -unique $ends
}

if {$structure} {
  # Write each leaf cell with its class and Liberty area
  set table [open $out/cells.tsv w]
  puts $table "instance\tcell\tclass\tarea_um2\thold"
  set count 0
  foreach cell [get_cells *] {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq ""} { fail "no Liberty cell for [get_full_name $cell]" }
    set hold [expr {[is_hold_buffer $cell] ? "hold" : "-"}]
    puts $table [join [list [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name] \
      [cell_class $cell] [get_property $lib_cell area] $hold] \t]
    incr count
  }
  close $table
  say "wrote $count cells to $out/cells.tsv"

  # Write each hold buffer with the classes its chain ends at
  # A buffer is a chain's first when no hold buffer drives its input.
  set table [open $out/hold.tsv w]
  puts $table "instance\tcell\tfirst\tends"
  set count 0
  foreach cell [get_cells -quiet hold*] {
    if {![is_hold_buffer $cell]} continue
    set first 1
    foreach in [get_pins -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $in]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[is_hold_buffer [get_cells -of_objects $driver]]} { set first 0 }
      }
    }
    set ends [chain_ends $cell]
    if {$ends eq ""} { fail "hold buffer [get_full_name $cell] drives nothing" }
    puts $table [join [list [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name] $first [join $ends ,]] \t]
    incr count
  }
  close $table
  say "wrote $count hold buffers to $out/hold.tsv"
}

# Time every memory clock pin and the cell that drives it
set memories [lmap cell [get_cells *] {
  if {[cell_class $cell] ne "memory"} continue
  set cell
}]
if {$spef ne "" && [llength $memories] > 0} {
  set table [open $out/clock_pins_$corner.tsv w]
  puts $table "pin\tarrival_ps\tslew_ps\tdriver\tdriver_cell\tdriver_slew_ps\tfeed_arrival_ps"
  set count 0
  foreach cell $memories {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
      set net [get_nets -of_objects $pin]
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1} { fail "[get_full_name $pin] has [llength $drivers] drivers" }
      set driver [lindex $drivers 0]
      if {[string map {\\ {}} [get_full_name $driver]] in $bare} { fail "the clock net of [get_full_name $pin] has no wires" }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || abs($arrival) > 1e6} { fail "no clock arrival at [get_full_name $pin]" }

      # Time the tree point that feeds the driver: the buffer's input or the gate's clock
      set feed [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input && is_clock"]
      if {[llength $feed] != 1} {
        set feed [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      }
      if {[llength $feed] != 1} { fail "the driver of [get_full_name $pin] has no single clock input" }
      set feed_arrival [get_property [lindex $feed 0] arrival_max_rise]
      if {$feed_arrival eq "" || abs($feed_arrival) > 1e6} { fail "no clock arrival at [get_full_name [lindex $feed 0]]" }
      puts $table [join [list [string map {\\ {}} [get_full_name $pin]] [format %.1f $arrival] \
        [format %.1f [get_property $pin slew_max_rise]] [string map {\\ {}} [get_full_name [get_cells -of_objects $driver]]] \
        [get_property [get_cells -of_objects $driver] ref_name] [format %.1f [get_property $driver slew_max_rise]] \
        [format %.1f $feed_arrival]] \t]
      incr count
    }
  }
  close $table
  say "timed $count memory clock pins at $corner into $out/clock_pins_$corner.tsv"
}
say "done"
