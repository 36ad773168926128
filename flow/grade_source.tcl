# Run a stage script of the 900 MHz grade with some of its lines replaced
#
# The 1,000 MHz grade reuses the released stage scripts, which stay
# unchanged. Where a script fixes a figure that the grade sets otherwise,
# the grade's own script names the line and its replacement here. Each line
# must occur exactly once, so that a changed released script stops the
# grade's stage instead of running it unaltered.

proc source_replacing {script replacements} {
  set channel [open $script]
  set text [read $channel]
  close $channel
  foreach {line replacement} $replacements {
    set lines [split $text "\n"]
    set found [lsearch -all -exact $lines $line]
    if {[llength $found] != 1} {
      error "grade: $script has [llength $found] lines '$line', where the grade replaces exactly one"
    }
    set index [lindex $found 0]
    set text [join [lreplace $lines $index $index $replacement] "\n"]
    puts "grade: $script line [expr {$index + 1}] replaced by '$replacement'"
  }
  info script $script
  uplevel #0 $text
}
