# Tables of a timing view, taken from the timed layout
#
# The timing model writes each arc from the cells' tables alone. The layout
# session times late data as sign-off reads it, on top of the derates, and
# with the extra delay of gates whose inputs switch together. The late
# clock-to-output and the setup of the model therefore came out short, by
# up to 14 ps and 10 ps at SS. This file times the partition at every index point of those
# tables and writes the figures into them:
#
# - late clock-to-output (the rising_edge groups without an sdf_cond): the
#   late arrival at the port with the clock pin's slew and the load of the
#   index, the port's own capacitance taken off, with every input timed
#   from an edge at zero, divided by the late derate that the top applies
#   to the view's arcs;
# - setup (setup_rising): the period less the slack of the input, with
#   every input timed from an edge at zero, at the clock slew and data slew
#   of the index. The top applies no derate to a constraint.
# - hold (hold_rising): the hold slack of the input with its sign turned,
#   at the registers of the clock, in the same state as the setup.
#
# The hold is written too because the model takes the two edges of an
# input that reaches one gate by two routes as switching together, and
# hastens the gate's early edge. The layout's timing did not do so where
# the edges came 18 ps apart, and the tile's rising hold of three
# AXI4-Lite address bits came out 8 ps high at SS.
#
# The early clock-to-output and the transitions stay as written. The clock
# tree path tables are moved onto the registers' latency at each slew, as
# the last procedure of this file describes.

source [file join [file dirname [info script]] boundary_timing.tcl]

namespace eval ::view_tables {}

# Read the templates of a Liberty text: name -> variable_1, variable_2,
# index_1, index_2
proc ::view_tables::templates {lines} {
  set templates [dict create]
  set name ""
  foreach line $lines {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> name]} {
      dict set templates $name {}
    } elseif {$name ne "" && [regexp {^\s*(variable_[12])\s*:\s*(\w+)\s*;} $line -> key value]} {
      dict set templates $name $key $value
    } elseif {$name ne "" && [regexp {^\s*(index_[12])\("([^"]*)"\)} $line -> key value]} {
      dict set templates $name $key [split $value ,]
    } elseif {[regexp {^\s*\}\s*$} $line]} {
      set name ""
    }
  }
  return $templates
}

# Find the tables to time: a list of {kind pin table template first last},
# where kind is late_output, setup or hold, table is cell_rise, cell_fall,
# rise_constraint or fall_constraint, and first and last are the line
# numbers of its values; and the capacitance of each pin
proc ::view_tables::find {lines clock_port} {
  set tables {}
  set capacitances [dict create]
  set pin ""
  set related ""
  set type ""
  set conditioned 0
  set open ""
  set number 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> value] && $pin ne ""
              && ![dict exists $capacitances $pin]} {
      dict set capacitances $pin $value
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set conditioned 0
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
      set conditioned 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)\s*\{} $line -> table template]} {
      set kind ""
      if {$related eq $clock_port && $type eq "rising_edge" && !$conditioned && $table in {cell_rise cell_fall}} {
        set kind late_output
      } elseif {$related eq $clock_port && $type eq "setup_rising" && $table in {rise_constraint fall_constraint}} {
        set kind setup
      } elseif {$related eq $clock_port && $type eq "hold_rising" && $table in {rise_constraint fall_constraint}} {
        set kind hold
      }
      if {$kind ne ""} {
        set open [list $kind $pin $table $template]
        set first [expr {$number + 1}]
      }
    } elseif {$open ne "" && [string first "\");" $line] >= 0} {
      lappend tables [concat $open $first $number]
      set open ""
    }
    incr number
  }
  return [list $tables $capacitances]
}

# Add values to a sorted list of numbers, each once
proc ::view_tables::merge {list values} {
  lsort -real -unique [concat $list $values]
}

# Give the length of the longest list among the values of a dict
proc ::view_tables::longest {lists} {
  set length 0
  dict for {key list} $lists {
    set length [expr {max($length, [llength $list])}]
  }
  return $length
}

# Time the partition at every index point of the tables, and give back the
# text with the figures written in
proc ::view_tables::characterize {lines clock_port late_derate spef} {
  set ::boundary::spef $spef
  set templates [templates $lines]
  lassign [find $lines $clock_port] tables capacitances
  set clock [::boundary::port_clock $clock_port]
  set clock_name [get_name $clock]
  set period [get_property $clock period]
  set data_inputs [::boundary::clear $clock $clock_port]

  # Collect the points that each pin needs
  set output_clock_slews {}
  set output_loads [dict create]
  set input_clock_slews {}
  set input_points [dict create]
  set input_kinds [dict create]
  foreach entry $tables {
    lassign $entry kind pin table template
    if {![dict exists $templates $template]} {
      error "view tables: $pin $table names an unknown template $template"
    }
    set variables [list [dict get $templates $template variable_1] [dict get $templates $template variable_2]]
    set index_1 [dict get $templates $template index_1]
    set index_2 [dict get $templates $template index_2]
    if {$kind eq "late_output"} {
      if {$variables ne {input_net_transition total_output_net_capacitance}} {
        error "view tables: $pin $table is indexed by $variables"
      }
      set output_clock_slews [merge $output_clock_slews $index_1]
      dict set output_loads $pin [merge [expr {[dict exists $output_loads $pin] ? [dict get $output_loads $pin] : {}}] $index_2]
    } else {
      if {$variables ne {related_pin_transition constrained_pin_transition}} {
        error "view tables: $pin $table is indexed by $variables"
      }
      set input_clock_slews [merge $input_clock_slews $index_1]
      dict set input_points $pin [merge [expr {[dict exists $input_points $pin] ? [dict get $input_points $pin] : {}}] $index_2]
      dict set input_kinds $pin $kind 1
    }
  }
  puts [format "view tables: %d tables, %d outputs at %d clock slews, %d inputs at %d clock slews" \
    [llength $tables] [dict size $output_loads] [llength $output_clock_slews] [dict size $input_points] \
    [llength $input_clock_slews]]

  # Time the late arrival at each output. Every output takes the load of
  # the same place in its own list at once, as outputs that share a driver
  # load it together.
  set figures [dict create]
  ::boundary::inputs_at_edge $clock $data_inputs 1
  # The timing is settled after the loads are set, before any figure
  set steps [longest $output_loads]
  foreach clock_slew $output_clock_slews {
    set_input_transition $clock_slew [get_ports $clock_port]
    for {set step 0} {$step < $steps} {incr step} {
      dict for {pin loads} $output_loads {
        set load [lindex $loads [expr {min($step, [llength $loads] - 1)}]]
        set_load [expr {max(0.0, $load - [dict get $capacitances $pin])}] [get_ports $pin]
      }
      ::boundary::settle
      dict for {pin loads} $output_loads {
        if {$step >= [llength $loads]} {
          continue
        }
        set load [lindex $loads $step]
        lassign [::boundary::edge_arrivals [get_ports $pin] $clock_name] rise_early rise_late fall_early fall_late
        if {$rise_late eq "-" || $fall_late eq "-"} {
          error "view tables: no arrival at $pin from $clock_name"
        }
        dict set figures late_output $pin cell_rise $clock_slew $load [expr {$rise_late / $late_derate}]
        dict set figures late_output $pin cell_fall $clock_slew $load [expr {$fall_late / $late_derate}]
      }
    }
  }
  set_load 0 [all_outputs]
  ::boundary::inputs_at_edge $clock $data_inputs 0
  puts "view tables: timed the outputs"

  # Time the setup and hold of the inputs, all from an edge at zero. The
  # slews that every input's list holds are timed first, every input at the
  # same slew, as the view check times them. A tile input whose list had an
  # extra point was timed with its neighbours one point further on, and its
  # setup came out 3.7 ps above the check's. The points that some lists
  # lack follow, each input taking the next of its own.
  # The timing is settled once the input delays are set, before any figure
  set common [lindex [dict values $input_points] 0]
  dict for {pin data_slews} $input_points {
    set common [lmap slew $common {expr {[lsearch -exact -real $data_slews $slew] >= 0 ? $slew : [continue]}}]
  }
  set steps {}
  foreach slew $common {
    lappend steps [dict map {pin data_slews} $input_points {set slew}]
  }
  set leftovers [dict map {pin data_slews} $input_points {
    lmap slew $data_slews {expr {[lsearch -exact -real $common $slew] < 0 ? $slew : [continue]}}
  }]
  for {set index 0} {$index < [longest $leftovers]} {incr index} {
    lappend steps [dict map {pin data_slews} $leftovers {
      expr {[llength $data_slews] ? [lindex $data_slews [expr {min($index, [llength $data_slews] - 1)}]] : [lindex $common end]}
    }]
  }
  foreach clock_slew $input_clock_slews {
    set_input_transition $clock_slew [get_ports $clock_port]
    set timed [dict create]
    foreach step $steps {
      dict for {pin data_slew} $step {
        set_input_transition $data_slew [get_ports $pin]
      }
      set slacks [::boundary::input_slacks $clock $data_inputs {max min}]
      dict for {pin data_slews} $input_points {
        set data_slew [dict get $step $pin]
        if {[lsearch -exact -real $data_slews $data_slew] < 0 || [dict exists $timed $pin $data_slew]} {
          continue
        }
        dict set timed $pin $data_slew 1
        foreach edge {rise fall} table {rise_constraint fall_constraint} {
          if {[dict exists $input_kinds $pin setup]} {
            set slack [dict get $slacks $pin max $edge]
            if {$slack eq ""} {
              error "view tables: no setup path from $pin ($edge)"
            }
            dict set figures setup $pin $table $clock_slew $data_slew [expr {$period - $slack}]
          }
          if {[dict exists $input_kinds $pin hold]} {
            set slack [dict get $slacks $pin min $edge]
            if {$slack eq ""} {
              error "view tables: no hold path from $pin ($edge) to the registers of $clock_name"
            }
            dict set figures hold $pin $table $clock_slew $data_slew [expr {-$slack}]
          }
        }
      }
    }
    puts "view tables: timed the inputs at clock slew $clock_slew ps"
  }

  # Write the figures into the tables, in the model's layout of rows
  set replaced [dict create]
  foreach entry $tables {
    lassign $entry kind pin table template first last
    set rows {}
    foreach value_1 [dict get $templates $template index_1] {
      set row {}
      foreach value_2 [dict get $templates $template index_2] {
        lappend row [format %.2f [dict get $figures $kind $pin $table $value_1 $value_2]]
      }
      lappend rows [join $row ,]
    }
    set text " values(\"[join $rows "\",\\\n \""]\");"
    dict set replaced $first [list $last $text]
  }
  set written {}
  set number 0
  set skip -1
  foreach line $lines {
    if {[dict exists $replaced $number]} {
      lassign [dict get $replaced $number] skip text
      lappend written {*}[split $text "\n"]
    }
    if {$number > $skip} {
      lappend written $line
    }
    incr number
  }
  return $written
}

# Find the clock tree path tables of the clock pins: a dict of pin, side
# (min or max) and table (cell_rise or cell_fall) to {template first last}
proc ::view_tables::find_tree_paths {lines clock_ports} {
  set tables [dict create]
  set pin ""
  set side ""
  set open ""
  set number 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set side ""
    } elseif {[regexp {^\s*bus\(} $line]} {
      set pin ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set side ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> side]} {
    } elseif {$side ne "" && $pin in $clock_ports && [regexp {^\s*(cell_rise|cell_fall)\((\w+)\)\s*\{} $line -> table template]} {
      set open [list $pin $side $table $template]
      set first [expr {$number + 1}]
    } elseif {$open ne "" && [string first "\");" $line] >= 0} {
      dict set tables {*}[lrange $open 0 2] [list [lindex $open 3] $first $number]
      set open ""
    }
    incr number
  }
  return $tables
}

# Read the numbers of a table's values lines
proc ::view_tables::table_values {lines} {
  set values {}
  foreach {- row} [regexp -all -inline {"([^"]*)"} [join $lines]] {
    lappend values {*}[split $row ,]
  }
  return $values
}

# Move the clock tree path tables of each clock pin onto the registers'
# latency at every index point, and give back the text and a report
# The model writes each edge's earliest early or latest late arrival with
# the derate divided out, and the top's tree script and the view check read
# the mean of the rise and fall tables as the latency of the registers'
# rising edge, midway between early and late. A move at zero slew alone
# leaves the mean to climb with the pin's slew as the two edges do, and the
# falling edge climbs faster: 20 ps against 15 ps from 0 to 80 ps at TT in
# the partition. Both tables of a pair are therefore moved by the same
# amount at each slew of the index, so that their mean gives the earliest
# register (min) or the mean of the registers (max) there, and their
# difference stays as written.
proc ::view_tables::clock_tree_paths {lines clock_ports spef} {
  set ::boundary::spef $spef
  set templates [templates $lines]
  set tables [find_tree_paths $lines $clock_ports]
  set slews {}
  dict for {pin sides} $tables {
    dict for {side pair} $sides {
      if {[lsort [dict keys $pair]] ne {cell_fall cell_rise}} {
        error "view tables: $pin $side clock tree path lacks a rise or a fall table"
      }
      set indexes {}
      dict for {table entry} $pair {
        set template [lindex $entry 0]
        if {![dict exists $templates $template variable_1] || [dict get $templates $template variable_1] ne "input_net_transition"
            || [dict exists $templates $template variable_2]} {
          error "view tables: $pin $side clock tree path is not indexed by the input slew alone"
        }
        lappend indexes [dict get $templates $template index_1]
      }
      if {[lindex $indexes 0] ne [lindex $indexes 1]} {
        error "view tables: $pin $side clock tree path has rise and fall tables on different slews"
      }
      set slews [merge $slews [lindex $indexes 0]]
    }
  }
  foreach clock_port $clock_ports {
    if {![dict exists $tables $clock_port min] || ![dict exists $tables $clock_port max]} {
      error "view tables: $clock_port has no min and max clock tree path tables"
    }
  }

  # Read the register latencies at each slew, every clock pin at once
  # A stage without extracted wires has no parasitics to read again, and is
  # only timed anew.
  set figures [dict create]
  foreach slew $slews {
    set_input_transition $slew [get_ports $clock_ports]
    if {$spef eq ""} {
      report_checks -path_delay min_max -format end -group_path_count 1 > /dev/null
    } else {
      ::boundary::settle
    }
    foreach clock_port $clock_ports {
      set latencies [lindex [::clock_arrival::sinks [get_name [::boundary::port_clock $clock_port]]] 1]
      if {![dict size $latencies]} {
        error "view tables: no register latencies behind $clock_port"
      }
      dict set figures $clock_port min $slew [tcl::mathfunc::min {*}[dict values $latencies]]
      dict set figures $clock_port max $slew [::clock_arrival::mean $latencies]
    }
  }
  set_input_transition 0 [get_ports $clock_ports]
  puts "view tables: timed the clock tree paths of $clock_ports at [llength $slews] clock slews"

  # Move each pair and write it in
  set replaced [dict create]
  set report {}
  dict for {pin sides} $tables {
    dict for {side pair} $sides {
      lassign [dict get $pair cell_rise] template rise_first rise_last
      lassign [dict get $pair cell_fall] - fall_first fall_last
      set rise [table_values [lrange $lines $rise_first $rise_last]]
      set fall [table_values [lrange $lines $fall_first $fall_last]]
      set index [dict get $templates $template index_1]
      if {[llength $rise] != [llength $index] || [llength $fall] != [llength $index]} {
        error "view tables: $pin $side clock tree path has [llength $rise] and [llength $fall] values on [llength $index] slews"
      }
      set moved_rise {}
      set moved_fall {}
      set moves {}
      foreach slew $index rise_value $rise fall_value $fall {
        set move [expr {[dict get $figures $pin $side $slew] - ($rise_value + $fall_value) / 2.0}]
        lappend moved_rise [format %.2f [expr {$rise_value + $move}]]
        lappend moved_fall [format %.2f [expr {$fall_value + $move}]]
        lappend moves [format %+.1f $move]
      }
      dict set replaced $rise_first [list $rise_last " values(\"[join $moved_rise ,]\");"]
      dict set replaced $fall_first [list $fall_last " values(\"[join $moved_fall ,]\");"]
      lappend report [format "%s %s clock tree path at slews %s ps: registers %s ps, moved by %s ps" $pin $side \
        [join $index /] [join [lmap slew $index {format %.1f [dict get $figures $pin $side $slew]}] /] [join $moves /]]
    }
  }
  set written {}
  set number 0
  set skip -1
  foreach line $lines {
    if {[dict exists $replaced $number]} {
      lassign [dict get $replaced $number] skip text
      lappend written $text
    }
    if {$number > $skip} {
      lappend written $line
    }
    incr number
  }
  foreach line $report {
    puts "view tables: $line"
  }
  return [list $written $report]
}
