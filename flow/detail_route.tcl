# Antennas and detailed routing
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
set_thread_count $::env(ROUTE_THREADS)
detailed_route \
  -output_drc $build/reports/7_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set_thread_count $::env(THREADS)

if {[check_antennas -report_file $build/reports/7_antennas_routed.txt] > 0} {
  error "antenna violations after detailed routing"
}

# Violations
# The router writes one entry per marker, each starting with its rule name.
set markers 0
if {[file exists $build/reports/7_route_drc.rpt]} {
  set file [open $build/reports/7_route_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $file
}
puts "detailed route: $markers violations"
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
