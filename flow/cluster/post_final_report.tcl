# ROUTED CLOCK TREE
source $::env(PROJECT_DIR)/flow/cluster/clock_report.tcl
clock_report $::env(REPORTS_DIR)/6_clock.rpt
