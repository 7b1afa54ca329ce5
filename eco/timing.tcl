# New paths of the ECO in one corner and one mode, on the ECO's extraction.
# Each row of ECO_PATHS gives one path group: setup and hold slack, data
# arrival and the path's start point, or a word where the timer found none.
proc fail {message} {
  puts stderr "eco timing: $message"
  exit 1
}
foreach name {ECO_TIMING_DB ECO_TIMING_SPEF ECO_TIMING_SDC ECO_TIMING_LIBS ECO_PATHS ECO_TIMING_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}

# DESIGN
foreach library $::env(ECO_TIMING_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_TIMING_DB)
read_spef $::env(ECO_TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]
# the SRAM model's typical-only arcs take 10%, as the core's SDC sets
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

proc object {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} { set found [get_ports -quiet $name] }
  if {$found eq ""} { fail "no pin or port $name" }
  return $found
}

# PATHS
set out [open $::env(ECO_TIMING_OUT) w]
puts $out "label\tcheck\tdelay\tslack_ps\tarrival_ps\tstart"
set rows [open $::env(ECO_PATHS)]
gets $rows
while {[gets $rows line] >= 0} {
  lassign [split $line \t] label kind point endpoint check
  foreach delay {max min} {
    set options [list -path_delay $delay -to [object $endpoint] -group_path_count 1]
    if {$kind eq "from"} { lappend options -from [object $point] }
    if {$kind eq "through"} { lappend options -through [object $point] }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
      # Hold between pclk and clk is a false path of the SDC: say so where
      # the setup path crosses between the two.
      set word untimed
      if {$delay eq "min" && [info exists crossing] && $crossing} { set word false }
      puts $out "$label\t$check\t$delay\t$word\t\t"
      continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set crossing [expr {$delay eq "max" && [lsort [list [get_name $launch] [get_name $capture]]] eq {clk pclk}}]
    puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%s" $label $check $delay [get_property $path slack] \
      [get_property $path arrival] $start]
  }
  unset -nocomplain crossing
}
close $rows
close $out
puts "eco timing: written $::env(ECO_TIMING_OUT)"
