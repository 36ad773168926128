# Worst setup and hold slack of the paths between core_clk and axil_clk
#
# Times the paths in both directions on the inputs of one timing run of the
# sign-off command (one mode and corner, TIMING_DIR): its libraries and
# partition views, routed database and extracted parasitics as its script
# names them, and the effective constraints that it wrote. Prints one line
# for each direction and check, and fails where a direction has no path or
# an input is missing.

set dir $::env(TIMING_DIR)
set channel [open $dir/sta.tcl]
set text [read $channel]
close $channel
foreach {name pattern} {
  libs {set ::so::libs \[list ([^\]]*)\]}
  odb {set ::so::odb "([^"]*)"}
  spef {set ::so::spef "([^"]*)"}
} {
  if {![regexp -line $pattern $text -> value]} {
    error "clock_pair_slack: $dir/sta.tcl names no $name"
  }
  set inputs($name) $value
}
if {$inputs(spef) eq "" || ![file exists $inputs(spef)] || ![file exists $dir/effective.sdc]} {
  error "clock_pair_slack: $dir lacks its parasitics or effective constraints"
}

suppress_message STA 1212
foreach lib $inputs(libs) {
  read_liberty $lib
}
read_db $inputs(odb)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $inputs(spef)] 1]
read_spef $inputs(spef)
sta::set_path_divider /
# The effective constraints are written in ns, fF and kohm
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $dir/effective.sdc

foreach {from to} {core_clk axil_clk axil_clk core_clk} {
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
      error "clock_pair_slack: no $check path from $from to $to in $dir"
    }
    set path [lindex $paths 0]
    puts [format "clock_pair_slack: %s %s to %s %.1f ps from %s to %s" $check $from $to \
      [expr {[$path slack] * 1e12}] [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
  }
}

# The worst slack of all paths must be the one that the sign-off run found,
# so that these figures come from the same timing
set facts [open $dir/sta.tsv]
set worst {}
foreach line [split [read $facts] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "worst"} {
    dict set worst [lindex $fields 1] [lindex $fields 2]
  }
}
close $facts
foreach side {max min} {
  if {![dict exists $worst $side]} {
    error "clock_pair_slack: $dir/sta.tsv gives no worst $side slack"
  }
  set own [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set theirs [dict get $worst $side]
  puts [format "clock_pair_slack: worst %s slack %.4f ns, the sign-off run's %.4f ns" $side $own $theirs]
  if {abs($own - $theirs) > 0.0001} {
    error "clock_pair_slack: the worst $side slack differs from the sign-off run's"
  }
}
