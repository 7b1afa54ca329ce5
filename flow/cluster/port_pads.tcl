# SESSION
# The routed and balanced design at the slow corner, with sign-off's
# extraction of it. The fast corner needs no pads, since the early clock that its
# hold requirement follows scales with the launching core's.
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
routed_parasitics $::env(RESULTS_DIR)/5_5_port_pads.spef
read_spef $::env(RESULTS_DIR)/5_5_port_pads.spef
set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
read_spef $::env(RESULTS_DIR)/5_5_port_pads.spef
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set margin $::env(PORT_PAD_MARGIN)
set pad_cell $::env(PORT_PAD_CELL)

# CORE REGISTER ARRIVALS
# A core's mean register arrival, which its port budgets count from, is its
# clock pin's arrival plus the core's own mean latency at that pin's slew,
# early and late averaged as for the budgets.
proc read_clock_table {file} {
  set stream [open $file]
  gets $stream header
  set rows {}
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] slew sinks count early_mean late_mean
    if {$sinks eq "registers"} { lappend rows [list $slew [expr {($early_mean + $late_mean) / 2.0}]] }
  }
  close $stream
  if {[llength $rows] < 2} { error "port pads: no register rows in $file" }
  return $rows
}

proc core_latency {rows slew} {
  for {set i 1} {$i < [llength $rows] - 1 && $slew > [lindex $rows $i 0]} {incr i} {}
  lassign [lindex $rows [expr {$i - 1}]] x0 y0
  lassign [lindex $rows $i] x1 y1
  expr {$y0 + ($y1 - $y0) * (min($slew, $x1) - $x0) / ($x1 - $x0)}
}

set latency_rows [read_clock_table $::env(CORE_CLOCK)]

# HOLD UNCERTAINTY
# The budgets are the core's SDC's, which carries the hold uncertainty that
# the outside share is counted with.
set stream [open $::env(PROJECT_DIR)/$::env(MTI_CONSTRAINTS)/core_func.sdc]
set core_sdc [read $stream]
close $stream
if {![regexp -line {^set_clock_uncertainty\s+-hold\s+([\d.]+)} $core_sdc -> hold_uncertainty]} {
  error "port pads: no hold uncertainty in the core's SDC"
}

proc mean_arrival {core} {
  set pin [get_pins $core/clk]
  set slew [get_property $pin slew_max_rise]
  set tap [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  expr {$tap + [core_latency $::latency_rows $slew]}
}

# Outside share of an output's hold: how early the pin may change, counted
# from the core's mean register arrival, with the hold requirement carried
# back to the pin. The minimum output delay is 0, so a share below the margin
# gets a pad.
proc hold_share {pin mean} {
  set shares {}
  foreach edge {rise fall} {
    set required [get_property $pin required_min_$edge]
    if {$required ne "" && abs($required) < 1e6} {
      lappend shares [expr {$mean + $::hold_uncertainty - $required}]
    }
  }
  if {![llength $shares]} { return "" }
  tcl::mathfunc::min {*}$shares
}

proc setup_slack {pin} {
  set slacks {}
  foreach edge {rise fall} {
    set slack [get_property $pin slack_max_$edge]
    if {$slack ne "" && abs($slack) < 1e6} { lappend slacks $slack }
  }
  if {![llength $slacks]} { return "" }
  tcl::mathfunc::min {*}$slacks
}

# PADS
# Each output whose share lies under the margin gets a pad before its loads
# outside the core, placed at their middle, and another while the share stays
# under it. A pad is given only where setup keeps 200 ps.
proc smallest_share {} {
  set lowest ""
  for {set k 0} {$k < 8} {incr k} {
    set mean [mean_arrival u_core$k]
    foreach pin [get_pins u_core$k/*] {
      if {[get_property $pin direction] ne "output"} continue
      set share [hold_share $pin $mean]
      if {$share ne "" && ($lowest eq "" || $share < [lindex $lowest 0])} {
        set lowest [list $share [get_full_name $pin]]
      }
    }
  }
  return $lowest
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(PORT_PAD_MARGIN)
set pad_cell $::env(PORT_PAD_CELL)
set report [list "Core port budget pads at the slow corner, extracted parasitics, ps" ""]
lappend report [format "margin %.1f ps, pad %s" $margin $pad_cell]
set pads {}
set all_touched {}

# One round: pads on every output under the margin, then only the pads are
# placed and only the touched nets routed again. The router may also move
# a neighbour's wires, so a round follows while an output stays under the
# margin, three at most.
proc pad_round {round} {
  global block dbu margin pad_cell report pads all_touched
  set touched {}
  set refused {}
  set timed 0
  set added 0
  # an earlier round's pad may take another in front of it
  foreach name $pads {
    unset_dont_touch [get_cells $name]
  }
  lappend report "" [format "round %d" $round] [format "%-28s %8s %8s %5s" pin before padded pads]
  for {set k 0} {$k < 8} {incr k} {
    set core u_core$k
    set mean [mean_arrival $core]
    foreach pin [get_pins $core/*] {
      if {[get_property $pin direction] ne "output"} continue
      set share [hold_share $pin $mean]
      if {$share eq ""} continue
      incr timed
      set before $share
      set count 0
      while {$share < $margin && $count < 4} {
        set net [get_nets -of_objects $pin]
        set loads [lmap load [get_pins -of_objects $net] {
          expr {[get_property $load direction] eq "input" ? $load : [continue]}
        }]
        set slack [setup_slack $pin]
        if {![llength $loads] || $slack eq "" || $slack < 200} {
          lappend refused [get_full_name $pin]
          break
        }
        set x 0.0
        set y 0.0
        foreach load $loads {
          lassign [[sta::sta_to_db_pin $load] getAvgXY] -> load_x load_y
          set x [expr {$x + $load_x}]
          set y [expr {$y + $load_y}]
        }
        set x [expr {$x / [llength $loads] / $dbu}]
        set y [expr {$y / [llength $loads] / $dbu}]
        lappend touched [get_full_name $net]
        set pad [insert_buffer -buffer_cell $pad_cell -load_pins $loads -location [list $x $y] \
          -buffer_name budget_pad -net_name budget_pad_net]
        set pad_name [get_full_name $pad]
        lappend pads $pad_name
        lappend touched [get_full_name [get_nets -of_objects [get_pins $pad_name/Y]]]
        incr count
        incr added
        set share [hold_share $pin $mean]
      }
      if {$count} {
        lappend report [format "%-28s %8.1f %8.1f %5d" [get_full_name $pin] $before $share $count]
      }
    }
  }
  if {!$timed} { error "port pads: no timed core output" }
  if {[llength $refused]} { error "port pads: [llength $refused] outputs under the margin keep too little setup: $refused" }
  set ::timed $timed
  if {!$added} { return 0 }
  set all_touched [concat $all_touched $touched]

  # LEGALIZE
  # Only the pads move: every other cell is locked while they are placed, and
  # the fill is taken out and put back around them.
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $pads} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  foreach name $pads {
    set_dont_touch [get_cells $name]
  }
  global_connect

  # ROUTE
  # The touched nets lose their wires and are routed again; every other wire,
  # the trunk's among them, stays where the router leaves it.
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} { error "port pads: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_port_pads_drc.rpt -verbose 0
  set violations [detailed_route_num_drvs]
  if {$violations} { error "port pads: $violations routing violations after the pads" }

  # TIMING AFTER
  routed_parasitics $::env(RESULTS_DIR)/5_5_port_pads.spef
  read_spef $::env(RESULTS_DIR)/5_5_port_pads.spef
  return $added
}

for {set round 1} {$round <= 3} {incr round} {
  if {![pad_round $round]} break
  lassign [smallest_share] lowest lowest_pin
  if {$lowest >= $margin} break
}

lassign [smallest_share] lowest lowest_pin
lappend report "" [format "%d core outputs timed, %d pads, on %d nets" $timed [llength $pads] [llength [lsort -unique $all_touched]]]
lappend report [format "smallest share after routing: %.1f ps at %s" $lowest $lowest_pin]
lappend report [format "setup WNS %.1f ps, hold WNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
set stream [open $::env(REPORTS_DIR)/5_5_port_pads.rpt w]
puts $stream [join $report "\n"]
close $stream
puts [join $report "\n"]
if {$lowest < 0} { error "port pads: an output lies outside its hold budget after the pads" }

# SAVE
# The padded design replaces the balanced one, which is kept.
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_unpadded.odb
write_db $::env(RESULTS_DIR)/5_route.odb
