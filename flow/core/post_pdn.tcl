# SUPPLY CHECKS
# Every cell and SRAM must sit on both supply nets, and each net must be one
# connected grid.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 151 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr unconnected
    }
  }
}
if {$unconnected} {
  utl::error FLW 152 "$unconnected supply pins unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}

# SRAM CHANNEL KEEP-OUT
# Soft blockages alone let logic and repair buffers into the pin channels.
# Each channel's interior becomes a hard blockage, between the fixed end
# cells that the tap step put at both ends of its row segments.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set middle [expr {($left + $right) / 2}]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set cell [$inst getBBox]
    if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
    if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} continue
    if {[$cell xMin] < $middle} {
      set left [expr {max($left, [$cell xMax])}]
    } else {
      set right [expr {min($right, [$cell xMin])}]
    }
  }
  if {$right - $left < [$box dx] / 2} {
    utl::error FLW 153 "fixed cells fill the channel at x [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}]"
  }
  odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]
}
