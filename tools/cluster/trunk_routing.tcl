# TRUNK NETS
# The trunk of the H-tree keeps to M6 and M7, is routed ahead of the spine's
# signals and may run at most 2% and 4 um longer than the span of its pins.
# Without this the router jogged the root net off the spine's centre line
# onto M4 and M5 (149 vias), and the taps of one half came up to 48 ps late.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {![regexp {^clk_(port|trunk_\d+|root|branch_\d_\d+|half_\d|column_\d)_net$} [$net getName]]} continue
  set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
  foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
  set xs [concat [lmap box $boxes { $box xMin }] [lmap box $boxes { $box xMax }]]
  set ys [concat [lmap box $boxes { $box yMin }] [lmap box $boxes { $box yMax }]]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set_net_routing -layers M6-M7 -max_length [expr {$span * 1.02 + 4.0}] [get_nets [$net getName]]
}
