# EXTRACTION OF THE ROUTED DESIGN
# The layout tool's own extraction reads the long clock nets of the cluster
# with less coupling than OpenRCX, which sign-off runs: on the same layout
# the H-tree's root net had 21.1 fF of coupling against 27.4 fF, and the
# cluster's mean clock arrival came 22 ps early at FF (release record
# *Release 1.6*, K2). Its settings do not close that gap (release record
# *Release 1.7*), so every routed stage writes its database as DEF and has
# OpenROAD extract it as sign-off does (flow/common/rcx.tcl), then reads
# that SPEF.
#
set ::rcx_script [file join [file dirname [file normalize [info script]]] rcx.tcl]

# routed_parasitics SPEF ?DEF?: extract the database in memory, or the DEF
# written of it, into SPEF and return its path; the caller reads it, for the
# corners that it has.
proc routed_parasitics {spef {layout ""}} {
  set stem [file rootname $spef]
  set def [expr {$layout eq "" ? "${stem}_rcx.def" : $layout}]
  set log ${stem}_rcx.log
  if {$layout eq ""} {
    write_def $def
  }
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) \
              [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]]
  file delete -force $spef
  if {[catch {exec env RCX_LEFS=$lefs RCX_DEF=$def RCX_SETRC=$::env(PLATFORM_DIR)/setRC.tcl \
                RCX_RULES=$::env(RCX_RULES) RCX_SPEF=$spef \
                openroad -no_splash -no_init -threads 1 -exit $::rcx_script \
                >& $log} message]} {
    error "extraction of $def failed (see $log): $message"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction of $def wrote no parasitics (see $log)"
  }
  if {$layout eq ""} {
    file delete $def
  }
  puts "extraction: [file tail $spef] by OpenRCX, as sign-off extracts"
  return $spef
}
