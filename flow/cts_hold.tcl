# Hold repair after the clock tree, with the fast corner alone
# This session loads the fast corner only (CORNERS=fast), so that axi_clk has its own fast latency.
# Setup at the slow corner is checked again at global route.
source flow/kit.tcl
source flow/backend_report.tcl
if {$stage_corners ne "fast"} { error "hold repair must run with CORNERS=fast, not $stage_corners" }
load_stage 6_2_setup.odb
source flow/scan_restitch.tcl
set ::clock_tree_built 1
read_constraints constraints/baliem_l1d_flow.sdc
set_propagated_clock [all_clocks]
set_repair_limits
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top -clock M4-$signal_top
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Hold
# The margin covers the change from placement estimates to routed parasitics.
set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt
repair_timing -hold -hold_margin 15 -max_utilization 70
unset_dont_use $slvt

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
check_constraints
write_db $build/6_cts.odb

# Report
source flow/report.tcl
write_stage_report 6_cts
write_clock_report 6_cts
write_corner_report 6_cts
