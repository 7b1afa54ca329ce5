# CONSTRAINT MATCH CHECK
# Reads the SDC again with queries that fail when they match nothing, so
# that a renamed port or cell stops the flow instead of dropping a
# constraint with a warning.
proc read_sdc_strict {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {"-quiet" in $args} { return $found }
      if {"-of_objects" in $args || "-filter" in $args} {
        set patterns [list $args]
      } else {
        set patterns [lmap pattern [lindex $args end] { list {*}[lrange $args 0 end-1] $pattern }]
      }
      foreach words $patterns {
        if {![llength [::strict_QUERY {*}$words]]} {
          error "QUERY $words matches nothing"
        }
      }
      return $found
    }]
  }
  set failed [catch {source $file} message]
  foreach query $queries {
    rename $query {}
    rename ::strict_$query $query
  }
  if {$failed} {
    utl::error FLW 141 "$file: $message"
  }
}

# ENDPOINT CHECK
proc check_constrained {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {[regexp -line {^Warning: .*} $text line]} {
    utl::error FLW 142 "constraints incomplete, see $report: $line"
  }
}
