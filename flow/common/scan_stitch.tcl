# SCAN CHAINS BY LOCATION
# The scan flops are cut into as many chains as there are scan_in ports,
# by height, and each chain runs west to east through columns of 8 um,
# up one column and down the next. Chain j runs from scan_in[j] to
# scan_out[j].
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [expr {8.0 * $dbu}]
set chain_limit 2500

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set chains [llength [get_ports scan_in*]]
if {$chains == 0 || $chains != [llength [get_ports scan_out*]]} {
  utl::error FLW 131 "scan_in and scan_out ports do not pair up"
}
set flops [lsort -integer -index 2 $flops]
set size [expr {([llength $flops] + $chains - 1) / $chains}]

# The tie cell that holds a scan output low in the RTL gives way to the
# chain: its load pin, on the port or on the port's buffer, takes the last
# flop's output, and the tie cell goes.
# A port reached straight from the chain gets a buffer of its own, since
# every switching port needs one.
proc connect_port_buffered {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  lassign $::env(MIN_BUF_CELL_AND_PORTS) cell_name in_pin out_pin
  set index [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell_name] "${index}_buffer"]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "${index}_port"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm $in_pin] connect $net
  [$buffer findITerm $out_pin] connect $port_net
}

proc drive_scan_out {name net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $name] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL"} {
    connect_port_buffered $name $net
    if {[llength [$port_net getITerms]] == 0} {
      odb::dbNet_destroy $port_net
    }
    return
  }
  set cell [$driver getInst]
  if {[string match TIE* [[$cell getMaster] getName]]} {
    connect_port_buffered $name $net
  } else {
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    set tie_net [$input getNet]
    set tie [[$tie_net getFirstOutput] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 132 "$name is driven by [[$tie getMaster] getName], not a tie cell"
    }
    $input disconnect
    $input connect $net
    set cell $tie
    set port_net $tie_net
  }
  odb::dbInst_destroy $cell
  if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
    odb::dbNet_destroy $port_net
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members {}
  foreach entry [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] {
    lassign $entry inst x y
    set band [expr {int($x / $column)}]
    lappend members [list $inst $band [expr {$band % 2 ? -$y : $y}]]
  }
  set members [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $members]] {
    lindex $entry 0
  }]

  # The chain must not end on the first stage of a synchronizer.
  if {[string match *stage1* [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  # The length limit is a target of the scan plan, not of the layout, so a
  # chain over it is reported and stitched all the same.
  if {[llength $members] > $chain_limit} {
    utl::warn FLW 133 "chain $chain holds [llength $members] flops, over $chain_limit"
    puts $report "chain $chain is over the limit of $chain_limit flops"
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    # A kept register that nothing reads has no output net yet.
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }
  drive_scan_out "scan_out\[$chain\]" $previous

  puts $report "chain $chain: [llength $members] flops, scan_in\[$chain\] to scan_out\[$chain\]"
  foreach flop $members {
    puts $report "  [$flop getName]"
  }
  utl::info FLW 134 "scan chain $chain: [llength $members] flops"
}
close $report

# Every scan input must be driven now.
foreach entry $flops {
  set flop [lindex $entry 0]
  if {[[$flop findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 135 "[$flop getName] has no scan input"
  }
}
