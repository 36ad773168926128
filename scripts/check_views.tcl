# Level timing at the view's boundary

source flow/common_setup.tcl
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "views: time one corner a session, not $corners"
}
set check_dir $::env(BUILD_DIR)
set figures_file $::env(VIEW_FIGURES)
set clock_ports $::env(VIEW_CLOCKS)
set clock_slews $::env(VIEW_CLOCK_SLEWS)
set data_slews $::env(VIEW_DATA_SLEWS)
set loads $::env(VIEW_LOADS)
puts "views: $level at $corner, clocks $clock_ports"

# Refuse an input that is missing, since a check that cannot run fails
foreach name {VIEW_DB VIEW_SPEF SDC_FILE} {
  if {![file readable $::env($name)]} {
    error "views: $name ($::env($name)) cannot be read"
  }
}

# Refuse a view of another corner, which the timing would take silently
foreach lib $::env(MACRO_LIBS) {
  if {[regexp {_(SS|TT|FF)\.lib$} $lib -> lib_corner] && $lib_corner ne $corner} {
    error "views: $lib is not a view of $corner"
  }
}

# Copy the constraints without the port drivers, as the views are written,
# and without the bounds on ports
# A setup arc counts from the clock edge at the pin, so an input that the
# constraints bound by set_max_delay (the tile's resets and scan data) is
# timed here as an ordinary path of its clock, as the timing model writes
# it. The hold exceptions stay.
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
foreach line $lines {
  if {[string match "set_driving_cell *" $line]} {
    continue
  }
  if {[string match "set_max_delay *get_ports*" $line]} {
    puts "views: leaving out '$line'"
    continue
  }
  lappend kept $line
}
set sdc_file $check_dir/${level}_$corner.sdc
set channel [open $sdc_file w]
puts $channel [join $kept "\n"]
close $channel
set ::env(SDC_FILE) $sdc_file

# Time the routed level on its extracted wires
set ::clock_tree_built 1
puts "views: reading $::env(VIEW_DB) and $::env(VIEW_SPEF)"
read_db $::env(VIEW_DB)
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Clear the port budgets and margins of every clock
# The views hold the level's own timing from the pin, so every port is
# timed from an edge at zero, the clocks without uncertainty, and each
# output with no load but the one set for the figure.
source flow/boundary_timing.tcl
set ::boundary::spef $::env(VIEW_SPEF)
set clocks [dict create]
foreach clock_port $clock_ports {
  set clock [::boundary::port_clock $clock_port]
  dict set clocks $clock_port $clock
  ::boundary::clear $clock $clock_port
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]
set first_clock [dict get $clocks [lindex $clock_ports 0]]

# Find the worst slack of each edge of each input at the registers of one
# clock, with every input timed from that clock's edge at zero: a dict of
# port, side (max or min) and edge, empty where no path reaches that clock.
# Each side is read in a pass of its own, setup first, as in the abstract.
proc capture_slacks {clock inputs} {
  set clock_name [get_name $clock]
  set_input_delay 0 -clock $clock $inputs
  ::boundary::settle
  set slacks [dict create]
  foreach side {max min} {
    foreach port $inputs {
      foreach edge {rise fall} {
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
        dict set slacks [get_name $port] $side $edge $worst
      }
    }
  }
  unset_input_delay -clock $clock $inputs
  return $slacks
}

# Write the figures of each clock slew
# Every clock port takes the same slew at once.
set channel [open $figures_file w]
puts $channel "# $level $corner $::env(VIEW_DB) $::env(VIEW_SPEF)"
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew [get_ports $clock_ports]
  ::boundary::settle

  # Read the register clock latencies, midway between early and late, as
  # the abstract's latency report reads them
  dict for {clock_port clock} $clocks {
    set latencies [lindex [::clock_arrival::sinks [get_name $clock]] 1]
    if {![dict size $latencies]} {
      error "views: no register latencies of [get_name $clock] at $corner"
    }
    set sorted [lsort -real [dict values $latencies]]
    puts $channel [format "clock\t%s\t%s\t-\t%.3f\t%.3f\t%.3f\t%d" $clock_port $clock_slew \
      [lindex $sorted 0] [::clock_arrival::mean $latencies] [lindex $sorted end] [dict size $latencies]]
    puts [format "views: %s %s clock slew %s ps, %d registers, latency min %.1f mean %.1f max %.1f ps" $corner $clock_port \
      $clock_slew [dict size $latencies] [lindex $sorted 0] [::clock_arrival::mean $latencies] [lindex $sorted end]]
  }

  # Read the clock-to-output of every output from each clock at each load,
  # with every input timed from an edge at zero
  ::boundary::inputs_at_edge $first_clock $data_inputs 1
  foreach load $loads {
    set_load $load $outputs
    ::boundary::settle
    foreach port $outputs {
      dict for {clock_port clock} $clocks {
        set arrivals [::boundary::edge_arrivals $port [get_name $clock]]
        puts $channel [join [concat output [get_name $port] $clock_port $clock_slew $load $arrivals] "\t"]
      }
    }
  }
  set_load 0 $outputs
  ::boundary::inputs_at_edge $first_clock $data_inputs 0
  puts "views: $corner clock slew $clock_slew ps, [llength $outputs] outputs at loads $loads fF"

  # Time setup and hold of every input at each slew against each clock,
  # all inputs from that clock's edge at zero
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_inputs
    dict for {clock_port clock} $clocks {
      set period [get_property $clock period]
      set slacks [capture_slacks $clock $data_inputs]
      set timed 0
      foreach port $data_inputs {
        set figures {}
        foreach edge {rise fall} {
          set setup [dict get $slacks [get_name $port] max $edge]
          lappend figures [expr {$setup eq "" ? "-" : [format %.3f [expr {$period - $setup}]]}]
        }
        foreach edge {rise fall} {
          set hold [dict get $slacks [get_name $port] min $edge]
          lappend figures [expr {$hold eq "" ? "-" : [format %.3f [expr {-$hold}]]}]
        }
        if {[lsearch -not -exact $figures -] >= 0} {
          incr timed
        }
        puts $channel [join [concat input [get_name $port] $clock_port $clock_slew $data_slew $figures] "\t"]
      }
      puts "views: $corner clock slew $clock_slew ps, $timed of [llength $data_inputs] inputs reach $clock_port at slew $data_slew ps"
    }
  }
}
close $channel
puts "views: wrote $figures_file"
