# Worst slack at every port of one level, in the functional mode at one
# corner, from its layout or from its Liberty view alone; started from the
# project root with
#   PORT_LIBS     the corner's Liberty files, macros' included
#   PORT_SDC      the level's functional SDC
#   PORT_DELAY    max (setup) or min (hold)
#   PORT_OUT      the table to write: port, direction, slack in ps
#   PORT_DB       the layout's database, with PORT_SPEF its parasitics; or
#   PORT_VIEW     the level's Liberty cell, timed as one instance
#   PORT_MEANS    a file of "clock mean_ps" lines, the layout's mean clock
#                 arrival at its registers at this corner: the SDC's outside
#                 delays then count from it, not from the reference register
#                 that the SDC names (which a view session has not)
#   PORT_REFERENCES  or, in a layout session, a file of "clock pin" lines:
#                 the outside delays then count from these registers in
#                 place of those that the SDC picks in this extraction
# A layout session without PORT_MEANS counts the outside delays from the
# SDC's reference registers, as sign-off does, and writes each clock's mean
# arrival into PORT_OUT.means and its reference register into
# PORT_OUT.references. An output port's slack is that of its worst
# path to it, an input's that of its worst path from it; a port that no
# path reaches, such as one held by case analysis, is "untimed". Clock
# ports are left out and named in the log.

proc fail {message} {
  puts stderr "port timing: $message"
  exit 1
}
foreach name {PORT_LIBS PORT_SDC PORT_DELAY PORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set delay $::env(PORT_DELAY)
if {$delay ni {max min}} { fail "PORT_DELAY is $delay, not max or min" }
set view [expr {[info exists ::env(PORT_VIEW)] && $::env(PORT_VIEW) ne ""}]
set from_mean [expr {[info exists ::env(PORT_MEANS)] && $::env(PORT_MEANS) ne ""}]
set rereferenced [expr {[info exists ::env(PORT_REFERENCES)] && $::env(PORT_REFERENCES) ne ""}]
if {$rereferenced && ($from_mean || $view)} { fail "PORT_REFERENCES is for a layout session that counts from registers" }
if {$view && !$from_mean} { fail "a view session needs PORT_MEANS" }

foreach library $::env(PORT_LIBS) {
  read_liberty $library
}

if {$view} {
  # WRAPPER
  # A top with the cell's ports, bit for bit, and the cell as its one
  # instance.
  set cell $::env(PORT_VIEW)
  set buses {}
  set bits {}
  foreach pin [get_lib_pins $cell/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set bits $base $direction
    } elseif {[regexp {^\w+$} $name]} {
      dict set bits $name $direction
    }
  }
  if {![dict size $bits]} { fail "$cell has no ports" }
  set wrapper [file rootname $::env(PORT_OUT)]_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module ${cell}_alone ([join [dict keys $bits] {, }]);"
  set connections {}
  dict for {base direction} $bits {
    if {[dict exists $buses $base]} {
      set indices [lsort -integer [dict get $buses $base]]
      if {[lindex $indices 0] != 0 || [lindex $indices end] != [llength $indices] - 1} { fail "$cell bus $base is not 0 to n-1" }
      puts $stream "  $direction \[[lindex $indices end]:0\] $base;"
    } else {
      puts $stream "  $direction $base;"
    }
    lappend connections ".$base\($base\)"
  }
  puts $stream "  $cell u_view ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ${cell}_alone

} else {
  foreach name {PORT_DB PORT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  }
  read_db $::env(PORT_DB)
  # The parasitics come first, so that the SDC's reference registers are
  # picked from wired arrivals, and again after it, since a load that the SDC
  # sets after its first arrival is timed only once they are read again.
  set divider [lindex [exec grep -m1 DIVIDER $::env(PORT_SPEF)] 1]
  if {$divider ne "/"} { fail "$::env(PORT_SPEF) divides its names by '$divider'" }
  read_spef $::env(PORT_SPEF)
}
if {$from_mean || $rereferenced} {
  # OUTSIDE DELAYS FROM THE MEAN
  # Each port delay loses its reference register, so that it counts from its
  # clock's edge at the clock port, and is moved by the layout's mean arrival
  # of that clock: later for an input, earlier for an output's required
  # time. A view has no registers, so its SDC names none.
  # With PORT_REFERENCES, each delay keeps its value and takes the named
  # register of its clock as its reference instead.
  set table [expr {$from_mean ? $::env(PORT_MEANS) : $::env(PORT_REFERENCES)}]
  if {![file readable $table]} { fail "$table is not readable" }
  set stream [open $table]
  foreach line [split [read $stream] \n] {
    if {[llength $line] == 2} { set ::port_mean([lindex $line 0]) [lindex $line 1] }
  }
  close $stream
  if {![array size ::port_mean]} { fail "$table names no clock" }
  set ::port_rereferenced $rereferenced
  proc shifted {command sign real args} {
    set clock ""
    set rest {}
    set value ""
    set objects {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      switch -- $word {
        -clock { set clock [lindex $args [incr i]]; lappend rest -clock $clock }
        -reference_pin {
          incr i
          if {$::port_rereferenced} {
            if {$clock eq "" || ![info exists ::port_mean($clock)]} { fail "$command $args: no reference register for clock '$clock'" }
            set pin [get_pins -quiet $::port_mean($clock)]
            if {$pin eq ""} { fail "no pin $::port_mean($clock) in this layout" }
            lappend rest -reference_pin $pin
          }
        }
        -max - -min - -rise - -fall - -add_delay - -clock_fall - -network_latency_included - -source_latency_included {
          lappend rest $word
        }
        default {
          if {$value eq "" && [string is double -strict $word]} { set value $word } else { lappend objects $word }
        }
      }
    }
    if {$value eq ""} { fail "$command $args: no delay value" }
    if {$clock eq "" || ![info exists ::port_mean($clock)]} { fail "$command $args: no mean arrival for clock '$clock'" }
    set moved [expr {$::port_rereferenced ? $value : $value + $sign * $::port_mean($clock)}]
    incr ::port_shifted
    if {[llength $objects] != 1} { fail "$command $args: not one list of ports" }
    $real {*}$rest $moved [lindex $objects 0]
  }
  set ::port_shifted 0
  rename set_input_delay ::port_real_set_input_delay
  rename set_output_delay ::port_real_set_output_delay
  proc set_input_delay {args} { shifted set_input_delay 1 ::port_real_set_input_delay {*}$args }
  proc set_output_delay {args} { shifted set_output_delay -1 ::port_real_set_output_delay {*}$args }
}
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
if {$from_mean} {
  if {!$::port_shifted} { fail "the SDC set no port delay" }
  puts "port timing: $::port_shifted port delays moved by the mean arrival of their clock"
} elseif {$rereferenced} {
  if {!$::port_shifted} { fail "the SDC set no port delay" }
  puts "port timing: $::port_shifted port delays counted from the named registers"
}
if {!$view} {
  read_spef $::env(PORT_SPEF)
}
set_propagated_clock [all_clocks]
# the SRAM model's typical-only arcs take 10%, as the core's SDC sets
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

if {!$from_mean && !$rereferenced} {
  set stream [open $::env(PORT_OUT).means w]
  set references [open $::env(PORT_OUT).references w]
  foreach clock [lsort [lmap c [all_clocks] { get_name $c }]] {
    puts $stream "$clock [format %.4f [mean_clock_arrival $clock]]"
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} { puts $references "$clock [get_full_name [lindex $words $at+1]]" }
  }
  close $stream
  close $references
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set stream [open $::env(PORT_OUT) w]
puts $stream "port\tdirection\tslack_ps"
set skipped {}
set count 0
foreach port [lsort -dictionary [lmap p [get_ports *] { get_full_name $p }]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$direction ni {input output}} continue
  if {$port in $clock_ports} { lappend skipped "$port (clock)"; continue }
  set side [expr {$direction eq "output" ? "-to" : "-from"}]
  set paths [find_timing_paths -path_delay $delay $side $object -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  puts $stream "$port\t$direction\t[expr {$worst eq "" ? "untimed" : [format %.2f $worst]}]"
  incr count
}
close $stream
puts "port timing: left out [join $skipped {, }]"
puts "port timing: written $count ports to $::env(PORT_OUT)"
