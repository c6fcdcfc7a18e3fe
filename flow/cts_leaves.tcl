# Slow leaf clock nets, split in a session of their own between the tree's hold repair and global
# routing (flow/clock_leaves.tcl)
# The split was first made after global route's first route, where the router's figures are closer
# to the routed ones; but the nets that it edits through odb stay marked in the parasitics estimator,
# and the next repair_design in that session stopped with EST-0104 (run 25). Here the leaf nets are
# judged on placement estimates at SS, where they are counted with the signal layers' resistance,
# as the global router will route them. On run 24's tree these read 58.1 ps at most, against 62.6 ps
# at TT once routed, so the threshold is 30 ps, and the split is repeated on the halves that are still
# over it, up to three passes.
source flow/kit.tcl
source flow/backend_report.tcl
source flow/clock_leaves.tcl
load_stage 6_cts.odb
source flow/estimated_constraints.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top -clock M4-$signal_top
set_wire_rc -clock -layer M5
read_estimated_constraints constraints/baliem_l1d_flow.sdc placement

set file [open $build/reports/6_4_leaves.txt w]
lassign [worst_leaf_clock_slew] slew name
puts $file [format "before: worst leaf clock-pin slew %.1f ps at SS on %s" $slew $name]
set total 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set split [split_slow_leaf_nets 30 4]
  if {!$split} break
  incr total $split
  detailed_placement
  estimate_parasitics -placement
  lassign [worst_leaf_clock_slew] slew name
  puts $file [format "pass %d: %d nets split, worst leaf clock-pin slew %.1f ps at SS on %s" $pass $split $slew $name]
}
puts $file "leaf nets split: $total"
close $file
puts [exec cat $build/reports/6_4_leaves.txt]
check_placement -verbose
check_constraints
write_db $build/6_4_leaves.odb
write_clock_report 6_4_leaves
write_corner_report 6_4_leaves
