# Threshold-voltage swaps applied to a routed database
# The resizer's repair on a routed database leaves some nets of the cells that it swaps without their
# wires (run 18: 595 nets, seen as opens by sign-off's lvs). The round therefore only chooses its
# swaps (flow/eco_vt.tcl), and this session applies them to a fresh copy of the input with the
# database's own master swap, which keeps every wire. ECO_INPUT, ECO_OUTPUT and ECO_SWAPS (lines of
# instance and new master) name the files; CORNERS names the corners of the report.
source flow/kit.tcl
source flow/backend_report.tcl
source flow/routed_constraints.tcl
source flow/vt_swap_check.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
load_stage $input
set block [ord::get_db_block]
set db [ord::get_db]

set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }
set before [llength [$block getInsts]]
set unrouted_before [unrouted_nets $block]

set file [open $::env(ECO_SWAPS)]
set lines [split [string trim [read $file]] \n]
close $file
set applied 0
foreach line $lines {
  if {[llength $line] != 2} { error "unparsed line in $::env(ECO_SWAPS): $line" }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} { error "no instance $name or master $master_name" }
  $inst swapMaster $master
  incr applied
}

lassign [vt_swap_check $block $masters $before] swapped failures
set unrouted_after [unrouted_nets $block]
if {$unrouted_after != $unrouted_before} {
  puts "FAIL $unrouted_after nets without wire after the swaps, $unrouted_before before"
  incr failures
}
puts [format "eco vt: %d swaps applied, %d cells changed, %d nets without wire before and %d after, %d failures" \
  $applied $swapped $unrouted_before $unrouted_after $failures]
if {$failures || $swapped != $applied} { error "the threshold-voltage swaps changed more than threshold voltages" }

write_db $build/$output.odb
file copy -force $build/[file rootname $input].spef $build/$output.spef

source $platform/setRC.tcl
read_routed_constraints [expr {[info exists ::env(VT_SDC)] ? $::env(VT_SDC) : "constraints/baliem_l1d_flow.sdc"}] \
  [spef_at_corners $build/$output.spef]
source flow/report.tcl
write_stage_report $output
write_corner_report $output
set file [open $build/reports/${output}_touched.txt w]
puts $file "touched_instances   $swapped"
puts $file "instances_before    $before"
puts $file [format "touched_pct         %.2f" [expr {100.0 * $swapped / $before}]]
close $file
