# WIRING OF THE CHANGED NETS
# The edited database takes the changed nets' whole wiring from the scratch
# route, so that every other object is still the base flow's own. A DEF read
# with -incremental leaves wires out, so the routes are encoded here.
read_db $::env(ECO_WORK)/edit.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set started [clock milliseconds]

proc via_named {name} {
  set via [$::tech findVia $name]
  if {$via eq "NULL"} { set via [$::block findVia $name] }
  if {$via eq "NULL"} { error "eco import: no via $name" }
  return $via
}

proc encode {net route} {
  set tokens [regexp -all -inline {\S+} $route]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set x ""
  set y ""
  set i 0
  while {$i < [llength $tokens]} {
    set token [lindex $tokens $i]
    switch -- $token {
      ROUTED - NEW {
        set layer [$::tech findLayer [lindex $tokens [incr i]]]
        if {$layer eq "NULL"} { error "eco import: no layer [lindex $tokens $i] in [$net getName]" }
        $encoder newPath $layer ROUTED
        incr i
      }
      ( {
        set close [lsearch -start $i $tokens )]
        set point [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
        if {[llength $point] != 2} { error "eco import: point ( $point ) in [$net getName]" }
        lassign $point new_x new_y
        if {$new_x ne "*"} { set x $new_x }
        if {$new_y ne "*"} { set y $new_y }
        $encoder addPoint $x $y
        set i [expr {$close + 1}]
      }
      RECT {
        lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] x1 y1 x2 y2
        if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")"} {
          error "eco import: patch in [$net getName]"
        }
        $encoder addRect $x1 $y1 $x2 $y2
        incr i 7
      }
      default {
        if {$i > 0 && [lindex $tokens [expr {$i - 1}]] eq ")"} {
          set via [via_named $token]
          if {[string match *dbTechVia* $via]} { $encoder addTechVia $via } else { $encoder addVia $via }
          incr i
        } else {
          error "eco import: cannot read '$token' in the route of [$net getName]"
        }
      }
    }
  }
  $encoder end
}

# ROUTES
set stream [open $::env(ECO_WORK)/eco_nets.def]
set text [read $stream]
close $stream
set section [lindex [regexp -inline {\nNETS \d+ ;\n(.*)\nEND NETS} $text] 1]
set count 0
foreach entry [split [string map {" ;\n" "\x01"} "$section\n"] "\x01"] {
  if {![regexp {^\s*-\s+(\S+)} $entry -> name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco import: no net $name" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {[regexp {\+ ROUTED\s(.*)$} $entry -> route]} {
    encode $net "ROUTED $route"
  }
  incr count
}
set stream [open $::env(ECO_WORK)/changed_nets.txt]
set changed [split [string trim [read $stream]] "\n"]
close $stream
if {$count != [llength $changed]} { error "eco import: $count routes for [llength $changed] changed nets" }

# SAVE
# The flow's final stage starts from 6_1_fill.odb and its SDC.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_def $::env(ECO_WORK)/imported.def
puts [format "eco import: %d nets, %.1f s" $count [expr {([clock milliseconds] - $started) / 1000.0}]]
