# SPINE SCAN CHAINS
# The spine's chains are the scan_in bits that reach no core. The last of
# them runs on pclk, the others on clk. The clk flops are cut by height into
# bands, one a chain, and each chain runs west to east along its band, so
# that it starts near the west edge's scan_in and ends near the east edge's
# scan_out.
set block [ord::get_db_block]

set spine_chains {}
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
  if {![string match scan_in* $port]} continue
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    regexp {\[(\d+)\]} $port -> bit
    lappend spine_chains $bit
  }
}
if {[llength $spine_chains] < 2} {
  utl::error FLW 181 "spine scan chains not found: $spine_chains"
}
set pclk_chain [lindex $spine_chains end]
set clk_chains [lrange $spine_chains 0 end-1]

set clk_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_name $clock }]
  lassign [$inst getLocation] x y
  if {$clocks eq "pclk"} {
    lappend pclk_flops [list $inst $x $y]
  } elseif {$clocks eq "clk"} {
    lappend clk_flops [list $inst $x $y]
  } else {
    utl::error FLW 182 "[$inst getName] is clocked by '$clocks'"
  }
}

# One chain: scan_in to the first flop, QN to SI, the last QN to scan_out,
# or to the port's buffer. The tie cell that holds the scan output low in
# the RTL goes. No chain ends on a synchronizer's first stage.
proc stitch {chain members report} {
  set block [ord::get_db_block]
  if {[string match *stage1* [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  if {[llength $members] > 2500} {
    utl::error FLW 183 "chain $chain holds [llength $members] flops, over 2500"
  }
  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $previous
  }
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$flop getName]"]
      [$flop findITerm QN] connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$port getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set tied [$load getNet]
    $load disconnect
    $load connect $previous
  } else {
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
  }
  set tie [$tied getFirstOutput]
  if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]
      && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tied
  }
  puts $report "chain $chain: [llength $members] flops"
  foreach flop $members {
    puts $report "  [$flop getName]"
  }
  utl::info FLW 184 "spine scan chain $chain: [llength $members] flops"
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set clk_flops [lsort -integer -index 2 $clk_flops]
set size [expr {([llength $clk_flops] + [llength $clk_chains] - 1) / [llength $clk_chains]}]
foreach chain $clk_chains {
  set band [lrange $clk_flops 0 [expr {$size - 1}]]
  set clk_flops [lrange $clk_flops $size end]
  stitch $chain [lmap entry [lsort -integer -index 1 $band] { lindex $entry 0 }] $report
}
stitch $pclk_chain [lmap entry [lsort -integer -index 1 $pclk_flops] { lindex $entry 0 }] $report
close $report
