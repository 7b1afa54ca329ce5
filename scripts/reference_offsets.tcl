# The port budgets' reference register of one flow session, picked with the
# SDC read before any parasitics and picked again with the parasitics loaded
# first, and how far each lies from the wired mean clock arrival; started by
# scripts/reference_offsets.sh from the project root with
#   REF_SESSION   the session's name, for the table
#   REF_CORNERS   the session's corners: "slow", "fast", "typical" or "slow fast"
#   REF_LIBS_slow (and so on) each corner's Liberty files, macros' included
#   REF_DB        the session's input database
#   REF_SDC       the SDC that the session reads
#   REF_SPEF      the parasitics that the session reads, or "extract" for its
#                 own extraction (sign-off's, flow/common/extraction.tcl, with
#                 RCX_RULES, TECH_LEF, SC_LEF, ADDITIONAL_LEFS and
#                 PLATFORM_DIR), written to REF_OUT.spef
#   REF_ORDER     which the session reads first now: "SDC" or "parasitics"
#   REF_OUT       the table to write
# The reference is the register nearest the mean at every corner of the
# session, as the constraint helper's at_mean_arrival picks it. A session of
# both corners gives each a mode of its own, as the flow's hold repair does
# (flow/common/corner_modes.tcl), and each mode picks for its corner alone.

proc fail {message} {
  puts stderr "reference offsets: $message"
  exit 1
}
foreach name {REF_SESSION REF_CORNERS REF_DB REF_SDC REF_SPEF REF_ORDER REF_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corners $::env(REF_CORNERS)
set modes [expr {[llength $corners] > 1}]
if {$modes} {
  source [file join [file dirname [file normalize [info script]]] .. flow common corner_modes.tcl]
  corner_modes [concat {*}[lmap corner $corners { list $corner $::env(REF_LIBS_$corner) }]]
} else {
  foreach library $::env(REF_LIBS_$corners) { read_liberty $library }
}
read_db $::env(REF_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
if {$modes} {
  read_sdc_by_corner $::env(REF_SDC)
} else {
  read_sdc $::env(REF_SDC)
  set_propagated_clock [all_clocks]
}
if {[info commands ::clock_arrival::sinks] eq ""} { fail "the constraint helper's arrival procedures are not defined here" }

# {corner {pin name: latency}} of the clock's registers
proc latencies {clock} {
  set found {}
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict for {pin time} $pins { dict set found $corner [get_full_name $pin] $time }
  }
  return $found
}
# {corner register}: the register that each corner's ports count from
proc reference {clock} {
  if {$::modes} {
    set picked [corner_reference $clock]
  } else {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    set picked [list $::corners [expr {$at < 0 ? "" : [get_full_name [lindex $words $at+1]]}]]
  }
  dict for {corner register} $picked {
    if {$register eq ""} { fail "at_mean_arrival $clock named no reference register at $corner" }
  }
  return $picked
}
proc mean {pins} { expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]} }

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
  set before($clock) [reference $clock]
  set unwired($clock) [latencies $clock]
}

# PARASITICS
# A routed session's own extraction is sign-off's, as the flow runs it.
if {$::env(REF_SPEF) eq "extract"} {
  foreach name {RCX_RULES TECH_LEF SC_LEF PLATFORM_DIR} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
  }
  source [file join [file dirname [file normalize [info script]]] .. flow common extraction.tcl]
  set spef [routed_parasitics $::env(REF_OUT).spef]
} else {
  set spef $::env(REF_SPEF)
}
if {[llength $corners] > 1} {
  foreach corner $corners { read_spef -corner $corner $spef }
} else {
  read_spef $spef
}

set stream [open $::env(REF_OUT) w]
if {$::env(REF_ORDER) ni {SDC parasitics}} { fail "REF_ORDER is $::env(REF_ORDER)" }
puts $stream [join {session reads_first clock scene registers picked_sdc_first picked_wired same sdc_first_less_mean_ps wired_less_mean_ps wired_mean_ps unwired_mean_ps} \t]
foreach clock $clocks {
  set after [reference $clock]
  set wired [latencies $clock]
  if {[dict size $wired] != [llength $corners]} { fail "$clock: arrivals at [dict size $wired] scenes for the corners $corners" }
  foreach corner $corners {
    # a session of one corner has one scene, whatever its name
    set scene [expr {$modes ? $corner : [lindex [dict keys $wired] 0]}]
    if {![dict exists $wired $scene]} { fail "$clock: no arrivals at the scene $scene" }
    set pins [dict get $wired $scene]
    set wired_mean [mean $pins]
    set picked_first [dict get $before($clock) $corner]
    set picked_wired [dict get $after $corner]
    if {![dict exists $pins $picked_first] || ![dict exists $pins $picked_wired]} { fail "$clock: a picked register has no wired arrival at $scene" }
    set unwired_mean [expr {[dict exists $unwired($clock) $scene] ? [format %.2f [mean [dict get $unwired($clock) $scene]]] : "n/a"}]
    puts $stream [join [list $::env(REF_SESSION) $::env(REF_ORDER) $clock $scene [dict size $pins] $picked_first $picked_wired \
      [expr {$picked_first eq $picked_wired ? "yes" : "no"}] \
      [format %.2f [expr {[dict get $pins $picked_first] - $wired_mean}]] \
      [format %.2f [expr {[dict get $pins $picked_wired] - $wired_mean}]] \
      [format %.2f $wired_mean] $unwired_mean] \t]
  }
}
close $stream
puts "reference offsets: written $::env(REF_OUT)"
