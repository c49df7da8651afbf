# Routed timing repair with the router's own command

# Repair setup and hold on extracted wires to the level's margins, routing each round again
# Each round is judged on both corners and taken back if it loses.
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN)
