# SIGN-OFF'S EXTRACTION OF A FLOW DATABASE
# Run by OpenROAD, one thread, from flow/common/extraction.tcl:
#   RCX_LEFS   technology, cell and block LEFs, in the flow's order
#   RCX_DEF    the layout, as the layout tool wrote it
#   RCX_SETRC  the platform's setRC.tcl, whose via resistances in kOhm are
#              set on the cut layers here, since the rules file holds none
#   RCX_RULES  the extraction rules
#   RCX_SPEF   the parasitics to write
# This is the extraction that sign-off runs on the final DEF: OpenRCX with
# the platform's rules, the first model, and the same cut resistances.
foreach name {RCX_LEFS RCX_DEF RCX_SETRC RCX_RULES RCX_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "rcx: $name is not set"
    exit 1
  }
}
foreach lef $::env(RCX_LEFS) {
  read_lef $lef
}
read_def $::env(RCX_DEF)

set cuts 0
set stream [open $::env(RCX_SETRC)]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    set found [[ord::get_db_tech] findLayer $layer]
    if {$found eq "NULL"} {
      puts stderr "rcx: no cut layer $layer in the technology"
      exit 1
    }
    $found setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $stream
if {!$cuts} {
  puts stderr "rcx: no via resistance in $::env(RCX_SETRC)"
  exit 1
}
puts "rcx: $cuts cut layers given their resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
