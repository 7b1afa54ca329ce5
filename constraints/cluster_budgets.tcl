# Repair sees each core's ports as they are: most outputs leave 150 ps before
# the core's budget allows, and most inputs are needed later than it says.
# Placed and buffered against that, a spine register far from its core
# took more than the 700 ps that the budget leaves outside. For layout
# only, every core port is timed at its budget instead: an output leaves at
# the core's mean clock arrival (midway between early and late, from its
# clock table at a 20 ps tap slew) plus the 334.7 ps that the core keeps
# inside, and an input is needed at that mean plus its outside budget. The
# output delay is divided by the late cell derate, which also applies to it.
# Both hold at the slow corner only: in a session of several corners in one
# mode, at its slow scene; in one that gives each corner a mode of its own
# (flow/common/corner_modes.tcl), in the slow corner's mode alone.
set stream [open $::env(CORE_CLOCK)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] slew sinks count early late
  if {$sinks eq "registers" && $slew == 20} { set core_mean [expr {($early + $late) / 2.0}] }
}
close $stream
set core_inside [expr {1066.7 - 32 - 700}]
set mode_scenes [lmap scene [get_scenes -modes [sta::cmd_mode_name]] { get_name $scene }]
set all_scenes [lmap scene [get_scenes] { get_name $scene }]
set corner_option {}
if {"slow" in $mode_scenes && [llength $all_scenes] > 1} {
  set corner_option {-corner slow}
}
set budget_cores [get_cells -filter "ref_name == mti_core" *]
if {"slow" ni $mode_scenes && "slow" in $all_scenes} {
  set budget_cores {}
}
set output_delay [expr {($core_mean + $core_inside) / 1.05}]
set unread {}
foreach core $budget_cores {
  set name [get_full_name $core]
  set clock_pin [get_pins $name/clk]
  foreach pin [get_pins $name/* -filter "direction == output"] {
    set_assigned_delay -cell -max {*}$corner_option -from $clock_pin -to $pin $output_delay
  }
  foreach {patterns budget} {{rst_n qin* desc_valid desc_slot* desc_data* cin_valid cin_data*} 530
                             {res_credit cout_credit scan_in*} 700} {
    set setup [expr {1066.7 - 32 - $core_mean - $budget}]
    foreach pin [get_pins [lmap pattern $patterns { string cat $name/ $pattern }]] {
      # reserved descriptor bits have no timing arc
      if {[catch {set_assigned_check -setup {*}$corner_option -from $clock_pin -to $pin $setup}]} {
        lappend unread [get_full_name $pin]
      }
    }
  }
}
if {[llength $budget_cores]} {
  puts "core port budgets: outputs at [format %.1f $output_delay] ps, inputs without a timing arc: [llength $unread]"
} else {
  puts "core port budgets: none in this mode, which times no slow corner"
}
