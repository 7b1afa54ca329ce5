# Hold slack of one level at FF in the functional mode, from one view of its
# parasitics; started by scripts/hold_compare.sh from the project root with
#   HOLD_DB        the level's database (5_1_grt.odb or 6_final.odb)
#   HOLD_SPEF      a SPEF to read, or "global_route" for the router's estimate
#   HOLD_SDC       the level's functional SDC
#   HOLD_LIBS      the fast corner's Liberty files, macros' included
#   HOLD_OUT       the table to write: endpoint and slack in ps
#   HOLD_ENDPOINTS a file of endpoints to time, or empty: then the worst 200
#   HOLD_SLOW_LIBS the slow corner's Liberty files, for a session that loads
#                  both corners as the flow's hold repair does, each corner
#                  in a mode of its own (flow/common/corner_modes.tcl), or
#                  empty

proc fail {message} {
  puts stderr "hold compare: $message"
  exit 1
}
foreach name {HOLD_DB HOLD_SPEF HOLD_SDC HOLD_LIBS HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

set corner_option {}
if {[info exists ::env(HOLD_SLOW_LIBS)] && $::env(HOLD_SLOW_LIBS) ne ""} {
  source [file join [file dirname [file normalize [info script]]] .. flow common corner_modes.tcl]
  corner_modes [dict create slow $::env(HOLD_SLOW_LIBS) fast $::env(HOLD_LIBS)]
  set corner_option {-corner fast}
} else {
  foreach library $::env(HOLD_LIBS) {
    read_liberty $library
  }
}
read_db $::env(HOLD_DB)
if {$::env(HOLD_SPEF) eq "global_route"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
} else {
  # both extractions divide the hierarchy by /, as the netlist does
  set divider [lindex [exec grep -m1 DIVIDER $::env(HOLD_SPEF)] 1]
  if {$divider ne "/"} { fail "$::env(HOLD_SPEF) divides its names by '$divider'" }
  if {[llength $corner_option]} {
    read_spef -corner slow $::env(HOLD_SPEF)
    read_spef -corner fast $::env(HOLD_SPEF)
  } else {
    read_spef $::env(HOLD_SPEF)
  }
}
set ::clock_tree_built 1
# the SRAM model's typical-only arcs take 10%, as the core's SDC sets
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
proc sram_derates {} {
  if {[llength $::sram_cells]} {
    set_timing_derate -early -cell_delay 0.90 $::sram_cells
    set_timing_derate -late -cell_delay 1.10 $::sram_cells
  }
}
if {[llength $corner_option]} {
  read_sdc_by_corner $::env(HOLD_SDC)
  in_every_mode sram_derates
  foreach clock [all_clocks] {
    dict for {mode register} [corner_reference [get_name $clock]] {
      puts "hold compare: at $mode the port budgets of [get_name $clock] count from $register"
    }
  }
} else {
  read_sdc $::env(HOLD_SDC)
  set_propagated_clock [all_clocks]
  sram_derates
}

set stream [open $::env(HOLD_OUT) w]
if {[info exists ::env(HOLD_ENDPOINTS)] && $::env(HOLD_ENDPOINTS) ne ""} {
  set list [open $::env(HOLD_ENDPOINTS)]
  foreach line [split [read $list] \n] {
    set endpoint [lindex [split $line \t] 0]
    if {$endpoint eq "" || $endpoint eq "endpoint"} continue
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} { set pin [get_ports -quiet $endpoint] }
    if {$pin eq ""} {
      puts $stream "$endpoint\tmissing"
      continue
    }
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1 {*}$corner_option]
    if {![llength $paths]} {
      puts $stream "$endpoint\tuntimed"
      continue
    }
    puts $stream "$endpoint\t[format %.2f [get_property [lindex $paths 0] slack]]"
  }
  close $list
} else {
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -sort_by_slack {*}$corner_option] {
    puts $stream "[get_full_name [get_property $path_end endpoint]]\t[format %.2f [get_property $path_end slack]]"
  }
}
close $stream
puts "hold compare: written $::env(HOLD_OUT)"
