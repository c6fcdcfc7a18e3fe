# One session of a threshold-voltage round (flow/eco_vt_rounds.tcl), with one corner loaded
# The find step lists the cells of failing paths, or the drivers of pins over the slew target, that
# have a flavour of the same footprint in the round's direction. The guard step keeps those that
# leave the other check at VT_GUARD ps or more. Times are in the constraints' unit, ps.
source flow/kit.tcl
source flow/backend_report.tcl
source flow/slew_report.tcl
set input $::env(ECO_INPUT)
set direction $::env(VT_DIRECTION)
set step $::env(VT_STEP)
set out $::env(VT_OUT)
set corner $stage_corners
set find_corners [dict get {hold {fast slow} setup slow slew slow} $direction]
set guard_corners [dict get {hold slow setup fast slew fast} $direction]
if {$step ni {find guard} || [llength $corner] != 1 || $corner ni [set ${step}_corners]} {
  error "a $direction round runs $step at one of [set ${step}_corners] alone, not at '$stage_corners'"
}

load_stage $input
set block [ord::get_db_block]
set db [ord::get_db]

proc read_swaps {path} {
  set swaps {}
  if {$path eq ""} { return $swaps }
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] < 2} { error "unparsed line in $path: $line" }
    lappend swaps [lrange $line 0 1]
  }
  close $file
  return $swaps
}

proc apply_swaps {swaps} {
  global block db
  foreach swap $swaps {
    lassign $swap name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "no instance $name or master $master_name" }
    $inst swapMaster $master
  }
}

apply_swaps [read_swaps [expr {[info exists ::env(VT_APPLY)] ? $::env(VT_APPLY) : ""}]]
set candidates {}
if {$step eq "guard"} {
  set candidates [read_swaps $::env(VT_CANDIDATES)]
  apply_swaps $candidates
}

source flow/routed_constraints.tcl
source $platform/setRC.tcl
set spef $::env(VT_SPEF)
read_routed_constraints [expr {[info exists ::env(VT_SDC)] ? $::env(VT_SDC) : "constraints/baliem_l1d_flow.sdc"}] \
  [list $corner $spef]

# The next flavour in the round's direction with the same function and size, or ""
proc next_master {master_name} {
  global db direction
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master_name -> base vt]} { return "" }
  set next [dict get [dict get {hold {SL L L R R ""} setup {R L L SL SL ""} slew {R L L SL SL ""}} $direction] $vt]
  if {$next eq ""} { return "" }
  set master [$db findMaster ${base}_ASAP7_75t_$next]
  if {$master eq "NULL"} { return "" }
  return [$master getName]
}

proc escape {name} { string map {[ \\[ ] \\]} $name }

# Pins over the slew target and the cells that drive them
# The target is set as the design's limit, so that the report lists every pin above it.
proc slew_candidates {target} {
  global block found stuck worst rejected
  set_max_transition $target [current_design]
  set report $::env(VT_OUT).slews
  report_check_types -max_slew -violators > $report
  set pins [parse_slew_report $report [sta::max_slew_violation_count]]

  # Ports (names without a hierarchy separator) are left out, because sign-off times them against
  # the external load and slew of its own constraints.
  set worst 0
  set cell_pins 0
  dict for {name slack} $pins {
    if {[string first / $name] < 0} continue
    set pin [get_pins -quiet [escape $name]]
    if {[llength $pin] != 1} { error "no pin $name" }
    incr cell_pins
    if {$slack < $worst} { set worst $slack }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    if {[llength $driver] != 1} { incr stuck; continue }
    set inst [sta::sta_to_db_inst [$driver instance]]
    set inst_name [$inst getName]
    if {[dict exists $found $inst_name]} continue
    if {[dict exists $rejected $inst_name]} { incr stuck; continue }
    set next [next_master [[$inst getMaster] getName]]
    if {$next eq ""} { incr stuck; continue }
    dict set found $inst_name $next
  }
  return $cell_pins
}

set path_delay [dict get {hold min setup max slew max} $direction]
if {$step eq "find" && $direction eq "slew"} {
  set rejected {}
  if {[info exists ::env(VT_REJECTED)] && [file exists $::env(VT_REJECTED)]} {
    foreach swap [read_swaps $::env(VT_REJECTED)] { dict set rejected [lindex $swap 0] 1 }
  }
  set found {}
  set stuck 0
  set count [slew_candidates $::env(VT_TARGET)]
  set file [open $out w]
  dict for {name master} $found { puts $file [list $name $master] }
  close $file
  set file [open $out.summary w]
  puts $file [format "endpoints %d worst_ps %.1f candidates %d without_candidate %d" $count $worst [dict size $found] $stuck]
  close $file
  puts [exec cat $out.summary]
} elseif {$step eq "find"} {
  set rejected {}
  if {[info exists ::env(VT_REJECTED)] && [file exists $::env(VT_REJECTED)]} {
    foreach swap [read_swaps $::env(VT_REJECTED)] { dict set rejected [lindex $swap 0] 1 }
  }
  set worst [sta::worst_slack -$path_delay]
  set ends [find_timing_paths -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(VT_TARGET)]
  set found {}
  set stuck 0
  set listing [open $out.endpoints w]
  foreach end $ends {
    puts $listing [format "%-60s %8.1f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    set here 0
    set end_inst ""
    set end_pin [get_property $end endpoint]
    if {![get_property $end_pin is_port]} { set end_inst [[sta::sta_to_db_inst [$end_pin instance]] getName] }
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} { error "no database instance for [get_full_name $pin]" }
      set name [$inst getName]
      if {$name eq $end_inst || [dict exists $rejected $name]} continue
      if {[dict exists $found $name]} { incr here; continue }
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} continue
      set next [next_master $master]
      if {$next eq ""} continue
      dict set found $name $next
      incr here
    }
    if {!$here} { incr stuck }
  }
  close $listing
  set file [open $out w]
  dict for {name master} $found { puts $file [list $name $master] }
  close $file
  set file [open $out.summary w]
  puts $file [format "endpoints %d worst_ps %.1f candidates %d without_candidate %d" \
    [llength $ends] $worst [dict size $found] $stuck]
  close $file
  puts [exec cat $out.summary]
} else {
  set other [dict get {hold slack_max setup slack_min slew slack_min} $direction]
  set keep [open $out w]
  set drop [open $out.rejected w]
  set kept 0
  foreach swap $candidates {
    lassign $swap name master
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} { error "no timing instance $name" }
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
      set slack [get_property $pin $other]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    if {$worst == 1e9} { error "no $other at the pins of $name" }
    if {$worst >= $::env(VT_GUARD)} {
      puts $keep $swap
      incr kept
    } else {
      puts $drop [list $name $master [format %.1f $worst]]
    }
  }
  close $keep
  close $drop
  puts [format "guard: %d of %d candidates keep %s ps of %s slack at %s" \
    $kept [llength $candidates] $::env(VT_GUARD) [dict get {hold setup setup hold slew hold} $direction] $corner]
}
