# Placement repair with the router's own options

# Close every end that can meet, not only the worst
set_opt_config -close_reachable 1
source $::env(COMMON_FLOW_DIR)/place_repair.tcl
