# SESSION
# Both corners: hold is repaired at FF, and setup must still hold at SS. Each
# corner is a mode of its own, so that each counts the port budgets from its
# own reference register, as sign-off does (flow/common/corner_modes.tcl).
source [file join [file dirname [file normalize [info script]]] corner_modes.tcl]
corner_modes [dict create slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)]

# STAGE INPUT
# The result is also kept as 5_6_hold_repair.odb. While 5_route.odb is still
# that result, only this stage's own inputs have changed, and it starts again
# from the database it was first given.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
if {[file exists $results/5_6_hold_repair.odb] && [file exists $results/5_route_before_hold.odb]
    && ![catch {exec cmp -s $results/5_route.odb $results/5_6_hold_repair.odb}]} {
  puts "hold repair: 5_route.odb is this stage's earlier result, so it starts from 5_route_before_hold.odb"
} else {
  file copy -force $results/5_route.odb $results/5_route_before_hold.odb
}
read_db $results/5_route_before_hold.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [file normalize [info script]]] extraction.tcl]

if {[info exists ::env(REPAIR_DONT_USE)]} {
  set_dont_use $::env(REPAIR_DONT_USE)
}

set block [ord::get_db_block]
set margin $::env(HOLD_SLACK_MARGIN)
set spef $results/5_6_hold_repair.spef
# the router's own options for this repair, which tools/flow.mk may give
set repair_options [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]

# TIMING
# Sign-off's extraction, read for each corner: read once, the SPEF left the
# fast corner's hold 6 ps off sign-off's.
proc read_parasitics {} {
  read_spef -corner slow $::spef
  read_spef -corner fast $::spef
}
proc extract {} {
  routed_parasitics $::spef
  read_parasitics
}

# The parasitics come before the SDC, so that the reference registers of its
# port budgets are picked from wired arrivals, and again after it, since a
# load that it sets after its first arrival is timed only once they are read
# again.
extract
set ::clock_tree_built 1
read_sdc_by_corner $::env([string toupper $::env(DESIGN_NICKNAME)]_SDC)
read_parasitics
source $::env(FASTROUTE_TCL)
foreach clock [all_clocks] {
  dict for {mode register} [corner_reference [get_name $clock]] {
    puts "hold repair: at $mode the port budgets of [get_name $clock] count from $register"
  }
}

proc worst_slack {corner delay} {
  set slacks [lmap path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    get_property $path slack
  }]
  if {![llength $slacks]} { error "hold repair: no $delay path at the $corner corner" }
  tcl::mathfunc::min {*}$slacks
}

# Register and clock gate pins under a hold slack at either corner; ports
# keep to their budgets.
proc pins_under {limit} {
  set found {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $limit \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      if {[string first / $name] < 0} continue
      set slack [get_property $path slack]
      if {![dict exists $found $name] || $slack < [dict get $found $name]} {
        dict set found $name $slack
      }
    }
  }
  return $found
}

proc hold_slack {name} {
  set paths [find_timing_paths -path_delay min -corner fast -to [get_pins $name] -group_path_count 1]
  get_property [lindex $paths 0] slack
}

proc shares_any {items sorted} {
  foreach item $items {
    if {[lsearch -sorted $sorted $item] >= 0} { return 1 }
  }
  return 0
}

proc unwired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc destroy_wires {names} {
  foreach name $names {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# Hold buffers and port budget pads, as a share of the standard cells' area
# without fill, decap and taps.
proc hold_area_share {} {
  set total 0.0
  set hold 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_* [$master getName]] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set total [expr {$total + $area}]
    if {[regexp {^(hold|budget_pad)\d+$} [$inst getName]]} {
      set hold [expr {$hold + $area}]
    }
  }
  expr {100.0 * $hold / $total}
}

set hold_before [worst_slack fast min]
set setup_before [worst_slack slow max]
set share_before [hold_area_share]

# The repair may take setup slack from a path only down to the worst setup
# slack that the design has now, or the level's setup margin if that is more,
# so the hold buffers cost no setup margin.
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set setup_margin [expr {max($setup_margin, $setup_before)}]
set report [list "Hold repair on the flow's own extraction of the routed design, ps" ""]
lappend report [format "hold margin %.1f ps, setup margin %.1f ps, repair options {%s}" $margin $setup_margin $repair_options]

# ROUNDS
# One round: repair on the extraction, legalize the new and resized cells
# alone, route their nets again and extract once more. Routing again can move
# a neighbour's wires, so a round follows while a pin stays under the margin,
# three at most. Pins that the repair itself left under the margin, where a
# buffer would cost setup, do not call for another round.
set added_total 0
set rerouted {}
set violations 0
set rounds 0
set left {}
for {set round 1} {$round <= 3} {incr round} {
  set under [pins_under $margin]
  lappend report "" [format "round %d: %d register and clock gate pins under the margin" $round [dict size $under]]
  if {![dict size $under]} break
  set fresh 0
  foreach name [dict keys $under] {
    if {![dict exists $left $name]} { incr fresh }
  }
  if {!$fresh} {
    lappend report "  the last repair left all of them so"
    break
  }
  incr rounds

  set masters {}
  set places {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
  set pin_counts {}
  foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
  }

  # WATCHED ENDPOINTS
  # Endpoints well above the margin are timed again after the repair. Those
  # whose paths it left alone must keep their slack, or the repair timed them
  # on an estimate instead of the extraction.
  set watched {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max [expr {$margin + 60}] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {[string first / $name] < 0 || [get_property $path slack] < $margin + 20} continue
    set cells {}
    set nets {}
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      lappend cells [[$iterm getInst] getName]
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend nets [$net getName] }
    }
    lappend watched [list $name [get_property $path slack] $cells $nets]
  }

  # REPAIR
  # The fill comes out first, or the repair finds no room for its buffers.
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose {*}$repair_options

  set changed {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend changed $name
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  set changed [lsort -unique $changed]
  incr added_total $added
  set left [pins_under $margin]
  lappend report [format "  %d cells added, %d resized, %d pins left under the margin" \
    $added [expr {[llength $changed] - $added}] [dict size $left]]

  # UNTOUCHED ENDPOINTS
  # The repair also takes the wires off the nets of changes that it tried and
  # took back, so nets without wires count as touched.
  set touched_nets [unwired_nets]
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} { lappend touched_nets [$net getName] }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
      lappend touched_nets $name
    }
  }
  set touched_nets [lsort -unique $touched_nets]
  lappend report [format "  %-64s %8s %8s" "untouched endpoints at FF" before after]
  set shown 0
  foreach entry $watched {
    lassign $entry name slack cells nets
    if {[shares_any $cells $changed] || [shares_any $nets $touched_nets]} continue
    set now [hold_slack $name]
    lappend report [format "  %-64s %8.2f %8.2f" $name $slack $now]
    if {abs($now - $slack) > 0.01} {
      error "hold repair: the untouched endpoint $name went from $slack to $now ps, so the repair did not time on the extraction"
    }
    if {[incr shown] == 5} break
  }
  if {!$shown} { error "hold repair: no untouched endpoint left to check the repair's timing on" }

  if {![llength $changed]} {
    filler_placement $::env(FILL_CELLS)
    global_connect
    global_route -end_incremental
    lappend report "  the repair changed nothing"
    break
  }

  # LEGALIZE
  # Every cell that the repair did not add or resize is locked, so only those
  # move, and the fill is put back around them.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -sorted $changed [$inst getName]] < 0} {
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
  global_connect

  # ROUTE
  # Nets on a cell that was added, resized or moved, and nets that gained or
  # lost a pin, are routed again.
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $pin_counts $name]
        || [dict get $pin_counts $name] != [llength [$net getITerms]])} {
      lappend nets $name
    }
  }
  destroy_wires [lsort -unique $nets]
  set nets [unwired_nets]
  lappend rerouted {*}$nets
  global_route -end_incremental
  lappend report [format "  %d nets routed again" [llength $nets]]

  set drc_report $reports/5_6_hold_repair_drc.rpt
  if {[catch {detailed_route -output_drc $drc_report -verbose 0} message]} {
    # A pin that a new cell leaves without an access point stops the router,
    # also on a net that was not touched. Every signal net then loses its
    # wires, the clock's keep theirs, and the route runs once more from the
    # global routes.
    puts "hold repair: detailed routing stopped, so every signal net is routed again: $message"
    set blocked {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        lappend blocked [$net getName]
      }
    }
    global_route -start_incremental
    destroy_wires $blocked
    global_route -end_incremental
    lappend rerouted {*}$blocked
    lappend report [format "  detailed routing stopped: %d more nets routed again" [llength $blocked]]
    detailed_route -output_drc $drc_report -verbose 0
  }
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file $reports/5_6_hold_repair_antennas.log]
  lappend report [format "  %d routing violations, %d antenna violations" $violations $antennas]
  if {$violations} { error "hold repair: $violations routing violations in round $round (see $drc_report)" }
  if {$antennas} { error "hold repair: $antennas antenna violations in round $round" }

  # TIMING AFTER
  extract
  lappend report [format "  hold WNS at FF %.2f ps, setup WNS at SS %.2f ps" \
    [worst_slack fast min] [worst_slack slow max]]
}

# REPORT
set hold_after [worst_slack fast min]
set setup_after [worst_slack slow max]
set under [pins_under $margin]
lappend report "" [format "%-34s %10s %10s" "" before after]
lappend report [format "%-34s %10.2f %10.2f" "hold WNS at FF" $hold_before $hold_after]
lappend report [format "%-34s %10.2f %10.2f" "setup WNS at SS" $setup_before $setup_after]
lappend report [format "%-34s %9.2f%% %9.2f%%" "hold buffer share of cell area" $share_before [hold_area_share]]
lappend report "" [format "rounds %d, cells added %d, nets routed again %d, routing violations %d" \
  $rounds $added_total [llength [lsort -unique $rerouted]] $violations]
lappend report [format "register and clock gate pins under the margin at the end: %d" [dict size $under]]
dict for {name slack} $under {
  lappend report [format "  %-64s %8.2f" $name $slack]
}
puts [join $report "\n"]

proc write_report {} {
  set stream [open $::reports/5_6_hold_repair.rpt w]
  puts $stream [join $::report "\n"]
  close $stream
}

set hold_worst [expr {min($hold_after, [worst_slack slow min])}]
if {$hold_worst < 0} {
  write_report
  error "hold repair: hold misses by [format %.2f [expr {-$hold_worst}]] ps after the last round"
}

# SAVE
# The report is written last, so that make finds it newer than 5_route.odb.
write_db $results/5_6_hold_repair.odb
file copy -force $results/5_6_hold_repair.odb $results/5_route.odb
write_report
