# SESSION
# The routed design at the slow corner, with sign-off's extraction of it.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# The parasitics come before the SDC, so that the reference registers of
# its port budgets are picked from wired arrivals, and again after it, since
# a load that it sets after its first arrival is timed only once they are
# read again.
source $::env(PROJECT_DIR)/flow/common/extraction.tcl
routed_parasitics $::env(RESULTS_DIR)/5_4_clock_balance.spef
read_spef $::env(RESULTS_DIR)/5_4_clock_balance.spef
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
read_spef $::env(RESULTS_DIR)/5_4_clock_balance.spef
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/cluster/clock_report.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# THRESHOLD VOLTAGES
# A buffer takes another threshold voltage of the same size, which has the
# same footprint and pins, so no wire changes. A buffer may only be slowed,
# to the next flavor in this list, and the stage stops where a buffer has no
# slower twin, rather than leave its taps unbalanced.
set flavors {SL L R}

proc flavor {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} { error "clock balance: no cell $name" }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> found] || $found ni $::flavors} {
    error "clock balance: $name is a [[$inst getMaster] getName], of no threshold voltage that the stage swaps"
  }
  return $found
}

proc slower {name} {
  set index [lsearch -exact $::flavors [flavor $name]]
  if {$index == [llength $::flavors] - 1} {
    error "clock balance: $name ([[[[ord::get_db_block] findInst $name] getMaster] getName]) has no slower threshold voltage"
  }
  set wanted [lindex $::flavors [expr {$index + 1}]]
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$wanted" twin
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    error "clock balance: $name ($master) has no twin $twin to swap to"
  }
  return $wanted
}

proc set_flavor {name flavor} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$flavor" wanted
  if {$wanted ne $master} {
    set twin [[ord::get_db] findMaster $wanted]
    if {$twin eq "NULL"} { error "clock balance: no master $wanted for $name" }
    unset_dont_touch [get_cells $name]
    $inst swapMaster $twin
    set_dont_touch [get_cells $name]
  }
}

# TAPS BEFORE
lassign [clock_sinks [[$block findBTerm clk] getNet]] tap_pins
set tap_pins [lsort -dictionary $tap_pins]
if {[llength $tap_pins] != 8} {
  error "clock balance: [llength $tap_pins] core clock pins below the clock port, not 8"
}
set before [lmap pin $tap_pins { late_arrival $pin }]
set report [list "Clock balance on detailed routes: late arrivals at the slow corner, ps" ""]
lappend report [format "%-26s %8s %8s" "tap" "before" "after"]
set setup_before [sta::worst_slack_cmd max]

# HALF-ROW AND COLUMN BUFFERS
# Detailed routing moves the trunk's wires away from the global routes that
# the tree was balanced on. Each of the six buffers below the root may take
# the next slower threshold voltage. Of the 64 choices the one is kept whose tap
# spread, plus what it adds to the latest tap, is least, the fewest changes
# first, so that the tree's insertion delay does not grow for little gain.
set buffers {clk_half_0 clk_half_1 clk_column_0 clk_column_1 clk_column_2 clk_column_3}
set fast_flavor {}
set slow_flavor {}
foreach name $buffers {
  dict set fast_flavor $name [flavor $name]
  dict set slow_flavor $name [slower $name]
}
proc balance_cost {arrivals latest} {
  expr {[spread $arrivals] + max(0.0, [tcl::mathfunc::max {*}$arrivals] - $latest)}
}
set latest [tcl::mathfunc::max {*}$before]
set best_choice 0
set best_cost [balance_cost $before $latest]
for {set choice 1} {$choice < 64} {incr choice} {
  foreach name $buffers bit {0 1 2 3 4 5} {
    set_flavor $name [dict get [expr {$choice >> $bit & 1 ? $slow_flavor : $fast_flavor}] $name]
  }
  set cost [balance_cost [lmap pin $tap_pins { late_arrival $pin }] $latest]
  if {$cost < $best_cost - 0.05} {
    set best_cost $cost
    set best_choice $choice
  }
}
foreach name $buffers bit {0 1 2 3 4 5} {
  set_flavor $name [dict get [expr {$best_choice >> $bit & 1 ? $slow_flavor : $fast_flavor}] $name]
}
set after [lmap pin $tap_pins { late_arrival $pin }]
foreach pin $tap_pins old $before new $after {
  lappend report [format "%-26s %8.1f %8.1f" $pin $old $new]
}
lappend report [format "%-26s %8.1f %8.1f" "tap spread" [spread $before] [spread $after]]
lappend report "" "slower buffers: [lmap name $buffers { expr {[flavor $name] ne [dict get $fast_flavor $name] ? "$name ([flavor $name])" : [continue]} }]"

# SPINE COLUMNS
# Each spine tap and its delay stages take the flavor that brings the mean
# arrival of the column's registers nearest the middle of the cores'
# register arrivals, unless a slower one makes them the latest registers of
# the cluster. The placed tree left them LVT, so a column that the routes
# made late can also be sped up, by SLVT.
set tap_slew [mean [lmap pin $tap_pins { get_property [get_pins $pin] slew_max_rise }]]
set target [expr {[mean $after] + ([clock_tree_path min $tap_slew] + [clock_tree_path max $tap_slew]) / 2}]
set register_limit [expr {[tcl::mathfunc::max {*}$after] + [clock_tree_path max $tap_slew]}]
for {set column 0} {$column < 4} {incr column} {
  lassign [clock_sinks [[[$block findInst clk_spine_$column] findITerm Y] getNet]] -> registers
  foreach pin $registers {
    set register_limit [expr {max($register_limit, [late_arrival $pin])}]
  }
}
lappend report "" [format "spine columns: target %.1f ps" $target]
for {set column 0} {$column < 4} {incr column} {
  set names [lmap inst [$block getInsts] {
    set name [$inst getName]
    expr {[regexp "^clk_spine_${column}(_delay_\\d+)?\$" $name] ? $name : [continue]}
  }]
  lassign [clock_sinks [[[$block findInst clk_spine_$column] findITerm Y] getNet]] -> registers
  if {![llength $registers]} continue
  foreach name $names {
    if {[flavor $name] ne "L"} { error "clock balance: $name is not LVT, as the tree step leaves it" }
    slower $name
  }
  set old [mean [lmap pin $registers { late_arrival $pin }]]
  set best ""
  foreach flavor {L SL R} {
    foreach name $names { set_flavor $name $flavor }
    set arrivals [lmap pin $registers { late_arrival $pin }]
    set miss [expr {abs([mean $arrivals] - $target)}]
    if {$flavor eq "R" && [tcl::mathfunc::max {*}$arrivals] > $register_limit} continue
    if {$best eq "" || $miss < $best_miss - 0.05} {
      set best $flavor
      set best_miss $miss
    }
  }
  foreach name $names { set_flavor $name $best }
  set new [mean [lmap pin $registers { late_arrival $pin }]]
  lappend report [format "spine column %d: mean %.1f to %.1f ps, flavor %s (%d cells)" $column $old $new $best [llength $names]]
}

# TIMING AFTER
lappend report "" [format "setup WNS at the slow corner: %.1f to %.1f ps" \
  [expr {$setup_before * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
set stream [open $::env(REPORTS_DIR)/5_4_clock_balance.rpt w]
puts $stream [join $report "\n"]
close $stream
puts [join $report "\n"]

# SAVE
# The balanced design replaces the routed one; the routed one is kept.
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_unbalanced.odb
write_db $::env(RESULTS_DIR)/5_route.odb
