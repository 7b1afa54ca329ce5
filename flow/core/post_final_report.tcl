# SIGN-OFF'S EXTRACTION
# The final SPEF and the views read the extraction that sign-off runs on
# this DEF.
source $::env(CORE_ROOT)/flow/common/extraction.tcl
routed_parasitics $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final.def
read_spef $::env(RESULTS_DIR)/6_final.spef
