# Parasitics and timing of the base's final database at 1069 ps
source flow/kit.tcl
source flow/backend_report.tcl
source flow/routed_constraints.tcl
load_stage 0_start.odb
set block [ord::get_db_block]
if {![llength [$block getInsts]]} { error "0_start.odb holds no instance" }

# Parasitics
# The rounds read them from this file, as the base's rounds read each stage's own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/0_start.spef

# Timing at the new period
source $platform/setRC.tcl
read_routed_constraints $build/constraints/baliem_l1d_flow.sdc [spef_at_corners $build/0_start.spef]
source flow/report.tcl
write_stage_report 0_start
write_corner_report 0_start
report_checks -path_delay max -group_path_count 5 -format end > $build/reports/0_start_setup_ends.txt
