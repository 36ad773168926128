# aksu_luf bump feed points

# Feed each bump along the M9 strap under its pad
# A pad is taken as 16 um square, and the strap under it is fed every 4 um
# along its length, so the drop analysis sees the current enter over the
# whole pad and not at one point.
set pad_size 16.0
set feed_step 4.0

# List the M9 straps of a net as boxes in microns
proc m9_straps {net_name} {
  set boxes {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return $boxes
}

# Collect the feed points of one net's bumps
proc bump_feeds {net_name first_column first_row} {
  global die_width die_height bump_pitch pad_size feed_step
  set half [expr {$pad_size / 2}]
  set straps [m9_straps $net_name]
  set feeds {}
  set bumps 0
  for {set x $first_column} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
    if {$x - $half < 0} {
      continue
    }
    for {set y $first_row} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      if {$y - $half < 0} {
        continue
      }
      set fed 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        if {$centre < $x - $half || $centre > $x + $half} {
          continue
        }
        for {set along [expr {$y - $half}]} {$along <= $y + $half + 1e-6} {set along [expr {$along + $feed_step}]} {
          if {$along >= $y0 && $along <= $y1} {
            lappend feeds [format {["M9", %.3f, %.3f]} $centre $along]
            set fed 1
          }
        }
      }
      if {!$fed} {
        error "bumps: the $net_name bump at $x $y um has no $net_name strap under its pad"
      }
      incr bumps
    }
  }
  puts [format "bumps: %d %s bumps, %d feed points" $bumps $net_name [llength $feeds]]
  return $feeds
}

# Write the feed points as the power sources of the drop analysis
set vdd_feeds [bump_feeds VDD $vdd_column $vdd_row]
set vss_feeds [bump_feeds VSS [expr {$vdd_column + [lindex $vss_shift 0]}] [expr {fmod($vdd_row + [lindex $vss_shift 1], $bump_pitch)}]]
set feed_file $build_dir/power_sources.toml
set channel [open $feed_file w]
puts $channel "\[power\]"
puts $channel "sources.VDD = \[\n  [join $vdd_feeds ",\n  "],\n\]"
puts $channel "sources.VSS = \[\n  [join $vss_feeds ",\n  "],\n\]"
close $channel
puts "bumps: wrote $feed_file"
