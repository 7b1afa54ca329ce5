source $::env(CORE_ROOT)/flow/common/scan_stitch.tcl

source $::env(CORE_ROOT)/flow/common/sdc_check.tcl
check_constrained $::env(REPORTS_DIR)/3_constraints.rpt
