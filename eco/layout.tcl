# BASE
# The routed database as the base flow left it, with the edits that the
# patch finder wrote for this grade.
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set out $::env(ECO_WORK)
set started [clock milliseconds]
set cells_before [llength [$block getInsts]]

proc terminal {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "eco: no pin $pin_name on $inst_name" }
  return $iterm
}

# EDITS
# Only instance terminals are connected and disconnected. A spare is
# dont_touch in the base, which also refuses a new connection, so its flag is
# lifted for the edit and set again after it.
set changed {}
set edits 0
set stream [open $::env(ECO_EDITS)]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split [regsub -all {\s+} $line " "] " "]
  switch -- [lindex $fields 0] {
    disconnect {
      lassign $fields -> inst_name pin_name
      set iterm [terminal $inst_name $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "eco: $inst_name/$pin_name is not connected" }
      lappend changed [$net getName]
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch $held
    }
    connect {
      lassign $fields -> inst_name pin_name net_name
      set iterm [terminal $inst_name $pin_name]
      if {[$iterm getNet] ne "NULL"} {
        error "eco: $inst_name/$pin_name is still on [[$iterm getNet] getName]"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      lappend changed $net_name
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $net
      $inst setDoNotTouch $held
    }
    default {
      error "eco: unknown edit: $line"
    }
  }
  incr edits
}
close $stream
if {!$edits} { error "eco: no edits in $::env(ECO_EDITS)" }
set changed [lsort -unique $changed]

# CHANGED NETS
# They keep their wires, so that the router adds branches to new pins and
# takes back those to pins that left.
set top_level [[[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    error "eco: the edit touches $name, a [$net getSigType] net"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      error "eco: $name has wire on [[$shape getTechLayer] getName], above $::env(ECO_TOP_LAYER)"
    }
  }
}
if {[llength [$block getInsts]] != $cells_before} { error "eco: the cell count changed" }

# SAVE
set stream [open $out/changed_nets.txt w]
puts $stream [join $changed "\n"]
close $stream
write_db $out/edit.odb
write_def $out/edit.def
puts [format "eco edit: %d edits on %d nets, %.1f s" $edits [llength $changed] \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
