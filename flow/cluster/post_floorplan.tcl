source $::env(PROJECT_DIR)/flow/common/sdc_check.tcl
read_sdc_strict $::env(CLUSTER_SDC)

source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl
