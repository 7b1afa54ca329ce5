# TIMING BY PATH KIND
# REPORT_STAGE names the saved stage (3_place by default, or 4_cts).
set stage 3_place
if {[info exists ::env(REPORT_STAGE)]} { set stage $::env(REPORT_STAGE) }
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set srams [get_cells -filter "ref_name == fakeram_256x64" *]
group_path -name sram_read -from $srams
group_path -name sram_write -to $srams
group_path -name input_ports -from [all_inputs -no_clocks]
group_path -name output_ports -to [all_outputs]
group_path -name pick_loop -from [get_cells u_picker.*] -to [get_cells u_picker.*]
group_path -name accumulate -to [get_cells g_lane*.u_lane.p5_*]

report_design_area
foreach group {sram_read sram_write input_ports output_ports pick_loop accumulate clk} {
  puts "== $group"
  report_checks -path_delay max -group_path_count 1 -format end -path_group $group
}
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# CELLS BY THRESHOLD
set counts [dict create L 0 R 0 SL 0 other 0]
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6 / [$block getDbUnitsPerMicron] ** 2 * 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  } else {
    dict incr counts other
  }
}
puts "cells by threshold: $counts"
puts [format "hold buffer area %.1f of %.1f um2 of cells" $hold_area $cell_area]

# CONGESTION
global_route -congestion_iterations 30 -allow_congestion -verbose
