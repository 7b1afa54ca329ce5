# PORT REFERENCES BY CORNER
# The constraints count the port budgets from the register whose clock
# arrives nearest the mean (the constraint helper's at_mean_arrival). Sign-off
# times each corner in a session of its own, so each corner counts from its
# own register. In a session that loads several corners in one mode the
# helper takes one register for all of them together, and a port's paths then
# start at another arrival than in sign-off: at the cluster's scan inputs
# 2.61 ps later at FF in run 54, where the hold margin is 1 ps.
#
# A session that times both corners on the routed layout therefore gives each
# corner a scene in a mode of its own, and reads the SDC into each mode in
# turn. While one mode's SDC is read, the clocks of the modes read before it
# are ideal, so that their scenes give every register the same arrival and
# the helper counts that mode's corner alone, as sign-off does.
#
# The last hold repair and the hold comparison, both on sign-off's extraction
# of the routed layout, and the probe of the repair's session read the SDC so.
# The tree stages and the stock stages after them up to routing keep one mode
# for both corners: they time on placement and global-route estimates, which
# at the cluster's ports differ from the extraction by up to tens of ps, and
# the written SDC that passes from one stock stage to the next holds one
# register an input.

# corner_modes {slow FILES fast FILES}: reads each Liberty file once and
# makes a mode and a scene of each corner's name, in that order. The first
# mode is then the mode of commands.
proc corner_modes {libraries} {
  set read {}
  dict for {corner files} $libraries {
    foreach file $files {
      if {$file ni $read} {
        read_liberty $file
        lappend read $file
      }
    }
  }
  dict for {corner files} $libraries {
    set_mode $corner
    define_scene $corner -mode $corner -liberty $files
  }
  set_mode [lindex [dict keys $libraries] 0]
}

proc corner_mode_names {} {
  lmap mode [get_modes] { get_name $mode }
}

# in_every_mode SCRIPT: runs constraint commands in every mode.
proc in_every_mode {script} {
  set modes [corner_mode_names]
  foreach mode $modes {
    set_mode $mode
    uplevel 1 $script
  }
  set_mode [lindex $modes 0]
}

# read_sdc_by_corner FILE: reads the SDC into every mode, as described above,
# and leaves every clock propagated.
proc read_sdc_by_corner {file} {
  set modes [corner_mode_names]
  foreach mode $modes {
    set_mode $mode
    uplevel #0 [list read_sdc $file]
    unset_propagated_clock [all_clocks]
  }
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $modes 0]
}

# corner_reference CLOCK: {mode register} of the register that the helper
# picks for each mode with the other modes' clocks ideal, as the SDC was read.
proc corner_reference {clock} {
  set modes [corner_mode_names]
  set picked {}
  foreach mode $modes {
    foreach other $modes {
      set_mode $other
      if {$other ne $mode} { unset_propagated_clock [all_clocks] }
    }
    set_mode $mode
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    dict set picked $mode [expr {$at < 0 ? "" : [get_full_name [lindex $words $at+1]]}]
  }
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $modes 0]
  return $picked
}
