# SIGN-OFF'S EXTRACTION
# The final SPEF, the clock report and the views read the extraction that
# sign-off runs on this DEF.
source $::env(PROJECT_DIR)/flow/common/extraction.tcl
routed_parasitics $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final.def
read_spef $::env(RESULTS_DIR)/6_final.spef

# ROUTED CLOCK TREE
source $::env(PROJECT_DIR)/flow/cluster/clock_report.tcl
clock_report $::env(REPORTS_DIR)/6_clock.rpt
