# One session a mode and corner, started by scripts/flat_timing.sh from the
# project root, with FLAT_MODE (func or shift), FLAT_CORNER (SS or FF),
# FLAT_OUT and the four FLAT_CLUSTER_* and FLAT_CORE_* views in the
# environment.

proc fail {message} {
  puts stderr "flat timing: $message"
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_OUT FLAT_CONSTRAINTS FLAT_CLUSTER_NETLIST FLAT_CLUSTER_SPEF
              FLAT_CORE_NETLIST FLAT_CORE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift}} { fail "no mode $mode" }
if {$corner ni {SS FF}} { fail "no corner $corner" }
foreach name {FLAT_CLUSTER_NETLIST FLAT_CLUSTER_SPEF FLAT_CORE_NETLIST FLAT_CORE_SPEF} {
  if {![file readable $::env($name)]} { fail "$::env($name) ($name) is missing" }
}
file mkdir $::env(FLAT_OUT)

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                     SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$file
  }
}
# The SRAM has a typical view only.
read_liberty $lib_dir/fakeram_256x64.lib

# NETLISTS AND PARASITICS
# One core netlist serves all eight copies, and its SPEF is read once for
# each of them.
read_verilog $::env(FLAT_CORE_NETLIST)
read_verilog $::env(FLAT_CLUSTER_NETLIST)
link_design mti_cluster
set cores {}
for {set k 0} {$k < 8} {incr k} {
  if {[get_cells -quiet u_core$k] eq ""} { fail "no instance u_core$k in the cluster netlist" }
  lappend cores u_core$k
}
read_spef $::env(FLAT_CLUSTER_SPEF)
foreach core $cores {
  read_spef -path $core $::env(FLAT_CORE_SPEF)
}

# CONSTRAINTS
# The cluster's SDC of the mode, read as after the tree, so that its port
# budgets count from the mean arrival of the flat design's registers.
set ::clock_tree_built 1
read_sdc $::env(FLAT_CONSTRAINTS)/cluster_$mode.sdc
set_propagated_clock [all_clocks]
# The core's own constraints give the SRAM's typical-only arcs 10%, which the
# cluster's SDC does not see.
set sram_cells [get_lib_cells -quiet */fakeram_256x64]
if {![llength $sram_cells]} { fail "no Liberty cell fakeram_256x64" }
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

set out $::env(FLAT_OUT)
set figures [open $out/figures.tsv w]
proc figure {args} {
  puts $::figures [join $args \t]
}
figure mode $mode
figure corner $corner

# ANNOTATION
# Drivers without parasitics are allowed only where they load nothing or are
# tie cells.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set stream [open $out/annotation.rpt]
set annotation [split [read $stream] \n]
close $stream
if {![regexp {Found\s+(\d+)\s+unannotated} [lindex $annotation 0] -> unannotated]} {
  fail "no count of unannotated drivers in $out/annotation.rpt"
}
set unloaded 0
set ties 0
set bare {}
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  if {[string match Found* $name]} break
  if {[string first / $name] < 0} {
    set driver [get_ports $name]
  } else {
    set driver [get_pins $name]
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      incr ties
      continue
    }
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr unloaded
    continue
  }
  lappend bare $name
}
figure unannotated_drivers $unannotated
figure unannotated_unloaded $unloaded
figure unannotated_ties $ties
figure unannotated_loaded [llength $bare]
if {[llength $bare]} {
  fail "[llength $bare] drivers with loads have no parasitics: [lrange $bare 0 9]"
}

# SLACK
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
figure setup_wns_ps [format %.1f $setup_wns]
figure setup_tns_ps [format %.1f [total_negative_slack -max]]
figure hold_wns_ps [format %.1f $hold_wns]
figure hold_tns_ps [format %.1f [total_negative_slack -min]]
figure setup_violations [sta::endpoint_violation_count max]
figure hold_violations [sta::endpoint_violation_count min]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
  -fields {slew cap input_pins fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
  -fields {slew cap input_pins fanout} > $out/hold.rpt
check_setup -verbose > $out/check_setup.rpt

# REGISTER CLOCK ARRIVALS
# Every edge-triggered register of clk at both levels, macros and clock gates
# aside, with its early and late arrival of the rising edge.
proc arrival {pin kind} {
  set value [get_property $pin $kind]
  if {$value eq "" || abs($value) > 1e6} { return "" }
  return $value
}

# The port's own arrival is read at the loads of its net, so it holds the
# driving cell that the SDC puts on it.
set port_loads [get_pins -quiet -of_objects [get_nets clk]]
set port_arrivals [lmap pin $port_loads { arrival $pin arrival_max_rise }]
if {![llength $port_arrivals] || "" in $port_arrivals} { fail "no arrival at the loads of the clk port" }
set port_arrival [tcl::mathfunc::max {*}$port_arrivals]
set register_pins {}
set sram_pins {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $master]} {
    lappend sram_pins $pin
    continue
  }
  if {[string match ICG* $master]} continue
  lappend register_pins $pin
}
set clock_table [open $out/clock_pins.tsv w]
set late_all {}
set mean_of [dict create]
foreach pin $register_pins {
  set late [arrival $pin arrival_max_rise]
  set early [arrival $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} continue
  set name [get_full_name $pin]
  set level cluster
  regexp {^(u_core[0-7])/} $name -> level
  puts $clock_table [join [list $name $level [format %.2f $early] [format %.2f $late]] \t]
  lappend late_all $late
  dict lappend mean_of $level [expr {($early + $late) / 2.0}]
}
close $clock_table
if {[llength $late_all] < [llength $register_pins]} {
  fail "[expr {[llength $register_pins] - [llength $late_all]}] register clock pins have no clock arrival"
}
figure registers [llength $late_all]
figure clock_port_ps [format %.1f $port_arrival]
set insertion [tcl::mathfunc::max {*}$late_all]
figure insertion_ps [format %.1f $insertion]
figure skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$late_all] - [tcl::mathfunc::min {*}$late_all]}]]

# The SRAMs hang off the same tree but are not in the skew.
set sram_late [lmap pin $sram_pins { arrival $pin arrival_max_rise }]
if {[llength $sram_late] != 64 || "" in $sram_late} { fail "[llength $sram_late] SRAM clock pins with a clock arrival, not 64" }
figure sram_clock_pins [llength $sram_late]
figure sram_late_min_ps [format %.1f [tcl::mathfunc::min {*}$sram_late]]
figure sram_late_max_ps [format %.1f [tcl::mathfunc::max {*}$sram_late]]
figure skew_with_srams_ps [format %.1f [expr {max([tcl::mathfunc::max {*}$late_all], [tcl::mathfunc::max {*}$sram_late]) - \
  min([tcl::mathfunc::min {*}$late_all], [tcl::mathfunc::min {*}$sram_late])}]]
dict for {level values} $mean_of {
  dict set mean_of $level [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  figure mean_arrival_ps $level [format %.1f [dict get $mean_of $level]]
}

# LEAF PINS OF A CORE PIN
# The net inside a core is reached through the pin's terminal, because the
# core's netlist joins some ports to their nets by assignment and the inner
# net then has another name.
proc leaf_pins {hier_pin} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $hier_pin]] {
    if {[get_property $pin is_hierarchical]} {
      set found [concat $found [get_pins -quiet -of_objects [[$pin term] net]]]
    } else {
      lappend found $pin
    }
  }
  return $found
}

# TAPS
# A tap's arrival is read at the loads of the clock net inside the core, the
# leaf pins nearest to the core's clock pin.
set taps {}
foreach core $cores {
  set inside {}
  foreach pin [leaf_pins [get_pins $core/clk]] {
    if {[string match $core/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
      set value [arrival $pin arrival_max_rise]
      if {$value ne ""} { lappend inside $value }
    }
  }
  if {![llength $inside]} { fail "no clock arrival inside $core" }
  set tap [tcl::mathfunc::max {*}$inside]
  lappend taps $tap
  figure tap_ps $core [format %.1f $tap]
}
figure tap_spread_ps [format %.1f [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]

# NEIGHBOUR PATHS
# Worst setup and hold path between the registers of two regions: each core
# is one region, and the spine with the rest of the cluster's own flops is
# another. A path is taken only from a register's clock pin to a register's
# data pin or a clock gate's enable, so every path reported runs between two
# branches of the tree. Cores 3 and 7 send their cascade to the merge, which
# makes it a core to spine path.
proc region_of {name} {
  if {[regexp {^(u_core[0-7])/} $name -> core]} { return $core }
  return spine
}

set launch_pins [dict create]
set capture_pins [dict create]
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [get_cells -of_objects $pin]]
  dict lappend launch_pins [region_of $instance] $pin
  dict set clock_pin_of $instance $pin
}
foreach pin [all_registers -data_pins] {
  dict lappend capture_pins [region_of [get_full_name $pin]] $pin
}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set pin [get_pins -quiet [get_full_name $gate]/ENA]
  if {$pin eq ""} { fail "clock gate [get_full_name $gate] has no ENA pin" }
  dict lappend capture_pins [region_of [get_full_name $gate]] $pin
}
foreach region [concat $cores spine] {
  if {![dict exists $launch_pins $region] || ![dict exists $capture_pins $region]} {
    fail "no registers in $region"
  }
}

# The launching register's clock arrival, late for setup and early for hold.
proc launch_arrival {path_end side} {
  set instance [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
  if {![dict exists $::clock_pin_of $instance]} { return "" }
  return [arrival [dict get $::clock_pin_of $instance] arrival_${side}_rise]
}

# {slack start end launch capture} of the worst path, or empty.
proc worst_between {from to side} {
  set best ""
  foreach path_end [find_timing_paths -from [dict get $::launch_pins $from] -to [dict get $::capture_pins $to] \
                      -path_delay $side -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path_end slack]
    if {$best ne "" && $slack >= [lindex $best 0]} continue
    set launch [launch_arrival $path_end $side]
    if {$launch eq ""} { fail "no clock pin for the start of a path from $from to $to" }
    set best [list $slack [get_full_name [get_property $path_end startpoint]] \
                  [get_full_name [get_property $path_end endpoint]] $launch \
                  [expr {[$path_end target_clk_delay] * 1e12}]]
  }
  return $best
}

# A cascade link is timed both ways: words east and credits back west.
set links {}
foreach core $cores {
  set k [string index $core end]
  if {$k % 4 != 3} {
    set east u_core[expr {$k + 1}]
    lappend links cascade "$core and $east" [list $core $east $east $core]
  }
  lappend links core_to_spine "$core to spine" [list $core spine]
  lappend links spine_to_core "spine to $core" [list spine $core]
}

set neighbour [open $out/neighbours.tsv w]
foreach {class link pairs} $links {
  foreach side {max min} {
    set worst ""
    foreach {from to} $pairs {
      set found [worst_between $from $to $side]
      if {$found eq ""} { fail "no $side path from $from to $to" }
      if {$worst eq "" || [lindex $found 0] < [lindex $worst 0]} { set worst $found }
    }
    lassign $worst slack start end launch capture
    puts $neighbour [join [list $class $link [dict get {max setup min hold} $side] [format %.1f $slack] \
      $start $end [format %.1f $launch] [format %.1f $capture]] \t]
  }
}
close $neighbour

# Cores only meet their row neighbours, so any other path between two cores
# is listed as a fault.
set strays 0
set stray_table [open $out/stray_paths.tsv w]
foreach from $cores {
  set k [string index $from end]
  foreach to $cores {
    set j [string index $to end]
    if {$j == $k || ($j / 4 == $k / 4 && abs($j - $k) == 1)} continue
    foreach side {max min} {
      set found [worst_between $from $to $side]
      if {$found eq ""} continue
      incr strays
      puts $stray_table [join [list $from $to [dict get {max setup min hold} $side] {*}$found] \t]
    }
  }
}
close $stray_table
figure stray_core_paths $strays

# ABUTMENT
# Each fabric output meets an input of the abutting cluster: fout* on the
# east edge feeds the east neighbour's fin*, and fin*_credit on the west
# edge feeds the west neighbour's fout*_credit. For setup the input's
# required time is read at the port, so the SDC's driving cell is counted on
# the receiving side. For hold it is read behind that cell, so the data is
# not made later by a buffer that the real link does not have.
proc port_values {port kind} {
  set found {}
  foreach edge {rise fall} {
    set value [get_property $port ${kind}_$edge]
    if {$value ne "" && abs($value) < 1e6} { lappend found $value }
  }
  return $found
}

proc worst_port_path {args} {
  set path_ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} { fail "no path $args" }
  return [lindex $path_ends 0]
}

set fabric_outputs [get_ports {fout*_data* fout*_tag* fout*_valid fin*_credit}]
if {[llength $fabric_outputs] != 78} { fail "[llength $fabric_outputs] fabric outputs, not 78" }
set abutment [open $out/abutment.tsv w]
set largest_credit 0.0
set credit_port none
puts $abutment [join {output input launcher launch_late_ps output_late_ps capture_early_ps input_required_ps \
  setup_bound_ps launch_early_ps output_early_ps capture_late_ps input_hold_ps hold_bound_ps} \t]
foreach output $fabric_outputs {
  set output_name [get_full_name $output]
  if {[string match fout* $output_name]} {
    set input_name fin[string range $output_name 4 end]
    set launcher west
  } else {
    set input_name fout[string range $output_name 3 end]
    set launcher east
  }
  set input [get_ports -quiet $input_name]
  if {$input eq ""} { fail "no port $input_name to meet $output_name" }

  set output_late [port_values $output arrival_max]
  set output_early [port_values $output arrival_min]
  set input_required [port_values $input required_max]
  if {![llength $output_late] || ![llength $output_early] || ![llength $input_required]} {
    fail "no arrival or required time at $output_name or $input_name"
  }
  set output_late [tcl::mathfunc::max {*}$output_late]
  set output_early [tcl::mathfunc::min {*}$output_early]
  set input_required [tcl::mathfunc::min {*}$input_required]
  set setup_path [worst_port_path -to $output -path_delay max]
  set launch_late [launch_arrival $setup_path max]
  set credit [expr {[$setup_path crpr] * 1e12}]
  if {$credit > $largest_credit} {
    set largest_credit $credit
    set credit_port $output_name
  }
  set launch_early [launch_arrival [worst_port_path -to $output -path_delay min] min]
  set capture_early [expr {[[worst_port_path -from $input -path_delay max] target_clk_delay] * 1e12}]
  set hold_path [worst_port_path -from $input -path_delay min]
  set capture_late [expr {[$hold_path target_clk_delay] * 1e12}]
  set input_hold [get_property [lindex [get_property $hold_path points] 0] required]

  # Bounds on the receiver's clock port arrival less the launcher's: setup
  # holds above the first and hold below the second.
  set setup_bound [expr {$output_late - $input_required}]
  set hold_bound [expr {$output_early - $input_hold}]
  puts $abutment [join [list $output_name $input_name $launcher {*}[lmap value [list $launch_late $output_late \
    $capture_early $input_required $setup_bound $launch_early $output_early $capture_late $input_hold $hold_bound] \
    { format %.1f $value }]] \t]
}
close $abutment
figure abutment_pairs [llength $fabric_outputs]
figure fabric_output_crpr_ps [format %.1f $largest_credit]
figure fabric_output_crpr_port $credit_port

# Where the SDC puts a neighbour's word at the west edge.
set probe [get_ports {fin0_valid}]
figure fabric_input_late_ps [format %.1f [tcl::mathfunc::max {*}[port_values $probe arrival_max]]]
figure fabric_input_early_ps [format %.1f [tcl::mathfunc::min {*}[port_values $probe arrival_min]]]

# HOLD BUFFERS
# The repair names every hold buffer it inserts hold<N>. Areas are the
# Liberty areas of the standard cells, without fill, decap and tap cells,
# and without the SRAM macros.
proc level_cells {level} {
  if {$level eq "core"} { return [get_cells u_core0/*] }
  lmap cell [get_cells *] { expr {[get_full_name $cell] in $::cores ? [continue] : $cell} }
}

set area_of [dict create]
foreach level {core cluster} {
  set area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach cell [level_cells $level] {
    set master [get_property $cell ref_name]
    if {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} continue
    if {[string match fakeram* $master]} continue
    if {![dict exists $area_of $master]} {
      set library_cell [get_lib_cells -quiet */$master]
      if {[llength $library_cell] != 1} { fail "no single Liberty cell $master" }
      dict set area_of $master [get_property $library_cell area]
    }
    set cell_area [dict get $area_of $master]
    set area [expr {$area + $cell_area}]
    # the cluster's port budget pads delay data for hold as well
    if {[regexp {^(hold|budget_pad)\d+$} [get_property $cell name]]} {
      if {![string match BUF* $master] && ![string match HB* $master]} {
        fail "[get_full_name $cell] is named as a hold buffer but is a $master"
      }
      incr hold_count
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  figure hold_buffers $level $hold_count
  figure hold_area_um2 $level [format %.2f $hold_area]
  figure cell_area_um2 $level [format %.2f $area]
}

# CORE PORT BUDGETS
# For every signal pin of every core, the share of the cycle that the
# cluster takes outside the core, counted from the core's mean register
# arrival as the core's SDC counts it, against that SDC's delays. An input's
# late arrival is read at its loads inside the core and its early one at its
# driver outside. An output's setup and hold requirements are read at the
# core's pin, where the timer carries them back from the loads outside, so a
# pad outside counts for the outside. The timer places a hierarchical pin at
# its net's driver, so the wire inside the core is credited to the outside
# too: the budgets table gives that wire's delay, and the hold share as it
# would be at the loads.
set period [get_property [get_clocks clk] period]

# The core's delays as its own SDC of this mode sets them, read from its
# set_input_delay and set_output_delay lines, the last match winning.
proc read_core_sdc {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced]} {
      set lines [concat $lines [read_core_sdc $sourced]]
    } else {
      lappend lines $line
    }
  }
  return $lines
}

# A fault case points FLAT_BUDGET_SDC_DIR at altered copies.
set core_sdc $::env(FLAT_CONSTRAINTS)/core_$mode.sdc
if {[info exists ::env(FLAT_BUDGET_SDC_DIR)] && $::env(FLAT_BUDGET_SDC_DIR) ne ""} {
  set core_sdc $::env(FLAT_BUDGET_SDC_DIR)/core_$mode.sdc
}
set core_lines [read_core_sdc $core_sdc]
set port_groups [dict create]
set delay_rules {}
foreach line $core_lines {
  if {[regexp {^set\s+(\w+)\s+\[get_ports\s+\{?([^\]\}]*)\}?\]} $line -> name patterns]} {
    dict set port_groups $name $patterns
  }
  if {[regexp {^set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)} $line -> side value]} {
    set uncertainty($side) $value
  }
  if {[regexp {^set_(input|output)_delay\s+\{\*\}\$clk_outside\s+-(max|min)\s+(-?[\d.]+)\s+(.+)$} $line -> direction side value target]} {
    set target [string trim $target]
    if {[regexp {^\$(\w+)$} $target -> name] && [dict exists $port_groups $name]} {
      set patterns [dict get $port_groups $name]
    } elseif {![regexp {^\[get_ports\s+\{?([^\]\}]*)\}?\]$} $target -> patterns]} {
      fail "$core_sdc: delay on '$target' not understood"
    }
    lappend delay_rules [list $direction $side $value $patterns]
  }
}
if {![info exists uncertainty(setup)] || ![info exists uncertainty(hold)]} {
  fail "$core_sdc: no setup and hold uncertainty"
}

proc budget_of {port direction} {
  foreach side {max min} {
    set found($side) ""
    foreach rule $::delay_rules {
      lassign $rule rule_direction rule_side value patterns
      if {$rule_direction ne $direction || $rule_side ne $side} continue
      foreach pattern $patterns {
        if {[string match $pattern $port]} { set found($side) $value }
      }
    }
    if {$found($side) eq ""} { fail "the core's SDC sets no $side $direction delay on $port" }
  }
  list $found(max) $found(min)
}

proc values {pins kind} {
  set found {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [arrival $pin ${kind}_$edge]
      if {$value ne ""} { lappend found $value }
    }
  }
  return $found
}

proc with_direction {pins direction} {
  lmap pin $pins { expr {[get_property $pin direction] eq $direction ? $pin : [continue]} }
}

set budgets [open $out/budgets.tsv w]
puts $budgets [join {pin direction outside_late_ps budget_late_ps outside_early_ps budget_early_ps
  outside_early_at_loads_ps wire_to_loads_ps setup_slack_ps hold_slack_ps verdict} \t]
set smallest_margin ""
set counts [dict create ok 0 over 0 negative 0 unused 0 untimed 0]
set untimed {}
set over_pins {}
foreach core $cores {
  set mean [dict get $mean_of $core]
  foreach pin [get_pins $core/*] {
    set port [get_property $pin lib_pin_name]
    if {$port in {clk scan_en}} continue
    set direction [get_property $pin direction]
    set name [get_full_name $pin]
    set inside {}
    set outside {}
    foreach leaf [leaf_pins $pin] {
      if {[string match $core/* [get_full_name $leaf]]} { lappend inside $leaf } else { lappend outside $leaf }
    }
    set top_ports [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]
    if {$direction eq "input"} {
      set drivers [with_direction $outside output]
      set loads [with_direction $inside input]
      set tied [expr {[llength $loads] && [sta::pin_sim_logic_value [lindex $loads 0]] in {0 1}}]
      set unused [expr {$tied || ![llength $loads] || (![llength $drivers] && ![llength $top_ports])}]
    } else {
      set drivers [with_direction $inside output]
      set loads [with_direction $outside input]
      set unused [expr {![llength $loads] && ![llength $top_ports]}]
    }
    # a signal that reaches no endpoint has no port path either
    if {!$unused && ![llength [values $loads required_max]] && ![llength [values $loads required_min]]} {
      set unused 1
    }
    if {$unused} {
      dict incr counts unused
      puts $budgets [join [list $name $direction - - - - - - - - unused] \t]
      continue
    }

    set setup_slack [values $loads slack_max]
    set hold_slack [values $loads slack_min]
    if {$direction eq "input"} {
      set late [lmap value [values $loads arrival_max] { expr {$value - $mean} }]
      set early [lmap value [values $drivers arrival_min] { expr {$value - $mean} }]
    } else {
      set late {}
      set early {}
      foreach edge {rise fall} {
        set required [arrival $pin required_max_$edge]
        if {$required ne ""} { lappend late [expr {$period + $mean - $uncertainty(setup) - $required}] }
        set required [arrival $pin required_min_$edge]
        if {$required ne ""} { lappend early [expr {$mean + $uncertainty(hold) - $required}] }
      }
      set at_loads {}
      set wire {}
      foreach load $loads {
        foreach edge {rise fall} {
          set required [arrival $load required_min_$edge]
          if {$required ne ""} { lappend at_loads [expr {$mean + $uncertainty(hold) - $required}] }
          set load_early [arrival $load arrival_min_$edge]
          set pin_early [arrival $pin arrival_min_$edge]
          if {$load_early ne "" && $pin_early ne ""} { lappend wire [expr {$load_early - $pin_early}] }
        }
      }
    }
    if {![llength $late] || ![llength $early] || ![llength $setup_slack] || ![llength $hold_slack]} {
      dict incr counts untimed
      lappend untimed $name
      puts $budgets [join [list $name $direction - - - - - - - - untimed] \t]
      continue
    }

    lassign [budget_of $port $direction] late_budget early_budget
    set late [tcl::mathfunc::max {*}$late]
    set early [tcl::mathfunc::min {*}$early]
    set setup_slack [tcl::mathfunc::min {*}$setup_slack]
    set hold_slack [tcl::mathfunc::min {*}$hold_slack]
    set at_loads_text -
    set wire_text -
    if {$direction eq "output"} {
      if {![llength $at_loads] || ![llength $wire]} {
        dict incr counts untimed
        lappend untimed $name
        puts $budgets [join [list $name $direction - - - - - - - - untimed] \t]
        continue
      }
      set at_loads_text [format %.1f [tcl::mathfunc::min {*}$at_loads]]
      set wire_text [format %.1f [tcl::mathfunc::min {*}$wire]]
    }
    set margin [expr {min($late_budget - $late, $early - $early_budget)}]
    if {$smallest_margin eq "" || $margin < [lindex $smallest_margin 0]} {
      set smallest_margin [list $margin $name]
    }
    set verdict ok
    if {$setup_slack < 0 || $hold_slack < 0} {
      set verdict negative
    } elseif {$late > $late_budget || $early < $early_budget} {
      set verdict over
      lappend over_pins $name
    }
    dict incr counts $verdict
    puts $budgets [join [list $name $direction [format %.1f $late] $late_budget [format %.1f $early] \
      $early_budget $at_loads_text $wire_text [format %.1f $setup_slack] [format %.1f $hold_slack] $verdict] \t]
  }
}
close $budgets
dict for {verdict count} $counts {
  figure port_pins_$verdict $count
}
if {$smallest_margin eq ""} { fail "no core port pin was timed" }
figure budget_margin_ps [format %.1f [lindex $smallest_margin 0]]
figure budget_margin_pin [lindex $smallest_margin 1]

# PATH CLASSES
# The worst path of each class of the design, setup at SS and hold at FF in
# the functional mode: every endpoint's worst path within 100 ps of its
# requirement, each put into the first class whose rule its start and end
# match. A class with no path that near reads "none". Slack is in the SDC's
# unit, ps.
proc path_class {start end} {
  # names inside a core lose the instance, spine names their u_spine.
  set in_core [regexp {^u_core\d/} $end]
  set from_core [regexp {^u_core\d/} $start]
  regsub {^u_core\d/} $start {} s
  regsub {^u_core\d/} $end {} e
  if {[string match {*u_apb*} $start] || [string match {*u_apb*} $end] || $end in {apb_rdata apb_ready apb_slverr}
      || [regexp {^(apb_|presetn)} $start]} { return apb }
  if {[regexp {^(fin|fout|rst_n|scan_|apb_)} $start] || [regexp {^(fin|fout|scan_|apb_)} $end]} { return cluster_ports }
  if {$from_core != $in_core} { return core_ports }
  if {$from_core && [regexp {^u_core(\d)/} $start -> a] && [regexp {^u_core(\d)/} $end -> b] && $a != $b} {
    return core_ports
  }
  if {$in_core} {
    if {[string match *u_icg* $e] && [string match *u_banks* $e]} { return sram_gate_enable }
    if {[string match *u_icg* $e]} { return clock_gate_enable }
    if {[regexp {u_banks\.g_bank\[\d\]\.u_sram} $s]} { return bank_read }
    if {[regexp {u_banks\.g_bank\[\d\]\.u_sram} $e]} { return bank_write }
    if {[string match *u_lane.p5_* $e]} { return lane_accumulate }
    if {[string match *u_lane* $e]} { return lane_other }
    if {[string match u_picker* $e] || [string match u_picker* $s]} { return picker }
    return core_other
  }
  if {[string match *u_merge* $e]} { return spine_merge }
  if {[string match *u_relay* $e] || [string match *g_pass* $e]} { return pass_through }
  if {[regexp {u_ingress|u_route_table|u_station|u_admit} $e]} { return spine_steering }
  return spine_other
}
set class_names {picker lane_accumulate lane_other bank_read bank_write sram_gate_enable clock_gate_enable
                 core_other core_ports spine_steering spine_merge pass_through spine_other cluster_ports apb}
if {$mode eq "func"} {
  set side [expr {$corner eq "SS" ? "max" : "min"}]
  set worst [dict create]
  set count [dict create]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 \
                      -slack_max 100 -sort_by_slack] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set class [path_class $start $end]
    if {$class ni $class_names} { fail "path class $class is not listed" }
    if {$slack < 0} { dict incr count $class }
    if {![dict exists $worst $class]} { dict set worst $class [list $slack $start $end] }
  }
  set stream [open $out/path_classes.tsv w]
  puts $stream [join {class check worst_slack_ps failing_endpoints startpoint endpoint} \t]
  foreach class $class_names {
    set failing [expr {[dict exists $count $class] ? [dict get $count $class] : 0}]
    if {[dict exists $worst $class]} {
      lassign [dict get $worst $class] slack start end
      puts $stream [join [list $class [expr {$side eq "max" ? "setup" : "hold"}] [format %.1f $slack] $failing $start $end] \t]
    } else {
      puts $stream [join [list $class [expr {$side eq "max" ? "setup" : "hold"}] none 0 - -] \t]
    }
  }
  close $stream
}

close $figures

set stream [open $out/untimed_ports.txt w]
puts $stream [join $untimed \n]
close $stream
puts "flat timing $mode $corner: setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps,\
  port pins [join [lmap {verdict count} $counts { list $verdict $count }] {, }]"
