# SRAM CLOCK PINS
# Each SRAM takes the leaf net of the register tree whose driver lies
# nearest its clock pin.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [dict exists $leaves $net]} continue
  if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict set leaves $net [lrange [$driver getAvgXY] 1 2]
  }
}
if {![dict size $leaves]} {
  utl::error FLW 171 "no leaf nets of the register tree found"
}
foreach entry $::sram_clock_pins {
  lassign $entry pin root
  lassign [lrange [$pin getAvgXY] 1 2] x y
  set best ""
  dict for {net place} $leaves {
    lassign $place leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
}

# TIMING WITH THE TREE
# The SDC is read again so that the port budgets count from the registers'
# mean clock arrival, then setup and hold are repaired and the new cells
# legalized.
set ::clock_tree_built 1
read_sdc $::env(CORE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
