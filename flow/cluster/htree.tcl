source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(REPAIR_DONT_USE)

# CLOCK WIRES
# The resistance and capacitance per micron that sign-off's extraction
# gave the routed clock nets at both grades, vias included: the trunk, on
# M6 and M7 at double spacing, and the spine's trees, on M2 to M7
# (specification, Clock). The trunk is priced by its layers, so the layers
# take the trunk's figures while the tree is built and reported, and the
# platform's again while signals are repaired.
proc clock_wires {} {
  set_wire_rc -clock -resistance 3.97E-02 -capacitance 1.41E-01
  set_layer_rc -layer M6 -resistance 1.53E-02 -capacitance 1.35E-01
  set_layer_rc -layer M7 -resistance 1.53E-02 -capacitance 1.35E-01
}
proc signal_wires {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -resistance 3.97E-02 -capacitance 1.41E-01
}
clock_wires

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(PROJECT_DIR)/flow/cluster/clock_report.tcl

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# One buffer of the tree at a point given in database units. Its output net
# takes the buffer's name with _net, since Verilog keeps nets and instances
# in one name space.
proc tree_buffer {name master x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# TREE POINTS
# Column c holds cores c and c + 4, whose clock pins face each other across
# the spine. The spine's centre line lies midway between the two rows.
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lassign [centre [[[$block findInst u_core$column] findITerm clk] getBBox]] x
  lappend column_x $x
}
set spine_y [expr {([[[$block findInst u_core0] getBBox] yMin] + [[[$block findInst u_core4] getBBox] yMax]) / 2}]
set half_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
                 [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
set root_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]

set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set sinks [$port_net getITerms]
lassign [centre [$clock_port getBBox]] port_x

# PORT TO ROOT
# The trunk runs east on the spine's centre line with a repeater at most
# 100 um from the last. On sign-off's extraction a 200 um stage of M6 cost
# 75 to 100 ps at the slow corner, most of it in the wire, and two 100 um
# stages cost less. The trunk's buffers are SLVT, about 6 ps a stage
# faster than LVT at these loads.
set trunk_flavor SL
set trunk_buffer BUFx16f_ASAP7_75t_$trunk_flavor
set reach [expr {100.0 * $dbu}]
set trunk_start [expr {$port_x + 4 * $dbu}]
set net [tree_buffer clk_port $trunk_buffer $trunk_start $spine_y $port_net]
set trunk_nets [list $net]
set segments [expr {int(ceil(($root_x - $trunk_start) / $reach))}]
for {set index 1} {$index < $segments} {incr index} {
  set x [expr {$trunk_start + ($root_x - $trunk_start) * $index / $segments}]
  set net [tree_buffer clk_trunk_$index $trunk_buffer $x $spine_y $net]
  lappend trunk_nets $net
}

# ROOT, HALF-ROW AND COLUMN POINTS
# Each branch from the root to a half-row point gets repeaters at the same
# reach, so the root drives two short stubs.
set root_net [tree_buffer clk_root $trunk_buffer $root_x $spine_y $net]
lappend trunk_nets $root_net
set half_nets {}
foreach half {0 1} {
  set x_half [lindex $half_x $half]
  set net $root_net
  set segments [expr {int(ceil(abs($x_half - $root_x) / $reach))}]
  for {set index 1} {$index < $segments} {incr index} {
    set x [expr {$root_x + ($x_half - $root_x) * $index / $segments}]
    set net [tree_buffer clk_branch_${half}_$index $trunk_buffer $x $spine_y $net]
    lappend trunk_nets $net
  }
  set net [tree_buffer clk_half_$half $trunk_buffer $x_half $spine_y $net]
  lappend half_nets $net
  lappend trunk_nets $net
}
set column_nets {}
set spine_taps {}
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $column_x $column]
  set net [tree_buffer clk_column_$column BUFx12f_ASAP7_75t_$trunk_flavor $x $spine_y [lindex $half_nets [expr {$column / 2}]]]
  lappend column_nets $net
  lappend trunk_nets $net
  # The spine's registers of this column hang off a tap beside the column
  # point, fed from the half-row net ahead of the column buffer. Their own
  # trees are deeper than a core's, and the balance below can only delay a
  # column, so each column starts early and is slowed to its target.
  lappend spine_taps [tree_buffer clk_spine_$column BUFx6f_ASAP7_75t_L [expr {$x + 2 * $dbu}] $spine_y \
    [lindex $half_nets [expr {$column / 2}]]]
}

# SINKS
# Core clock pins are the taps of the tree. Every other sink of the clock
# port goes to the spine tap of the column it stands in.
set column_edges [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}] \
                       [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2}] \
                       [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
set tap_pins {}
set spine_sinks {{} {} {} {}}
foreach sink $sinks {
  set inst [$sink getInst]
  $sink disconnect
  if {[[$inst getMaster] getName] eq "mti_core"} {
    regexp {u_core([0-7])} [$inst getName] -> core
    $sink connect [lindex $column_nets [expr {$core % 4}]]
    lappend tap_pins [$inst getName]/clk
    continue
  }
  lassign [$inst getLocation] x
  set column 0
  foreach edge $column_edges {
    if {$x > $edge} { incr column }
  }
  $sink connect [lindex $spine_taps $column]
  lset spine_sinks $column [concat [lindex $spine_sinks $column] [list $sink]]
}
if {[llength $tap_pins] != 8} {
  error "the clock port reaches [llength $tap_pins] core clock pins, not 8"
}

# TRUNK RULES
# The router keeps the trunk at the default width on M6 and M7 (a double
# width was never drawn there), so the rule asks only for double spacing.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [get_nets [$net getName]]
  set_dont_touch [get_cells [[[$net getFirstOutput] getInst] getName]]
}
global_connect

# REGISTERS OF EACH COLUMN
# A clock gate's registers count in place of the gate.
set column_registers {}
foreach column_sinks $spine_sinks {
  set pins {}
  foreach sink $column_sinks {
    set inst [$sink getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$gated isInputSignal]} { lappend pins [[$gated getInst] getName]/[[$gated getMTerm] getName] }
      }
    } else {
      lappend pins [$inst getName]/[[$sink getMTerm] getName]
    }
  }
  lappend column_registers $pins
}

# TAP TREES
# Only the listed nets get trees, so that the trunk above stays as built.
# The nets behind the clock gates are built first: the spine taps' trees,
# built next, then count the time behind each gate and are balanced
# against it.
set tree_args {-root_buf BUFx12f_ASAP7_75t_L
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -sink_clustering_size 24 -sink_clustering_max_diameter 50}
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_args
set tap_nets [lmap net $spine_taps { $net getName }]
lappend tap_nets [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -clk_nets $tap_nets {*}$tree_args
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# CORE LATENCY
set tap_slew [mean [lmap pin $tap_pins { get_property [get_pins $pin] slew_max_rise }]]
set core_early [clock_tree_path min $tap_slew]
set core_late [clock_tree_path max $tap_slew]

# BALANCE
# Each spine column is delayed until its registers' mean arrival meets the
# middle of the cores' register arrivals.
set tap_arrivals [lmap pin $tap_pins { late_arrival $pin }]
set target [expr {[mean $tap_arrivals] + ($core_early + $core_late) / 2}]
set delay_cell BUFx2_ASAP7_75t_L
set tap_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
               BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set step 20.0
set delay_stages {}
for {set column 0} {$column < 4} {incr column} {
  set registers [lindex $column_registers $column]
  set tap [$block findInst clk_spine_$column]
  set stages 0
  if {[llength $registers]} {
    while {$stages < 24} {
      set arrival [mean [lmap pin $registers { late_arrival $pin }]]
      if {$target - $arrival < $step / 2} break
      # the new stage goes between the tap buffer and its tree
      incr stages
      set feed [odb::dbNet_create $block clk_spine_${column}_feed_$stages]
      $feed setSigType CLOCK
      set tree_net [[$tap findITerm Y] getNet]
      [$tap findITerm Y] disconnect
      [$tap findITerm Y] connect $feed
      lassign [$tap getLocation] x y
      set stage [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] clk_spine_${column}_delay_$stages]
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      [$stage findITerm A] connect $feed
      [$stage findITerm Y] connect $tree_net
      estimate_parasitics -placement
      set step [expr {[mean [lmap pin $registers { late_arrival $pin }]] - $arrival}]
    }
    # the tap buffer's size takes up what is left of a stage
    set best ""
    foreach size $tap_sizes {
      $tap swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set miss [expr {abs([mean [lmap pin $registers { late_arrival $pin }]] - $target)}]
      if {$best eq "" || $miss < $best_miss} {
        set best $size
        set best_miss $miss
      }
    }
    $tap swapMaster [[ord::get_db] findMaster $best]
  }
  lappend delay_stages $stages
}
puts "delay stages of the spine columns: $delay_stages"
foreach inst [$block getInsts] {
  if {[string match clk_spine_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# TAP BALANCE
# The trunk's wires go round the spine's own wiring, which the placement
# estimate does not see, so the taps are timed again on global routes. Each
# half-row buffer, then each column buffer, takes the size that brings the
# mean arrival at its taps nearest the mean over all eight, in two rounds,
# since a column buffer's size also loads its half-row net.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion
estimate_parasitics -global_routing
set target [mean [lmap pin $tap_pins { late_arrival $pin }]]
set trunk_sizes [lmap size {BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} { string cat $size _ASAP7_75t_ $trunk_flavor }]
set groups {}
foreach half {0 1} {
  set cores [list [expr {2 * $half}] [expr {2 * $half + 1}] [expr {2 * $half + 4}] [expr {2 * $half + 5}]]
  lappend groups clk_half_$half $cores
}
for {set column 0} {$column < 4} {incr column} {
  lappend groups clk_column_$column [list $column [expr {$column + 4}]]
}
foreach {name cores} [concat $groups $groups] {
  set inst [$block findInst $name]
  unset_dont_touch [get_cells $name]
  set pins [lmap core $cores { string cat u_core $core /clk }]
  set best [[$inst getMaster] getName]
  set best_miss [expr {abs([mean [lmap pin $pins { late_arrival $pin }]] - $target)}]
  foreach size $trunk_sizes {
    $inst swapMaster [[ord::get_db] findMaster $size]
    set miss [expr {abs([mean [lmap pin $pins { late_arrival $pin }]] - $target)}]
    if {$miss < $best_miss} {
      set best $size
      set best_miss $miss
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  set_dont_touch [get_cells $name]
  puts [format "%s: %s, taps %.1f ps from the mean" $name $best $best_miss]
}
set tap_arrivals [lmap pin $tap_pins { late_arrival $pin }]
puts [format "taps on global routes: %.1f to %.1f ps" [tcl::mathfunc::min {*}$tap_arrivals] [tcl::mathfunc::max {*}$tap_arrivals]]

# TIMING AFTER THE TREE
# Port budgets follow the tree's mean arrival, so the constraints are read
# again now that it is built.
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
signal_wires
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TREE REPORT
# On global routes, as in the tap balance: the router's detours round the
# spine's wiring cost a trunk stage up to 10 ps that placement can't see.
clock_wires
global_route -allow_congestion
estimate_parasitics -global_routing
clock_report $::env(REPORTS_DIR)/4_htree.rpt
report_clock_skew
signal_wires
estimate_parasitics -placement

# PLACED TIMING
set timing_file $::env(REPORTS_DIR)/4_htree_timing.rpt
report_worst_slack -max -digits 1 > $timing_file
report_tns -digits 1 >> $timing_file
report_worst_slack -min -digits 1 >> $timing_file
foreach {label from to} {
  "pass-through, ingress to mid-spine" *u_ingress* *u_relay*
  "pass-through, mid-spine to merge" *u_relay* *u_merge*
  "spine broadcast, ingress to stations" *u_ingress* *u_station*
  "spine to core" *u_spine* u_core*
  "core to spine" u_core* *u_spine*
} {
  set starts [get_cells -quiet $from]
  set ends [get_cells -quiet $to]
  if {![llength $starts] || ![llength $ends]} {
    puts "no cells for $label ($from to $to)"
    continue
  }
  set stream [open $timing_file a]
  puts $stream "\n$label"
  close $stream
  report_checks -path_delay max -from $starts -to $ends -format full_clock_expanded -digits 1 >> $timing_file
}

# SAVE
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
