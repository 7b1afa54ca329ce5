# CORE LATENCY
# The core's slow view gives the earliest and latest arrival at its
# registers after its clock pin (min and max_clock_tree_path), as tables of
# the pin's slew.
proc clock_tree_path {kind slew} {
  set file [open $::env(CORE_LIB_SLOW)]
  set text [read $file]
  close $file
  set arc [string map [list KIND $kind] {timing_type\s*:\s*KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
  if {![regexp $arc $text -> template values]} {
    error "no ${kind}_clock_tree_path in $::env(CORE_LIB_SLOW)"
  }
  regexp [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]*)"\)}] $text -> index
  set slews [split $index ,]
  set delays [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set x0 [lindex $slews [expr {$i - 1}]]
  set x1 [lindex $slews $i]
  set y0 [lindex $delays [expr {$i - 1}]]
  set y1 [lindex $delays $i]
  expr {$y0 + ($y1 - $y0) * (min($slew, $x1) - $x0) / ($x1 - $x0)}
}

# The core's own late arrivals after its clock pin, at its registers and at
# its SRAMs, as {min max} at the given slew, from the table that the core's
# views come with.
proc core_late_range {sinks slew} {
  set stream [open $::env(CORE_CLOCK)]
  gets $stream header
  set rows {}
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] row_slew row_sinks count early_mean late_mean late_min late_max
    if {$row_sinks eq $sinks} { lappend rows [list $row_slew $late_min $late_max] }
  }
  close $stream
  if {[llength $rows] < 2} { error "no $sinks rows in $::env(CORE_CLOCK)" }
  for {set i 1} {$i < [llength $rows] - 1 && $slew > [lindex $rows $i 0]} {incr i} {}
  lassign [lindex $rows [expr {$i - 1}]] x0 low0 high0
  lassign [lindex $rows $i] x1 low1 high1
  set t [expr {(min($slew, $x1) - $x0) / ($x1 - $x0)}]
  list [expr {$low0 + ($low1 - $low0) * $t}] [expr {$high0 + ($high1 - $high0) * $t}]
}

proc late_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# CLOCK SINKS
# Core clock pins (the taps) and the spine's register clock pins below a
# clock net, through buffers and clock gates.
proc clock_sinks {net} {
  set taps {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lassign [clock_sinks [[$inst findITerm Y] getNet]] below_taps below_registers
    } elseif {[string match ICG* $master]} {
      lassign [clock_sinks [[$inst findITerm GCLK] getNet]] below_taps below_registers
    } elseif {$master eq "mti_core"} {
      set below_taps [list [$inst getName]/[[$iterm getMTerm] getName]]
      set below_registers {}
    } else {
      set below_taps {}
      set below_registers [list [$inst getName]/[[$iterm getMTerm] getName]]
    }
    lappend taps {*}$below_taps
    lappend registers {*}$below_registers
  }
  list $taps $registers
}

# CLOCK STAGES
# The clock buffers and gates from the clock port to a sink pin, as a list
# of each stage's output pin and its late arrival.
proc clock_stages {pin} {
  set stages {}
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      set port [lindex [$net getBTerms] 0]
      return [concat [list "[$port getName] (port, clock edge)" 0.0] $stages]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { error "clock report: no driver of [$net getName]" }
    set inst [$driver getInst]
    set output [$inst getName]/[[$driver getMTerm] getName]
    set stages [concat [list "$output ([[$inst getMaster] getName])" [late_arrival $output]] $stages]
    set input ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} { set input $candidate }
    }
    if {$input eq ""} { error "clock report: no clock input on [$inst getName]" }
    set iterm $input
  }
}

# REPORT
# Late arrivals of clk at the slow corner. A core's registers count as its
# tap's arrival plus the core's own range of late arrivals, and the skew is
# the spread of the late arrivals at the registers of both levels, clock
# gates and SRAMs left out, as the specification defines it. The SRAMs are
# reported beside it.
proc clock_report {file_name} {
  set block [ord::get_db_block]
  lassign [clock_sinks [[$block findBTerm clk] getNet]] tap_pins registers
  set tap_pins [lsort -dictionary $tap_pins]
  set tap_arrivals [lmap pin $tap_pins { late_arrival $pin }]
  set tap_slew [mean [lmap pin $tap_pins { get_property [get_pins $pin] slew_max_rise }]]
  lassign [core_late_range registers $tap_slew] core_early core_late
  lassign [core_late_range srams $tap_slew] sram_early sram_late
  set root_arrival [late_arrival clk_root/Y]

  set report [list "Clock tree of clk: late arrivals at the slow corner, ps" ""]
  lappend report [format "%-28s %8.1f" "port to root" $root_arrival]
  foreach pin $tap_pins arrival $tap_arrivals {
    lappend report [format "%-28s %8.1f" "tap $pin" $arrival]
  }
  lappend report [format "%-28s %8.1f" "root to taps (mean)" [expr {[mean $tap_arrivals] - $root_arrival}]]
  lappend report [format "%-28s %8.1f" "tap spread" \
    [expr {[tcl::mathfunc::max {*}$tap_arrivals] - [tcl::mathfunc::min {*}$tap_arrivals]}]]
  lappend report [format "%-28s %8.1f %8.1f  (late, at a tap slew of %.1f)" "core latency min/max" $core_early $core_late $tap_slew]
  set core_min [expr {[tcl::mathfunc::min {*}$tap_arrivals] + $core_early}]
  set core_max [expr {[tcl::mathfunc::max {*}$tap_arrivals] + $core_late}]
  lappend report [format "%-28s %8.1f %8.1f" "core registers min/max" $core_min $core_max]
  set sram_min [expr {[tcl::mathfunc::min {*}$tap_arrivals] + $sram_early}]
  set sram_max [expr {[tcl::mathfunc::max {*}$tap_arrivals] + $sram_late}]

  # spine registers by column, split midway between the columns' taps
  set column_x [lsort -real -unique [lmap pin $tap_pins {
    lindex [[[$block findInst [lindex [split $pin /] 0]] findITerm clk] getAvgXY] 1
  }]]
  set columns [lrepeat [llength $column_x] {}]
  foreach pin $registers {
    set x [lindex [[[$block findInst [join [lrange [split $pin /] 0 end-1] /]] \
      findITerm [lindex [split $pin /] end]] getAvgXY] 1]
    set column 0
    for {set edge 1} {$edge < [llength $column_x]} {incr edge} {
      if {$x > ([lindex $column_x [expr {$edge - 1}]] + [lindex $column_x $edge]) / 2} {
        set column $edge
      }
    }
    lset columns $column [concat [lindex $columns $column] [list $pin]]
  }
  set spine_arrivals {}
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set pins [lindex $columns $column]
    if {![llength $pins]} continue
    set arrivals [lmap pin $pins { late_arrival $pin }]
    lappend spine_arrivals {*}$arrivals
    lappend report [format "%-28s %8.1f %8.1f %8.1f  (%d registers)" "spine column $column min/mean/max" \
      [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $pins]]
  }
  set latest [tcl::mathfunc::max $core_max {*}$spine_arrivals]
  set earliest [tcl::mathfunc::min $core_min {*}$spine_arrivals]
  lappend report [format "%-28s %8.1f" "insertion delay" $latest]
  lappend report [format "%-28s %8.1f  (of which %.1f inside each core)" "skew across the cluster" \
    [expr {$latest - $earliest}] [expr {$core_late - $core_early}]]
  lappend report [format "%-28s %8.1f %8.1f" "SRAM clock pins min/max" $sram_min $sram_max]
  lappend report [format "%-28s %8.1f" "spread with the SRAMs" \
    [expr {max($latest, $sram_max) - min($earliest, $sram_min)}]]

  # stages from the port to the latest register, or to the latest tap and
  # the core's own latest register behind it
  if {$latest == $core_max} {
    set end [lindex $tap_pins [lsearch -real -exact $tap_arrivals [tcl::mathfunc::max {*}$tap_arrivals]]]
  } else {
    set end [lindex $registers [lsearch -real -exact [lmap pin $registers { late_arrival $pin }] $latest]]
  }
  lappend report "" "Stages to the latest register: $end" [format "%-44s %8s %8s" "stage output" "arrival" "stage"]
  set previous 0.0
  foreach {name arrival} [clock_stages $end] {
    lappend report [format "%-44s %8.1f %8.1f" $name $arrival [expr {$arrival - $previous}]]
    set previous $arrival
  }
  if {$latest == $core_max} {
    lappend report [format "%-44s %8.1f %8.1f" "core's latest register" $latest $core_late]
  }

  set stream [open $file_name w]
  puts $stream [join $report "\n"]
  close $stream
  puts [join $report "\n"]
}
