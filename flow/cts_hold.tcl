# Hold repair after the clock tree, in two sessions
# HOLD_PASS=core (CORNERS="slow fast") repairs hold on every
# path that no axi_clk register starts or ends, with the slow corner loaded, so that repair puts no
# buffer where it would break setup at SS. In run 15 a session with the fast corner alone put hold
# buffers on input paths with 611 ps of input delay, and setup at global route read -319.8 ps.
# HOLD_PASS=axi (CORNERS=fast) then repairs the axi_clk registers, whose latency is wrong at the
# fast corner while both corners are loaded (OpenSTA gives a generated clock the slow latency up to
# its gate), and whatever the first session left.
source flow/kit.tcl
source flow/backend_report.tcl
set pass $::env(HOLD_PASS)
set expected [dict get {core {slow fast} axi fast} $pass]
if {$stage_corners ne $expected} { error "hold pass $pass must run with CORNERS=\"$expected\", not \"$stage_corners\"" }

if {$pass eq "core"} {
  load_stage 6_2_setup.odb
} else {
  load_stage 6_3_hold.odb
}
source flow/estimated_constraints.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top -clock M4-$signal_top
set_wire_rc -clock -layer M5
read_estimated_constraints constraints/baliem_l1d_flow.sdc placement
set_repair_limits

# The axi_clk registers wait for the second session. The exception lives only in this session and
# is not written anywhere.
if {$pass eq "core"} {
  set axi_registers [all_registers -clock axi_clk]
  if {![llength $axi_registers]} { error "no axi_clk registers found" }
  set_false_path -hold -from $axi_registers
  set_false_path -hold -to $axi_registers
}

# Hold
# The margin covers the change from placement estimates to routed parasitics. Without
# -allow_setup_violations, repair inserts no buffer that would break setup in a loaded corner.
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

if {$pass eq "core"} {
  write_db $build/6_3_hold.odb
  write_corner_report 6_3_hold
  exit
}
write_db $build/6_cts.odb

# Report
source flow/report.tcl
write_stage_report 6_cts
write_clock_report 6_cts
write_corner_report 6_cts
