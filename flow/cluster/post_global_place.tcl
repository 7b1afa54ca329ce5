set spare_table $::env(PROJECT_DIR)/flow/cluster/spares.tsv
set spare_threshold R
source $::env(PROJECT_DIR)/flow/common/spares.tcl

source $::env(PROJECT_DIR)/flow/cluster/scan_stitch.tcl

source $::env(PROJECT_DIR)/flow/common/sdc_check.tcl
check_constrained $::env(REPORTS_DIR)/3_constraints.rpt
