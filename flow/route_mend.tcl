# Markers left by detailed routing, then extraction of the routed database
source flow/kit.tcl
source flow/backend_report.tcl
source flow/routed_constraints.tcl
source flow/eco_route.tcl
load_stage 7_route_raw.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top -clock M4-$signal_top
set block [ord::get_db_block]
set report $build/reports/7_route_drc.rpt
file copy -force $build/reports/7_route_raw_drc.rpt $report
set markers [count_markers $report]
puts "route mend: $markers violations from detailed route"

# Mend rounds in this session, loaded from the raw route, for markers that the routing session's
# rounds left (flow/guide_mend.tcl)
source flow/guide_mend.tcl
set markers [mend_rounds $block $report 7_route 4]
if {$markers > 0} {
  write_db $build/7_route_failed.odb
  error "detailed routing leaves $markers violations"
}
write_db $build/7_route.odb

# Routed timing
# The database is written first, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef
# The constraints are read only now, after the parasitics (flow/routed_constraints.tcl).
read_routed_constraints constraints/baliem_l1d_flow.sdc [spef_at_corners $build/7_route.spef]
source flow/report.tcl
write_stage_report 7_route
write_clock_report 7_route
write_corner_report 7_route
