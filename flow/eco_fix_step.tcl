# One session of the routed fix stage (flow/eco_fix.tcl), with one corner loaded
source flow/kit.tcl
source flow/backend_report.tcl
source flow/slew_report.tcl
source flow/eco_route.tcl
source flow/eco_fix_verdict.tcl
source flow/routed_constraints.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set step $::env(ECO_FIX_STEP)
set work $::env(ECO_FIX_WORK)
set corner $stage_corners
set step_corner [dict get {hold fast edit slow route slow check fast} $step]
if {$corner ne $step_corner} { error "the $step step runs at $step_corner alone, not at '$stage_corners'" }

load_stage $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top -clock M4-$signal_top
# The route step reads the constraints after its extraction (flow/routed_constraints.tcl).
if {$step ne "route"} {
  read_routed_constraints constraints/baliem_l1d_flow.sdc [list $corner $build/[file rootname $input].spef]
}

proc write_figures {path figures} {
  set file [open $path w]
  dict for {name value} $figures { puts $file [format "%-16s %s" $name $value] }
  close $file
  puts [exec cat $path]
}

proc escape {name} { string map {[ \\[ ] \\]} $name }

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc pin_center {pin} { center [sta::sta_to_db_inst [$pin instance]] }

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Hold endpoints under a slack, worst first
proc hold_endpoints {slack_max} {
  set ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max] {
    lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  return $ends
}

proc hold_figures {} {
  set under [llength [hold_endpoints -0.001]]
  return [dict create hold_wns_ps [format %.1f [sta::worst_slack -min]] hold_endpoints $under]
}

# Cell pins over a slew limit, as a dict of name to slew. Ports are left out, since sign-off times
# them against the external load and slew of its own constraints.
proc slew_pins {limit report} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $report
  set pins {}
  dict for {name slack} [parse_slew_report $report [sta::max_slew_violation_count]] {
    if {[string first / $name] >= 0} { dict set pins $name [expr {$limit - $slack}] }
  }
  return $pins
}

proc slew_figures {limit report} {
  set pins [slew_pins $limit $report]
  set worst 0.0
  dict for {name slew} $pins { set worst [expr {max($worst, $slew)}] }
  return [dict create slew_pins [dict size $pins] slew_worst_ps [format %.1f $worst]]
}

set limit $::env(ECO_FIX_LIMIT)
set slew_limit $::env(ECO_FIX_SLEW_LIMIT)

# Hold endpoints, fast corner
if {$step eq "hold"} {
  write_corner_report ${output}_before_fast
  write_figures $work/before_fast.txt [hold_figures]
  set ends [hold_endpoints $::env(ECO_FIX_HOLD_TARGET)]
  set file [open $work/hold.txt w]
  foreach end $ends {
    lassign $end name slack
    if {[string first / $name] < 0} { error "hold endpoint $name is a port, whose net stays as routed" }
    puts $file [list $name [format %.1f $slack]]
  }
  close $file
  puts "eco fix: [llength $ends] hold endpoints under $::env(ECO_FIX_HOLD_TARGET) ps at FF"
  check_fix_count [llength $ends] $limit
  exit
}

# Final hold, fast corner
if {$step eq "check"} {
  write_corner_report ${output}_fast
  set ends [hold_endpoints 0]
  foreach end $ends { puts [format "hold at FF: %-60s %6.1f" {*}$end] }
  write_figures $work/after_fast.txt [hold_figures]
  exit
}

# Route, slow corner
if {$step eq "route"} {
  # The route runs in a session of its own on the placed database, which carries the new guides.
  set changed_cells [dict get [read_fix_figures $work/edit.txt changed_cells] changed_cells]
  set file [open $work/nets.txt]
  set names [split [string trim [read $file]] \n]
  close $file
  foreach name $names {
    set net [$block findNet [lindex $name 0]]
    if {$net eq "NULL"} { error "no net [lindex $name 0] in the placed database" }
    if {![llength [$net getGuides]]} { error "net [lindex $name 0] has no route guide" }
    if {[$net getWire] ne "NULL"} { error "net [lindex $name 0] kept its old wire" }
  }
  puts "eco fix: [llength $names] changed nets with guides and no wire"

  # Nets in the markers are sent through global route again, at most twice, as in flow/eco.tcl.
  set_thread_count $::env(ROUTE_THREADS)
  set end_iter [expr {[info exists ::env(ECO_ROUTE_ITER)] ? $::env(ECO_ROUTE_ITER) : 64}]
  set report $build/reports/${output}_drc.rpt
  set markers [route_changes $block $report $end_iter]
  for {set round 1} {$markers > 0 && $round <= 2} {incr round} {
    puts "eco fix: $markers markers after routing, nets in them routed again (round $round)"
    reguide_marker_nets $block $report
    set markers [route_changes $block $report $end_iter]
  }
  set_thread_count $::env(THREADS)
  puts "eco fix: detailed route leaves $markers violations"
  check_placement -verbose
  if {$markers > 0} {
    write_db $build/${output}_failed.odb
    error "the fix stage leaves $markers routing violations"
  }
  write_db $build/$output.odb

  # Extraction and slow-corner figures
  # The database is written first, because extraction drops the router's patches.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$output.spef
  read_routed_constraints constraints/baliem_l1d_flow.sdc [list $corner $build/$output.spef]
  source flow/report.tcl
  write_stage_report $output
  write_corner_report ${output}_slow
  set figures [slew_figures $slew_limit $work/slew_after.txt]
  dict set figures setup_wns_ps [format %.1f [sta::worst_slack -max]]
  dict set figures markers $markers
  dict set figures changed_cells $changed_cells
  write_figures $work/after_slow.txt $figures
  exit
}

# Edits, slow corner
write_corner_report ${output}_before_slow
set figures [slew_figures $slew_limit $work/slew_before.txt]
dict set figures setup_wns_ps [format %.1f [sta::worst_slack -max]]
write_figures $work/before_slow.txt $figures

set holds {}
set file [open $work/hold.txt]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  if {[llength $line] != 2} { error "unparsed line in $work/hold.txt: $line" }
  lappend holds [lindex $line 0]
}
close $file

# Slew pins grouped by the net that they are on
set slew_nets {}
dict for {name slew} [slew_pins $::env(ECO_FIX_SLEW_TARGET) $work/slew_target.txt] {
  set pin [get_pins -quiet [escape $name]]
  if {[llength $pin] != 1} { error "no pin $name" }
  set net [get_nets -of_objects $pin]
  if {[llength [get_ports -quiet -of_objects $net]]} { error "slew pin $name is on a port net, which stays as routed" }
  dict lappend slew_nets [get_full_name $net] $pin
  puts [format "eco fix: slew %.1f ps at %s" $slew $name]
}
check_fix_count [expr {[llength $holds] + [dict size $slew_nets]}] $limit

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
set asked {}

# Records where the last insert_buffer was asked to put its cell, under the name that it got
proc note_new_cell {location} {
  global block before asked
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![dict exists $asked $name]} { dict set asked $name $location }
  }
}
global_route -start_incremental

# Hold buffers
# A buffer goes in front of the endpoint's pin, beside its flop. The pin's other paths pass the
# same buffer, and setup is checked below.
set index 0
foreach name $holds {
  set pin [get_pins [escape $name]]
  set location [pin_center $pin]
  insert_buffer -buffer_cell $::env(ECO_FIX_HOLD_CELL) -load_pins $pin -location $location \
    -buffer_name eco_fix_hold_$index -net_name eco_fix_hold_net_$index
  puts "eco fix: $::env(ECO_FIX_HOLD_CELL) in front of $name at $location"
  note_new_cell $location
  incr index
}

# Slew repeaters
# The loads nearer the far pin than the driver move behind a repeater halfway between the driver
# and their centroid. A larger driver alone would not do, because the wire's own delay sets most of
# the slew on a long net routed low (168 um on M2 and M3 is about 8 kohm and 30 fF).
set index 0
dict for {net_name pins} $slew_nets {
  set net [get_nets [escape $net_name]]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} { error "net $net_name has [llength $driver] drivers" }
  set from [pin_center $driver]
  set far [pin_center [lindex $pins 0]]
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set at [pin_center $load]
    if {[distance $at $far] < [distance $at $from]} { lappend loads $load }
  }
  if {![llength $loads]} { set loads $pins }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [pin_center $load] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [expr {([lindex $from 0] + $sum_x / [llength $loads]) / 2}] \
                     [expr {([lindex $from 1] + $sum_y / [llength $loads]) / 2}]]
  insert_buffer -buffer_cell $::env(ECO_FIX_SLEW_CELL) -load_pins $loads -location $location \
    -buffer_name eco_fix_slew_$index -net_name eco_fix_slew_net_$index
  puts "eco fix: $::env(ECO_FIX_SLEW_CELL) for [llength $loads] loads of $net_name at $location, driver [get_full_name $driver] at $from"
  note_new_cell $location
  incr index
}

# Changed cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  lappend changed $inst
}
check_fix_count [llength $changed] $limit

# Setup through the new cells, on parasitics that lack their new wires
foreach inst $changed {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [escape [$inst getName]]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  puts [format "eco fix: %s setup slack %.1f ps at SS" [$inst getName] $worst]
  if {$worst < $::env(ECO_FIX_SETUP_GUARD)} {
    error "[$inst getName] leaves $worst ps of setup slack at SS, under $::env(ECO_FIX_SETUP_GUARD)"
  }
}

# Legalize the new cells alone
# Every other cell is locked, and the new ones get padding, so that no existing pin loses its access
# point to a new neighbour (run 20's hold round stopped with DRT-1231 beside a resized cell).
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set new_cells [get_cells [lmap inst $changed { escape [$inst getName] }]]
set_placement_padding -instances $new_cells -left $::env(ECO_FIX_PADDING) -right $::env(ECO_FIX_PADDING)
detailed_placement
set_placement_padding -instances $new_cells -left 0 -right 0
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach inst $changed {
  set at [center $inst]
  set location [dict get $asked [$inst getName]]
  puts [format "eco fix: %s %s at %.2f %.2f, %.2f um from where it was asked" [$inst getName] \
    [[$inst getMaster] getName] {*}$at [distance $at $location]]
}

# Wires of the changed nets
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco fix: [llength $changed] cells added or changed, [dict size $nets] nets to route again: [dict keys $nets]"
end_incremental_route
write_db $build/${output}_placed.odb
write_figures $work/edit.txt [dict create changed_cells [llength $changed]]
set file [open $work/nets.txt w]
foreach name [dict keys $nets] { puts $file [list $name] }
close $file
exit
