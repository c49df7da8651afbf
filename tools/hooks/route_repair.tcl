# Routed timing repair with the router's own command

# Repair setup and hold on extracted wires to the level's margins, routing each round again
# Each round is judged on both corners and taken back if it loses. A level may give its
# own options for the repair of slew and capacitance.
set routed_args [list -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)]
if {[info exists ::env(ROUTED_DESIGN_ARGS)] && $::env(ROUTED_DESIGN_ARGS) ne ""} {
  lappend routed_args -design_args $::env(ROUTED_DESIGN_ARGS)
}
repair_routed_timing {*}$routed_args
