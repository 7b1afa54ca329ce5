# SRAM CLOCK GATES
# Each SRAM's clock gate stands beside the SRAM's clock pin and drives it
# through a clock buffer of its own, since the pin's 25 fF are too much for
# a gate's edge. The gate hangs on the register tree, at first on the input
# net of the leaf buffer nearest the pin, so that the SRAM sits at about the
# depth of the flops without loading their leaf net. Leaves behind a register
# clock gate are left out: their clock stops with the gate. The depth and the
# cells' sizes are chosen below, with the rest of the tree.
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
foreach entry $::sram_clock_gates {
  lassign $entry gate_clock root pin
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
  set gate [$gate_clock getInst]
  $gate setLocation [expr {$x - 2000}] [expr {$y + 2000}]
  $gate setPlacementStatus PLACED
  $gate_clock connect [[$best findITerm A] getNet]
  set gated_net [$pin getNet]
  $gated_net setSigType CLOCK
  $pin disconnect
  set buffer [odb::dbInst_create $block [$best getMaster] "sram_clkbuf_$count"]
  $buffer setLocation [expr {$x - 2000}] [expr {$y - 2000}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gated_net
  set net [odb::dbNet_create $block "sram_clknet_$count"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr count
}
global_connect
utl::info FLW 172 "$count SRAM clock gates and buffers beside their SRAMs, on the inputs of the register tree's leaves"
detailed_placement

# LATENCY MATCHING
# The tree builder balances the gated branches against the free ones only
# coarsely, and the SRAM clock gates load the nets they hang on. Going down the
# tree from the root, each buffer and clock gate takes the size that brings
# the mean late arrival at the registers and SRAMs below it nearest the mean
# over all of them. A size is taken only while the edges at its own loads
# stay within 45 ps at the slow corner, and clock gates stay ICGx2 or larger
# (RVT or SLVT).
set ::clock_tree_built 1
read_sdc $::env(CORE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK GATE DEPTH
# A gate and its buffer are slower than one leaf buffer, so each gate moves
# up the register tree, one buffer at a time, while that brings its SRAM's
# late arrival nearer the registers' mean; it stops at the first net where
# the SRAM would be early. It stays beside its SRAM.
proc pin_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

set register_total 0.0
set register_count 0
foreach net [dict keys $leaves] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    set register_total [expr {$register_total + [pin_arrival $iterm]}]
    incr register_count
  }
}
set register_mean [expr {$register_total / $register_count}]
foreach entry $::sram_clock_gates {
  lassign $entry gate_clock root pin
  set best_net [$gate_clock getNet]
  set best_miss [expr {[pin_arrival $pin] - $register_mean}]
  set levels 0
  set net $best_net
  while {$best_miss > 0.0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    $gate_clock disconnect
    $gate_clock connect $net
    estimate_parasitics -placement
    set miss [expr {[pin_arrival $pin] - $register_mean}]
    if {abs($miss) >= abs($best_miss)} break
    set best_net $net
    set best_miss $miss
    incr levels
  }
  if {[$gate_clock getNet] ne $best_net} {
    $gate_clock disconnect
    $gate_clock connect $best_net
    estimate_parasitics -placement
  }
  utl::info FLW 174 [format "%s: gate %d buffers above the leaf input, SRAM clock %+.1f ps from the registers' mean of %.1f ps" \
    [[$pin getInst] getName] $levels [expr {[pin_arrival $pin] - $register_mean}] $register_mean]
}

proc clock_cone {net level} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output Y
    } elseif {[string match ICG* $master]} {
      set output GCLK
    } else {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      continue
    }
    set output_net [[$inst findITerm $output] getNet]
    set loads [lmap load [$output_net getITerms] {
      if {![$load isInputSignal]} continue
      get_pins [[$load getInst] getName]/[[$load getMTerm] getName]
    }]
    set below [clock_cone $output_net [expr {$level + 1}]]
    lappend ::tree_nodes [list $level $inst $loads $below]
    lappend sinks {*}$below
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc worst_slew {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]
}

set ::tree_nodes {}
set clock_sinks [clock_cone [[$block findBTerm clk] getNet] 0]
set target [mean_arrival $clock_sinks]
set buffer_sizes [lmap size {2 3 4 5 6f 8 10 12 12f 16f} { string cat BUFx $size _ASAP7_75t_SL }]
set gate_sizes [concat [lmap size {2 3 4 5} { string cat ICGx $size _ASAP7_75t_R }] \
  [lmap size {2 3 4 5} { string cat ICGx $size _ASAP7_75t_SL }]]
set resized 0
foreach pass {1 2} {
  foreach node [lsort -integer -index 0 $::tree_nodes] {
    lassign $node level inst loads pins
    if {$level == 0} continue
    set start [[$inst getMaster] getName]
    set best $start
    set best_miss [expr {abs([mean_arrival $pins] - $target)}]
    if {$best_miss < 2.0} continue
    set slew_limit [expr {max(45.0, [worst_slew $loads])}]
    set sizes [expr {[string match ICG* $start] ? $gate_sizes : $buffer_sizes}]
    foreach size $sizes {
      $inst swapMaster [[ord::get_db] findMaster $size]
      if {[worst_slew $loads] > $slew_limit} continue
      set miss [expr {abs([mean_arrival $pins] - $target)}]
      if {$miss < $best_miss} {
        set best $size
        set best_miss $miss
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $start} {
      incr resized
    }
  }
  estimate_parasitics -placement
}
detailed_placement
read_sdc $::env(CORE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [lmap pin $clock_sinks { get_property $pin arrival_max_rise }]
utl::info FLW 173 [format "%d clock cells resized: late arrivals %.1f to %.1f ps about a mean of %.1f" \
  $resized [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target]

# TIMING WITH THE TREE
# The SDC was read again above, once the tree was final, so that the port
# budgets count from the registers' mean clock arrival. Setup and hold are
# repaired now and the new cells legalized.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
