# SRAMS
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend names [$inst getName]
  }
}
set names [lsort -dictionary $names]
if {[llength $names] != 8} {
  utl::error FLW 101 "expected 8 SRAMs, found [llength $names]"
}

# ROW ALONG THE NORTH EDGE
# Four pairs, the west one of each mirrored (MY), so that both SRAMs of a
# pair have their pin edge on the channel between them. The pairs stand
# back to back and the channels take what is left of the width.
set master [[$block findInst [lindex $names 0]] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set pairs [expr {[llength $names] / 2}]
set channel [expr {($core_x1 - $core_x0 - 2 * $pairs * $width) / $pairs}]
if {$channel < 12.0} {
  utl::error FLW 102 [format "SRAM pin channels of %.2f um, under 12 um" $channel]
}
set row_y [expr {$core_y1 - $height}]
utl::info FLW 103 [format "SRAM row at y %.3f, channels of %.3f um" $row_y $channel]

set channels {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set x [expr {$core_x0 + $pair * (2 * $width + $channel)}]
  place_macro -macro_name [lindex $names [expr {2 * $pair}]] \
    -location [list $x $row_y] -orientation MY
  place_macro -macro_name [lindex $names [expr {2 * $pair + 1}]] \
    -location [list [expr {$x + $width + $channel}] $row_y] -orientation R0
  lappend channels [list [expr {$x + $width}] [expr {$x + $width + $channel}]]
}

# CHANNEL BLOCKAGES
# Soft here; once the tap step has placed its end cells, the hook after the
# grid makes each channel's interior hard.
foreach span $channels {
  lassign $span x0 x1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($row_y * $dbu)}] \
    [expr {round($x1 * $dbu)}] [$core yMax]]
  $blockage setSoft
}

# CHECKS
# Every SRAM must be fixed inside the core and show its clock pin on the
# channel side.
foreach name $names {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  $inst setPlacementStatus FIRM
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 104 "$name lies outside the core"
  }
  set clock_pin [$inst findITerm clk]
  set pin_x [expr {[lindex [$clock_pin getAvgXY] 1] / double($dbu)}]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set channel_side [expr {[$inst getOrient] eq "MY" ? $pin_x > $middle : $pin_x < $middle}]
  if {!$channel_side} {
    utl::error FLW 105 "$name has its pins away from its channel"
  }
}
