# ONE CORNER
# Each corner is written in a session of its own, since with several corners
# loaded the fast view takes the slow clock-to-output.
set corner $::env(ABSTRACT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The SDC carries no driving cells, which the model would count into every
# arc of the clock port.
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# LEF, NETLIST, SPEF
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
}
