# SPARE CELLS
# The hook sets spare_table and spare_threshold, the flavor of every spare.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_masters {
  nand2 NAND2x1 nor2 NOR2x1 inv INVx1 ao21 AO21x1 oa21 OA21x2 ao22 AO22x1
  buf BUFx2 dff SDFHx1 tiehi TIEHIx1 tielo TIELOx1
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$spare_threshold]
if {$tie_master eq "NULL"} {
  utl::error FLW 191 "no TIELOx1 of flavor $spare_threshold"
}

# TABLE
set stream [open $spare_table]
set rows {}
set header {}
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  set fields [split $line "\t"]
  if {$header eq ""} {
    set header $fields
    if {[lrange $header 0 2] ne {area beside groups}} {
      utl::error FLW 192 "$spare_table: header must start with area, beside, groups"
    }
    foreach kind [lrange $header 3 end] {
      if {![dict exists $spare_masters $kind]} {
        utl::error FLW 193 "$spare_table: no spare kind '$kind'"
      }
    }
    continue
  }
  if {[llength $fields] != [llength $header]} {
    utl::error FLW 194 "$spare_table: row '$line' has [llength $fields] fields, not [llength $header]"
  }
  lappend rows $fields
}
close $stream
if {![llength $rows]} {
  utl::error FLW 195 "$spare_table lists no spares"
}
set kinds [lrange $header 3 end]

proc kind_count {kinds counts kind} {
  set column [lsearch -exact $kinds $kind]
  expr {$column < 0 ? 0 : [lindex $counts $column]}
}

# TIE SPARE WIRING
# A group's tiehi spare drives B of the group's first ao21, and its tielo
# spare A of the group's second inv, so every row with a tie spare must
# carry those gates.
foreach row $rows {
  set counts [lrange $row 3 end]
  set tiehi [kind_count $kinds $counts tiehi]
  set tielo [kind_count $kinds $counts tielo]
  if {$tiehi > 1 || $tielo > 1} {
    utl::error FLW 200 "$spare_table: [lindex $row 0] asks for $tiehi tiehi and $tielo tielo spares a group, and a group holds one of each at most"
  }
  if {$tiehi && [kind_count $kinds $counts ao21] < 1} {
    utl::error FLW 201 "$spare_table: [lindex $row 0] has a tiehi spare but no ao21 for it to drive"
  }
  if {$tielo && [kind_count $kinds $counts inv] < 2} {
    utl::error FLW 202 "$spare_table: [lindex $row 0] has a tielo spare but no second inv for it to drive"
  }
}

# PLACED LOGIC
# The standard-cell area is the box between the 1st and 99th percentile of
# the placed logic in each direction, which leaves out the few cells placed
# beside the SRAMs.
set flops {}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
  if {[string match SDFH* [$master getName]]} {
    lappend flops [list $inst $x $y]
  }
}
if {![llength $flops]} {
  utl::error FLW 196 "no scan flops to place spares beside"
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set x_low [lindex $xs [expr {[llength $xs] / 100}]]
set x_high [lindex $xs [expr {[llength $xs] * 99 / 100}]]
set y_low [lindex $ys [expr {[llength $ys] / 100}]]
set y_high [lindex $ys [expr {[llength $ys] * 99 / 100}]]

# A spare flop takes the clock of the nearest flop clocked straight from a
# clock port, so that it can serve any register of that domain. Only where
# none of its area's flops is (the APB slave's holding register is all
# behind its clock gate) it takes the nearest flop's gated clock.
proc nearest_flop {candidates x y} {
  set best ""
  foreach ungated {1 0} {
    foreach entry $candidates {
      lassign $entry inst flop_x flop_y
      if {$ungated && ![llength [[[$inst findITerm CLK] getNet] getBTerms]]} continue
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return $best
}

# GROUP POINTS
# A pattern row spreads its groups over a grid of columns by rows. Any
# other row cuts the flops whose names match its pattern into as many
# slices from west to east, and puts a group at each slice's median.
set groups {}
foreach row $rows {
  lassign $row area beside count
  set counts [lrange $row 3 end]
  if {[regexp {^(\d+)x(\d+)$} $count -> columns lines]} {
    if {$beside ne "*"} {
      utl::error FLW 197 "$spare_table: a grid of groups ($area) must be beside *"
    }
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {int($x_low + ($x_high - $x_low) * ($column + 0.5) / $columns)}]
        set y [expr {int($y_low + ($y_high - $y_low) * ($line + 0.5) / $lines)}]
        lappend groups [list $area $x $y [nearest_flop $flops $x $y] $counts]
      }
    }
    continue
  }
  set matched [lsearch -all -inline -glob -index 0 [lmap entry $flops {
    list [[lindex $entry 0] getName] {*}$entry
  }] $beside]
  set matched [lsort -integer -index 1 [lmap entry $matched { lrange $entry 1 end }]]
  if {![string is integer -strict $count] || $count < 1 || [llength $matched] < $count} {
    utl::error FLW 198 "$spare_table: $area asks for $count groups beside [llength $matched] flops ($beside)"
  }
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {[llength $matched] * $slice / $count}]
    set last [expr {[llength $matched] * ($slice + 1) / $count - 1}]
    set members [lrange $matched $first $last]
    set x [lindex [lsort -integer [lmap entry $members { lindex $entry 1 }]] [expr {[llength $members] / 2}]]
    set y [lindex [lsort -integer [lmap entry $members { lindex $entry 2 }]] [expr {[llength $members] / 2}]]
    lappend groups [list $area $x $y [nearest_flop $members $x $y] $counts]
  }
}

# CELLS
# Each group's cells stand in two rows from its point, eastward, and the
# detailed placer legalizes them. One tie cell holds every input of the
# group low, but for the first ao21's B on the tiehi spare and the second
# inv's A on the tielo spare. Gates, buffers and ties are dont_touch, which
# also refuses a later connection, so every net is joined before the flag is
# set. Flops stay free, because the tree builder stops on a dont_touch sink.
set row_height [$tie_master getHeight]
set number [dict create]
foreach kind $kinds {
  dict set number $kind 0
}
set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report "group\tarea\tx_um\ty_um\tbeside\tclock_net"
set tie_number 0
foreach group $groups {
  lassign $group area x y neighbour counts
  set tie [odb::dbInst_create $block $tie_master spare_tie_$tie_number]
  set tie_net [odb::dbNet_create $block spare_tie_${tie_number}_net]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set_dont_touch [get_cells [$tie getName]]
  set clock_net [[$neighbour findITerm CLK] getNet]
  set enable_net [[$neighbour findITerm SE] getNet]
  puts $report [join [list $tie_number $area [format %.2f [expr {double($x) / $dbu}]] \
    [format %.2f [expr {double($y) / $dbu}]] [$neighbour getName] [$clock_net getName]] "\t"]

  set held [dict create]
  set tie_outputs [dict create]
  foreach {tie_kind output kind index pin} {tiehi H ao21 0 B tielo L inv 1 A} {
    if {![kind_count $kinds $counts $tie_kind]} continue
    set net [odb::dbNet_create $block spare_${tie_kind}_[dict get $number $tie_kind]_net]
    dict set tie_outputs $tie_kind [list $output $net]
    dict set held $kind,$index [list $pin $net]
  }

  set offsets [list [$tie_master getWidth] 0]
  set line 1
  foreach kind $kinds count $counts {
    set master [$db findMaster [dict get $spare_masters $kind]_ASAP7_75t_$spare_threshold]
    if {$master eq "NULL"} {
      utl::error FLW 199 "no cell [dict get $spare_masters $kind] of flavor $spare_threshold"
    }
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${kind}_[dict get $number $kind]
      dict incr number $kind
      set inst [odb::dbInst_create $block $master $name]
      set line [expr {1 - $line}]
      set offset [lindex $offsets $line]
      $inst setLocation [expr {$x + $offset}] [expr {$y + $line * $row_height}]
      $inst setPlacementStatus PLACED
      lset offsets $line [expr {$offset + [$master getWidth]}]
      if {$kind eq "dff"} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm D] connect $tie_net
        continue
      }
      if {[dict exists $tie_outputs $kind]} {
        lassign [dict get $tie_outputs $kind] output net
        [$inst findITerm $output] connect $net
      }
      set held_pin ""
      if {[dict exists $held $kind,$index]} {
        lassign [dict get $held $kind,$index] held_pin held_net
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq $held_pin} {
          $iterm connect $held_net
        } else {
          $iterm connect $tie_net
        }
      }
      set_dont_touch [get_cells $name]
    }
  }
  incr tie_number
}

# TOTALS
set area 0.0
puts $report "\nkind\tcells\tarea_um2"
foreach kind $kinds {
  set master [$db findMaster [dict get $spare_masters $kind]_ASAP7_75t_$spare_threshold]
  set kind_area [expr {[dict get $number $kind] * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set area [expr {$area + $kind_area}]
  puts $report [format "%s\t%d\t%.3f" $kind [dict get $number $kind] $kind_area]
}
set tie_area [expr {$tie_number * [$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]
set area [expr {$area + $tie_area}]
puts $report [format "tie\t%d\t%.3f" $tie_number $tie_area]
set cells [expr {$tie_number + [tcl::mathop::+ {*}[dict values $number]]}]
puts $report [format "all\t%d\t%.3f" $cells $area]
close $report
global_connect
utl::info FLW 190 [format "%d spare cells in %d groups, %.1f um2" $cells $tie_number $area]
