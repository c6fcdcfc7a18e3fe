# One session of the setup repeater round (eco/repeat.tcl), with one corner loaded
# edit (SS): finds the setup endpoints under ECO_REPEAT_TARGET ps, takes on each one's worst path the
# net with the longest wire delay, puts a repeater on it near its driver, legalizes the new cells
# alone and global-routes their nets. route (SS): routes them, extracts and reports. check (FF):
# reads hold on the result.
source flow/kit.tcl
source flow/backend_report.tcl
source flow/slew_report.tcl
source flow/eco_route.tcl
source flow/eco_fix_verdict.tcl
source flow/routed_constraints.tcl
source flow/eco_patch.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set step $::env(ECO_REPEAT_STEP)
set work $::env(ECO_REPEAT_WORK)
set sdc $::env(ECO_SDC)
set corner $stage_corners
set step_corner [dict get {edit slow route slow check fast} $step]
if {$corner ne $step_corner} { error "the $step step runs at $step_corner alone, not at '$stage_corners'" }

load_stage $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top -clock M4-$signal_top
# The route step reads the constraints after its own extraction.
if {$step ne "route"} {
  read_routed_constraints $sdc [list $corner $build/[file rootname $input].spef]
}

# Shared procedures: flow/eco_patch.tcl. A pin's place is its cell's centre.
proc pin_xy {pin} { pin_center $pin }

set slew_limit $::env(ECO_REPEAT_SLEW_LIMIT)
# Hold, fast corner
if {$step eq "check"} {
  write_corner_report ${output}_fast
  foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    puts [format "hold at FF: %-60s %6.1f" [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  write_figures $work/after_fast.txt [hold_figures]
  exit
}

# Route, slow corner
if {$step eq "route"} {
  set markers [route_placed "eco repeat" $output $work $sdc $corner]
  report_checks -path_delay max -group_path_count 5 -format end > $build/reports/${output}_setup_ends.txt
  set figures [dict merge [setup_figures] [slew_figures $slew_limit $work/slew_after.txt]]
  dict set figures markers $markers
  write_figures $work/after_slow.txt $figures
  exit
}

# Edits, slow corner
write_corner_report ${output}_before_slow
write_figures $work/before_slow.txt [dict merge [setup_figures] [slew_figures $slew_limit $work/slew_before.txt]]

# The net of each failing path with the longest wire delay, from its driver's output to the path's
# next pin. A weak driver far from its load spends most of that in the wire's slew; a repeater near
# the driver takes the wire from it.
set target $::env(ECO_REPEAT_TARGET)
set min_wire $::env(ECO_REPEAT_MIN_WIRE)
set repeat_nets {}
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $target]
if {![llength $ends]} {
  puts "eco repeat: no endpoint under $target ps at SS"
  close [open $work/none.txt w]
  exit
}
set file [open $work/endpoints.txt w]
foreach end $ends {
  set best {}
  set best_wire 0.0
  set previous {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous from from_arrival
      if {![get_property $from is_port] && [get_property $from direction] eq "output" &&
          ![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
        set wire [expr {$arrival - $from_arrival}]
        if {$wire > $best_wire} {
          set best_wire $wire
          set best [list $from $pin]
        }
      }
    }
    set previous [list $pin $arrival]
  }
  set name [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  if {$best eq "" || $best_wire < $min_wire} {
    puts $file [format "%-60s %8.1f no net with %.1f ps of wire delay" $name $slack $min_wire]
    continue
  }
  lassign $best driver load
  set net_name [get_full_name [get_nets -of_objects $driver]]
  puts $file [format "%-60s %8.1f %s %s %.1f ps of wire" $name $slack $net_name [get_full_name $load] $best_wire]
  if {![dict exists $repeat_nets $net_name]} { dict set repeat_nets $net_name [list $driver $load] }
}
close $file
puts [exec cat $work/endpoints.txt]
puts "eco repeat: [llength $ends] endpoints under $target ps at SS, [dict size $repeat_nets] nets to repeat"
check_fix_count [dict size $repeat_nets] $::env(ECO_REPEAT_LIMIT)
if {![dict size $repeat_nets]} { error "[llength $ends] endpoints under $target ps and no net to repeat on their paths" }

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
global_route -start_incremental

# Each repeater drives the loads that lie nearer the path's load than the driver, and stands at
# ECO_REPEAT_FRACTION of the way from the driver to them.
set fraction $::env(ECO_REPEAT_FRACTION)
set index 0
dict for {net_name pair} $repeat_nets {
  lassign $pair driver far_pin
  set net [get_nets [escape $net_name]]
  set from [pin_xy $driver]
  set far [pin_xy $far_pin]
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set at [pin_xy $load]
    if {[distance $at $far] < [distance $at $from]} { lappend loads $load }
  }
  if {![llength $loads]} { set loads [list $far_pin] }
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [pin_xy $load] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set to [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  set location [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
                     [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
  insert_buffer -buffer_cell $::env(ECO_REPEAT_CELL) -load_pins $loads -location $location \
    -buffer_name eco_repeat_$index -net_name eco_repeat_net_$index
  puts [format "eco repeat: %s for %d loads of %s at %.2f %.2f, driver %s at %.2f %.2f, loads at %.2f %.2f" \
    $::env(ECO_REPEAT_CELL) [llength $loads] $net_name {*}$location [get_full_name $driver] {*}$from {*}$to]
  incr index
}

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend added $inst }
}
if {[llength $added] != [dict size $repeat_nets]} {
  error "[llength $added] cells added for [dict size $repeat_nets] nets"
}

# Legalize the new cells alone, with padding, so that no existing pin loses its access point. The
# base's final database is filled, so the fill goes first; the finish stage fills again.
remove_fillers
legalize_alone $before $added $::env(ECO_REPEAT_PADDING)

foreach inst $added {
  set box [$inst getBBox]
  puts [format "eco repeat: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
unroute_and_save "eco repeat" $added $output $work
exit
