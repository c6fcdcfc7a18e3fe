# Global route's hold stage, second session: electrical repair and hold once more on global-route
# estimates, from the port-path hold pass of flow/global_hold.tcl (7_2_hold.odb)
source flow/kit.tcl
source flow/backend_report.tcl
load_stage 7_2_hold.odb
source flow/estimated_constraints.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
source flow/global_common.tcl
if {![grt::have_routes]} { error "7_2_hold.odb holds no global route" }
read_estimated_constraints constraints/baliem_l1d_flow.sdc global_routing
set_repair_limits
set axi_registers [all_registers -clock axi_clk]
if {![llength $axi_registers]} { error "no axi_clk registers found" }
set slvt [get_lib_cells */*_ASAP7_75t_SL]

# Electrical repair once more
# The incremental route after hold repair routes some long nets again, on other layers. On run 20
# the 168 um net from the port buffer input400 to u_fb.beat_data[115] went from guides on M2 to M6
# to guides on M2 and M3 alone, and from 247 ps of slew at SS to 409 ps; sign-off read 364.7 ps.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20

# Hold once more
# The repeaters of the electrical repair speed up the paths through them (65 nets in run 24), and
# no hold repair came after them, so hold is repaired again on every path with the first pass's
# margin.
global_route -start_incremental
set_false_path -hold -from $axi_registers
set_false_path -hold -to $axi_registers
set_dont_use $slvt
repair_timing -hold -hold_margin 15 -max_utilization 70
unset_dont_use $slvt
unset_path_exceptions -hold -from $axi_registers
unset_path_exceptions -hold -to $axi_registers
detailed_placement
route_with_overflow [list global_route -end_incremental -congestion_report_file $build/reports/7_congestion.rpt]
check_placement -verbose

estimate_parasitics -global_routing
source flow/report.tcl
write_stage_report 7_global
write_clock_report 7_global
write_corner_report 7_global
write_db $build/7_global.odb
