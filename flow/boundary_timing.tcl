# Timing of a routed partition at its boundary
#
# The partition's abstract and the view check both time the extracted
# partition from its clock pin: every port from an edge at zero, the clock
# without uncertainty, and each output with no load but the one set for
# the figure. These procedures hold that way of timing in one place.

namespace eval ::boundary {}

# Find the clock whose source is the clock port
proc ::boundary::port_clock {clock_port} {
  foreach candidate [all_clocks] {
    if {[lsearch -exact [lmap source [get_property $candidate sources] {get_name $source}] $clock_port] >= 0} {
      return $candidate
    }
  }
  error "boundary: no clock on $clock_port"
}

# Clear the port budgets and margins, and give back the data inputs
proc ::boundary::clear {clock clock_port} {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
  set_clock_uncertainty 0 $clock
  set_load 0 [all_outputs]
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ne $clock_port} {
      lappend data_inputs $port
    }
  }
  return $data_inputs
}

# Read the early and late arrival of each edge at a pin, or dashes where
# the clock does not reach it
proc ::boundary::edge_arrivals {pin clock_name} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock_name \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    return {- - - -}
  }
  list $rise_early $rise_late $fall_early $fall_late
}

# Find the worst slack from one edge of an input, or nothing without a path
proc ::boundary::input_slack {port edge side} {
  set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  get_property [lindex $ends 0] slack
}

# Find the worst slack from one edge of an input at the registers of one
# clock, or nothing where no path reaches them
proc ::boundary::capture_slack {port edge side clock_name} {
  set worst ""
  foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[catch {get_name [get_property $end endpoint_clock]} end_clock] || $end_clock ne $clock_name} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Read the parasitics again and time the whole partition. The layout
# session keeps the crosstalk of a net from the timing windows of its
# neighbours as they stood when it was last timed, and a change of clock
# slew, load or input delay does not renew all of them, so a figure read
# after a change depends on what was timed before it: a late
# clock-to-output read 4.9 ps apart on two orders of the same points, and
# a setup up to 10 ps. Reading the parasitics again renews them, so every
# figure is read after it, as in a session that starts at that point.
# ::boundary::spef names the file.
set ::boundary::spef ""
proc ::boundary::settle {} {
  if {$::boundary::spef eq ""} {
    error "boundary: no parasitics named to time on"
  }
  read_spef $::boundary::spef
  report_checks -path_delay min_max -format end -group_path_count 1 > /dev/null
}

# Set the slew at the clock port and settle the timing
proc ::boundary::clock_slew {clock_port slew} {
  set_input_transition $slew [get_ports $clock_port]
  settle
}

# Time the inputs together, each from an edge at zero, and read the worst
# slack from each edge of each input: a dict of port, side (max or min) and
# edge. The layout session keeps the timing windows of a net from the last
# time that it was timed, and a gate's delay follows the windows of its
# other inputs, so an input timed alone reads up to 10 ps of setup more or
# less after other inputs were timed before it. With every input timed
# the windows are those of the present state. Each side is read in a pass
# of its own, setup first, so that the hold queries come after every setup
# figure. Hold is read at the registers of the timed clock alone, as the
# view check reads it, because in the tile an input timed from one clock
# also reaches the registers of the other.
proc ::boundary::input_slacks {clock inputs sides} {
  set_input_delay 0 -clock $clock $inputs
  settle
  set clock_name [get_name $clock]
  set slacks [dict create]
  foreach side $sides {
    foreach port $inputs {
      foreach edge {rise fall} {
        if {$side eq "min"} {
          set slack [capture_slack $port $edge min $clock_name]
        } else {
          set slack [input_slack $port $edge $side]
        }
        dict set slacks [get_name $port] $side $edge $slack
      }
    }
  }
  unset_input_delay -clock $clock $inputs
  return $slacks
}

# Time every input from an edge at zero with a sharp edge, or take the
# delays off again, around the reading of the outputs. With the inputs
# timed, the windows of their nets, which cross the outputs' paths, are
# those of this state and not those of earlier figures.
proc ::boundary::inputs_at_edge {clock inputs on} {
  if {$on} {
    set_input_transition 0 $inputs
    set_input_delay 0 -clock $clock $inputs
  } else {
    unset_input_delay -clock $clock $inputs
  }
}
