# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and threshold, under the
# same name, with SE on scan_en. The masters differ in pins, so the flop is
# made anew. SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 121 "no scan_en net to swap the flops onto"
}

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $plain -> drive flavor]} continue
  set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan eq "NULL"} {
    utl::error FLW 122 "no scan twin for $plain"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# No plain flop may stay behind.
set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
if {$left} {
  utl::error FLW 123 "$left flops without a scan twin"
}
utl::info FLW 124 "$swapped flops swapped to scan flops"
