# ONE CORNER
# Each corner is written in a session of its own, since with several corners
# loaded the fast view takes the slow clock-to-output.
#   ABSTRACT_CORNER  slow, typical or fast
#   ABSTRACT_SDC     the functional SDC without its driving cells
#   ABSTRACT_SPEF    the parasitics to time (default: the final report's)
#   ABSTRACT_OUT     the folder to write into (default: the results)
#   ABSTRACT_TIMING_ONLY 1: the Liberty view and clock table alone
proc abstract_option {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set corner $::env(ABSTRACT_CORNER)
set spef [abstract_option ABSTRACT_SPEF $::env(RESULTS_DIR)/6_final.spef]
set out [abstract_option ABSTRACT_OUT $::env(RESULTS_DIR)]
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The SDC carries no driving cells, which the model would count into every
# arc of the clock port. The parasitics are read before it, so that the
# reference registers of its port budgets are picked from wired arrivals,
# and again after it, since a load that it sets after its first arrival is
# timed only once they are read again.
set ::clock_tree_built 1
read_spef $spef
read_sdc $::env(ABSTRACT_SDC)
read_spef $spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model $out/$::env(DESIGN_NAME)_$corner.lib

# LEF, NETLIST, SPEF
if {$corner eq "slow" && ![abstract_option ABSTRACT_TIMING_ONLY 0]} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
}

# CLOCK ARRIVALS
# Early and late arrival of the clock's rising edge after the clock pin, at
# the registers and the SRAMs, for a range of slews at the pin. The cluster's
# flow reads a core's mean register arrival and its spread from this table;
# clock gates and hardened blocks are no sinks.
set clock_table [open $out/$::env(DESIGN_NAME)_${corner}_clock.tsv w]
puts $clock_table [join {slew_ps sinks count early_mean_ps late_mean_ps late_min_ps late_max_ps} \t]
set clock_pins [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins]
foreach slew {5 10 20 40 80} {
  set_input_transition $slew [get_ports clk]
  foreach sinks {registers srams} {
    set early {}
    set late {}
    foreach pin $clock_pins {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match ICG* $master] || $master eq "mti_core"} continue
      if {[string match fakeram* $master] != ($sinks eq "srams")} continue
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    if {![llength $late]} continue
    set count [llength $late]
    puts $clock_table [join [list $slew $sinks $count \
      [format %.2f [expr {[tcl::mathop::+ {*}$early] / $count}]] \
      [format %.2f [expr {[tcl::mathop::+ {*}$late] / $count}]] \
      [format %.2f [tcl::mathfunc::min {*}$late]] [format %.2f [tcl::mathfunc::max {*}$late]]] \t]
  }
}
close $clock_table
