# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own, driven from the input of the leaf
# buffer of the main register tree nearest its clock pin, so that it sits at
# the depth of the flops without loading their leaf net. Leaves behind a clock
# gate are left out: their clock stops with the gate.
set block [ord::get_db_block]

proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  dict set leaves $net $buffer
}

set count 0
foreach entry $::sram_clock_pins {
  lassign $entry pin root
  lassign [lrange [$pin getAvgXY] 1 2] x y
  set best ""
  dict for {net buffer} $leaves {
    if {[tree_root $net] ne $root} continue
    lassign [lrange [[$buffer findITerm Y] getAvgXY] 1 2] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 171 "no leaf of the main register tree for [[$pin getInst] getName]"
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "sram_clkbuf_$count"]
  $buffer setLocation [expr {$x - 2000}] [expr {$y + 2000}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block "sram_clknet_$count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr count
}
global_connect
utl::info FLW 172 "$count SRAM clock pins on buffers of their own beside the register tree's leaves"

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
