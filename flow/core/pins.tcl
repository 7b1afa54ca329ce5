# PINS BY SIDE
# The south edge faces the spine, with clk at its middle. The cascade pins
# on the west and east edges share their heights, so that abutted cores
# join by straight wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set middle [expr {$die_x1 / 2}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_name $port]
    }
    if {![llength $group]} {
      utl::error FLW 111 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Evenly spread along one stretch of an edge, in the order given.
proc spread_pins {names layer edge from to} {
  set block [ord::get_db_block]
  set east [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set step [expr {($to - $from) / [llength $names]}]
  set at [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      south { set location [list $at 0] }
      west { set location [list 0 $at] }
      east { set location [list $east $at] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

# south, west of clk: scan entry, reset, descriptors
set south_west [port_names {scan_en scan_in* rst_n desc_valid desc_slot* desc_data* desc_done*}]
spread_pins $south_west M5 south 2.0 [expr {$middle - 3.0}]

place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary

# south, east of clk: queue writes and credits, status, results, scan exit
set south_east [port_names {qin0_* qin1_* qcredit* stat_* res_credit res_valid res_chan res_tag* res_data* scan_out*}]
spread_pins $south_east M5 south [expr {$middle + 3.0}] [expr {$die_x1 - 2.0}]

# cascade, at the height of the lanes below the SRAM row
spread_pins [port_names {cin_valid cin_data* cin_credit}] M4 west 12.0 46.0
spread_pins [port_names {cout_valid cout_data* cout_credit}] M4 east 12.0 46.0

# Every port must have a fixed pin now.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ne "FIRM" && [$bterm getFirstPinPlacementStatus] ne "LOCKED"
      && [$bterm getFirstPinPlacementStatus] ne "FIXED"} {
    utl::error FLW 112 "port [$bterm getName] has no fixed pin"
  }
}
