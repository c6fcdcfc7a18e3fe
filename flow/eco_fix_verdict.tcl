# Figures and verdict of the routed fix stage (flow/eco_fix.tcl), plain Tcl

# A figure file holds one "name value" pair a line. Every name in required must be there, and a
# line of any other form is an error.
proc read_fix_figures {path required} {
  if {![file exists $path]} { error "no figure file $path" }
  set file [open $path]
  set text [read $file]
  close $file
  set figures {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\w+)\s+(-?[0-9]+(?:\.[0-9]+)?)$} [string trim $line] -> name value]} {
      error "unparsed line in $path: $line"
    }
    dict set figures $name $value
  }
  foreach name $required {
    if {![dict exists $figures $name]} { error "$path has no $name" }
  }
  return $figures
}

# The stage is meant for the last few endpoints and pins. More than the limit means that an earlier
# stage has failed, and a patch of that size would need a full repair and route instead.
proc check_fix_count {count limit} {
  if {$count > $limit} { error "$count cells to add or change, over the limit of $limit" }
  return $count
}

# Returns the list of failures, empty when the stage passes.
proc fix_verdict {before after setup_loss} {
  set failures {}
  if {[dict get $after markers] != 0} {
    lappend failures "[dict get $after markers] router markers left"
  }
  if {[dict get $after hold_wns_ps] < 0} {
    lappend failures "hold at FF [dict get $after hold_wns_ps] ps on [dict get $after hold_endpoints] endpoints"
  }
  if {[dict get $after slew_pins] > 0} {
    lappend failures "[dict get $after slew_pins] pins over the slew limit at SS, worst [dict get $after slew_worst_ps] ps"
  }
  set loss [expr {[dict get $before setup_wns_ps] - [dict get $after setup_wns_ps]}]
  if {$loss > $setup_loss} {
    lappend failures [format "setup at SS from %.1f to %.1f ps, %.1f ps worse (limit %.1f)" \
      [dict get $before setup_wns_ps] [dict get $after setup_wns_ps] $loss $setup_loss]
  }
  return $failures
}
