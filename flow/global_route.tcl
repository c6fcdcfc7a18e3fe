# Global routing and repair on routed estimates
source flow/kit.tcl
source flow/backend_report.tcl
load_stage 6_4_leaves.odb
set ::clock_tree_built 1
read_constraints constraints/baliem_l1d_flow.sdc
set_propagated_clock [all_clocks]
set_repair_limits
source $platform/setRC.tcl
set block [ord::get_db_block]

source flow/global_common.tcl
source flow/estimated_constraints.tcl

# Global route
pin_access
# The overflow iterations are capped, so that a route that will not converge ends with its map
# written instead of running on for hours (run 12).
route_with_overflow [list global_route -congestion_iterations 20 -congestion_report_file $build/reports/7_congestion.rpt -allow_congestion]
# The port budgets' reference register is chosen again on the route's estimates
# (flow/estimated_constraints.tcl).
read_estimated_constraints constraints/baliem_l1d_flow.sdc global_routing
write_corner_report 7_global_first

# Leaf clock nets, split in the session before (flow/cts_leaves.tcl), as global routing reads them
source flow/clock_leaves.tcl
lassign [worst_leaf_clock_slew] slew name
puts [format "leaf clock slew after the first route: %.1f ps at SS on %s" $slew $name]

# Repair on routed estimates
# Run 18's routed database had 81 pins over sign-off's 320 ps slew limit at SS after repair here with
# a 10% margin, up to 418 ps, on nets that global-route estimates had put lower; the margin is 20%.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
route_with_overflow [list global_route -end_incremental -congestion_report_file $build/reports/7_congestion.rpt]

estimate_parasitics -global_routing
# The last-gasp phase of setup repair stopped run 15 here on an assertion in commitEco, so it is
# skipped.
# Hold is repaired in the next session (flow/global_hold.tcl).
repair_timing -setup -setup_margin 20 -max_utilization 70 -repair_tns 10 -max_iterations 400 -skip_last_gasp
global_route -start_incremental
detailed_placement
route_with_overflow [list global_route -end_incremental -congestion_report_file $build/reports/7_congestion.rpt]
check_placement -verbose

estimate_parasitics -global_routing
source flow/report.tcl
write_stage_report 7_1_global
write_clock_report 7_1_global
write_corner_report 7_1_global
write_db $build/7_1_global.odb

# Timing gate
# Detailed routing rarely recovers more than a few picoseconds, so a route that misses setup by more
# than the setup uncertainty (3% of the period) stops here for another round of placement or repair.
# A first pass that must reach the layout whatever its timing sets ROUTE_ANY_SLACK=1, and says so in
# its run record.
set setup_floor [expr {-0.03 * [get_property [get_clocks clk] period]}]
if {[sta::worst_slack -max] < $setup_floor && ![info exists ::env(ROUTE_ANY_SLACK)]} {
  error [format "setup WNS %.1f ps at global route is below %.1f ps" [sta::worst_slack -max] $setup_floor]
}
