source $::env(CORE_ROOT)/flow/common/sdc_check.tcl
read_sdc_strict $::env(CORE_SDC)

source $::env(CORE_ROOT)/flow/common/scan_swap.tcl
