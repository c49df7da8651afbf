# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable, which every scan flop's SE pin joins
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set enable_port [$block findBTerm scan_en]
  if {$enable_port eq "NULL"} {
    error "scan: the design has no scan_en port"
  }
  set scan_enable [$enable_port getNet]
}

# Replace each plain flop by the scan flop of the same drive and threshold
# The database swaps masters only between cells with the same pins, so the
# scan flop is made under the old name and takes over D, CLK and QN. Its scan
# data input is left open for the stitch after global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF[HL]Q} $name]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    lappend kept "[$inst getName] ($name)"
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if {$twin eq "NULL"} {
    error "scan: no scan flop SDFHx${drive}_ASAP7_75t_$vt"
  }
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set flop_name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $flop_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"
if {[llength $kept] > 0} {
  error "scan: flops without a scan twin: [join [lrange $kept 0 9] {, }]"
}
