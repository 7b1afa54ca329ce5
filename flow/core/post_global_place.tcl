# The stitcher buffers scan outputs with the platform's smallest buffer,
# which the placement step takes out of the environment.
if {![info exists ::env(MIN_BUF_CELL_AND_PORTS)]} {
  set ::env(MIN_BUF_CELL_AND_PORTS) $::env(SCAN_PORT_BUFFER)
}
set spare_table $::env(CORE_ROOT)/flow/core/spares.tsv
set spare_threshold R
source $::env(CORE_ROOT)/flow/common/spares.tcl

source $::env(CORE_ROOT)/flow/common/scan_stitch.tcl

source $::env(CORE_ROOT)/flow/common/sdc_check.tcl
check_constrained $::env(REPORTS_DIR)/3_constraints.rpt
