# SCRATCH DESIGN
# The router moves neighbours and clock trunks to make way, whatever their
# wire type, so every net but the changed ones is turned into a special net
# here, its wires into special shapes of the same layers and vias. Only the
# changed nets are left to route, and only their wiring leaves this session.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
set out $::env(ECO_WORK)
read_def $out/edit.def
set block [ord::get_db_block]
set started [clock milliseconds]
set cells_before [llength [$block getInsts]]

set stream [open $out/changed_nets.txt]
set changed [split [string trim [read $stream]] "\n"]
close $stream

# HELD NETS
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts [format "eco route: %d nets held with %d shapes, %.1f s" $held $shapes \
  [expr {([clock milliseconds] - $started) / 1000.0}]]

# ROUTE
# Both routers keep to the ECO's layers. With the flow's top layer the
# detailed router took M6 and M7 for new wiring despite the guides, which
# changes layers that the ECO must leave as they are. It routes anew a net
# that has wire above its top layer, so the edit step refuses such a net.
set bottom $::env(ECO_BOTTOM_LAYER)
set top $::env(ECO_TOP_LAYER)
set_routing_layers -signal $bottom-$top
global_route -guide_file $out/route.guide -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $out/route_drc.rpt -verbose 1 {*}$::env(ECO_ROUTE_OPTIONS)
set violations [detailed_route_num_drvs]
if {$violations} { error "eco route: $violations routing violations" }
if {[llength [$block getInsts]] != $cells_before} { error "eco route: the router added cells" }

# WIRING OF THE CHANGED NETS
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "eco route: $name is not routed"
  }
}
write_def $out/route.def
puts [format "eco route: %d nets routed on %s to %s, %.1f s" [llength $changed] $bottom $top \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
