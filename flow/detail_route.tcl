# Antennas and detailed routing, saved with the router's markers for flow/route_mend.tcl
source flow/kit.tcl
source flow/backend_report.tcl
source flow/routed_constraints.tcl
load_stage 7_global.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top -clock M4-$signal_top
if {![grt::have_routes]} { error "7_global.odb holds no global route" }

# Antennas
# The kit's technology LEF carries no antenna rules, so this finds nothing on ASAP7. It is kept so
# that a macro or rule set with antenna data is never passed over.
set antennas [check_antennas -report_file $build/reports/7_antennas.txt]
if {$antennas > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}

# Detailed route
file delete $build/reports/7_route_drc.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc $build/reports/7_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set_thread_count $::env(THREADS)

if {[check_antennas -report_file $build/reports/7_antennas_routed.txt] > 0} {
  error "antenna violations after detailed routing"
}

# Markers
# Up to three mend rounds run in this session (flow/guide_mend.tcl). The database is then saved with
# the markers left, so that the mend stage starts from this result.
source flow/eco_route.tcl
source flow/guide_mend.tcl
# The router writes no report when it leaves no marker.
if {![file exists $build/reports/7_route_drc.rpt]} { close [open $build/reports/7_route_drc.rpt w] }
puts "detailed route: [count_markers $build/reports/7_route_drc.rpt] violations"
set markers [mend_rounds [ord::get_db_block] $build/reports/7_route_drc.rpt 7_route_raw 3]
file copy -force $build/reports/7_route_drc.rpt $build/reports/7_route_raw_drc.rpt
puts "detailed route: $markers violations after the session's mend rounds"
write_db $build/7_route_raw.odb
