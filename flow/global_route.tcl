# Global routing and repair on routed estimates
source flow/kit.tcl
source flow/backend_report.tcl
load_stage 6_cts.odb
set ::clock_tree_built 1
read_constraints constraints/baliem_l1d_flow.sdc
set_propagated_clock [all_clocks]
set_repair_limits
source $platform/setRC.tcl
set block [ord::get_db_block]

# Layer capacitance for global-route estimates
# In run 16 the routed extraction gave signal nets over 5 fF 1.08 times the wire capacitance of the
# global-route estimate (median 1.11), and the worst path lost 109 ps from global route to the routed
# database (-4.7 ps to -118.4 ps at SS). The layers' capacitance is raised by 10% here, so that the
# repair below sees routed loads, and the repair keeps 20 ps of margin for the rest.
set wire_cap_scale 1.10
rename set_layer_rc kit_set_layer_rc
proc set_layer_rc {args} {
  set index [lsearch -exact $args -capacitance]
  if {$index >= 0 && ![string match V* [lindex $args [expr {[lsearch -exact $args -layer] + 1}]]]} {
    lset args [expr {$index + 1}] [expr {[lindex $args [expr {$index + 1}]] * $::wire_cap_scale}]
  }
  kit_set_layer_rc {*}$args
}
source $platform/setRC.tcl
rename set_layer_rc {}
rename kit_set_layer_rc set_layer_rc

# Routing layers
# Nothing is routed above M7. M2 and M3 are held back more than the others, because they also carry
# the pin access of dense cells. With 0.5 on M2, 0.35 on M3 and 0.25 above, run 13 ended with 7,736
# overflow in the column where the spine meets copy 1; with the figures below the same database
# left 16 after five iterations.
set_routing_layers -signal $signal_bottom-$signal_top -clock M4-$signal_top
foreach layer {M2 M3 M4 M5 M6 M7} adjustment {0.3 0.2 0.1 0.1 0.1 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow check
# Global routing is allowed to end congested so that the map is written, but detailed routing
# starts only from a route with no overflow. The router prints its congestion table only when
# verbose, and the last table's total is taken.
proc route_with_overflow {command} {
  tee -variable ::route_messages [concat $command -verbose]
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $::route_messages]
  if {![llength $totals]} { error "global route: no overflow total in the router's report" }
  set overflow [lindex $totals end]
  puts "global route overflow: $overflow"
  if {$overflow > 0} {
    write_db $::build/7_global_failed.odb
    error "global route leaves $overflow overflow, see $::build/reports/7_congestion.rpt"
  }
}

# Global route
pin_access
# The overflow iterations are capped, so that a route that will not converge ends with its map
# written instead of running on for hours (run 12).
route_with_overflow [list global_route -congestion_iterations 20 -congestion_report_file $build/reports/7_congestion.rpt -allow_congestion]
estimate_parasitics -global_routing
write_corner_report 7_global_first

# Repair on routed estimates
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
route_with_overflow [list global_route -end_incremental -congestion_report_file $build/reports/7_congestion.rpt]

estimate_parasitics -global_routing
# The last-gasp phase of setup repair stopped run 15 here on an assertion in commitEco, so it is
# skipped.
# Hold is not repaired here, because with both corners loaded the fast corner's axi_clk latency is
# wrong. The tree stage left 15 ps of hold margin, and the routed ECO stage mends what remains.
repair_timing -setup -setup_margin 20 -max_utilization 70 -repair_tns 10 -max_iterations 400 -skip_last_gasp
global_route -start_incremental
detailed_placement
route_with_overflow [list global_route -end_incremental -congestion_report_file $build/reports/7_congestion.rpt]
check_placement -verbose

estimate_parasitics -global_routing
source flow/report.tcl
write_stage_report 7_global
write_clock_report 7_global
write_corner_report 7_global
write_db $build/7_global.odb

# Timing gate
# Detailed routing rarely recovers more than a few picoseconds, so a route that misses setup by more
# than the setup uncertainty (3% of the period) stops here for another round of placement or repair.
# A first pass that must reach the layout whatever its timing sets ROUTE_ANY_SLACK=1, and says so in
# its run record.
set setup_floor [expr {-0.03 * [get_property [get_clocks clk] period]}]
if {[sta::worst_slack -max] < $setup_floor && ![info exists ::env(ROUTE_ANY_SLACK)]} {
  error [format "setup WNS %.1f ps at global route is below %.1f ps" [sta::worst_slack -max] $setup_floor]
}
