# A stand-in edit for a base without spares: the gate that feeds ERROR bit 10
# takes its first input from the nearest other gate's output instead. Its
# function does not matter, only that the layout round has nets to route.
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

set flop NULL
foreach inst [$block getInsts] {
  if {[string match {u_spine.u_regs.error?10?$*} [string map {\\ ""} [$inst getName]]]} { set flop $inst }
}
if {$flop eq "NULL"} { error "standin: no ERROR bit 10 register" }
set gate [[driver_of [[$flop findITerm D] getNet]] getInst]
set input NULL
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm; break }
}
lassign [$gate getLocation] x y

set best ""
foreach inst [$block getInsts] {
  if {$inst eq $gate || [[$inst getMaster] getType] ne "CORE"} continue
  lassign [$inst getLocation] other_x other_y
  set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
  if {$best ne "" && $distance >= [lindex $best 0]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" \
        && $net ne [$input getNet]} {
      set best [list $distance [$net getName]]
    }
  }
}
set stream [open $::env(ECO_EDITS) w]
puts $stream "disconnect [$gate getName] [[$input getMTerm] getName]"
puts $stream "connect [$gate getName] [[$input getMTerm] getName] [lindex $best 1]"
close $stream
