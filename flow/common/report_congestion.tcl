# Placed congestion report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
source $::env(FASTROUTE_TCL)

# Route globally once and report the overflow by layer
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -allow_congestion -verbose
