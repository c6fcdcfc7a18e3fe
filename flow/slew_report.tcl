# Violations in a max-slew report
# Returns a dict of pin or port name to slack from the text of report_check_types -max_slew
# -violators. A pin may be listed more than once (worst first, then all). A line that names a
# violation but does not parse, or a count that differs from the timer's own, is an error.
proc parse_slew_report {path count} {
  set file [open $path]
  set text [read $file]
  close $file
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
      dict set pins $name $slack
    } elseif {[string match *VIOLATED* $line]} {
      error "unparsed slew line in $path: $line"
    }
  }
  if {[dict size $pins] != $count} { error "[dict size $pins] slew violations in $path, the timer counts $count" }
  return $pins
}
