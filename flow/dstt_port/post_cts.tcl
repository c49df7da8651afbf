# Partition clock tree completion

source $::env(PORT_FLOW_DIR)/memory_clocks.tcl
source $::env(COMMON_FLOW_DIR)/cts_finish.tcl
source $::env(COMMON_FLOW_DIR)/scan_reorder.tcl
source $::env(PORT_FLOW_DIR)/heap_paths.tcl
source $::env(COMMON_FLOW_DIR)/cts_repair.tcl
