# Hold repair on global-route estimates
# Both corners are loaded, so that repair puts no buffer where it would break setup at SS. The axi_clk
# registers are left to the routed ECO's hold round, because with both corners loaded their fast
# latency is wrong (see flow/cts_hold.tcl).
source flow/kit.tcl
source flow/backend_report.tcl
load_stage 7_1_global.odb
source flow/estimated_constraints.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
source flow/global_common.tcl
if {![grt::have_routes]} { error "7_1_global.odb holds no global route" }
read_estimated_constraints constraints/baliem_l1d_flow.sdc global_routing
set_repair_limits
estimate_parasitics -global_routing
write_corner_report 7_global_before_hold

# Hold
# Run 17 left hold misses on global-route estimates (-71.7 ps, 2.2 ns TNS at FF) that routing kept,
# and the routed ECO's 781 hold buffers then left 1,658 router markers that 64 iterations did not
# clear. Repairing them here puts the buffers in before detailed routing. The margin covers the
# change from global-route estimates to routed parasitics: run 18, repaired here with 10 ps, read
# -17.8 ps at FF at sign-off (114 endpoints) and -4.0 ps at TT, and its routed ECO round needed 213
# buffers to reach 3 ps, so the change was up to about 28 ps. A 30 ps margin, tried in run 20, put
# 13,533 endpoints into repair: the tree's hold repair leaves most of them just over its own 15 ps on
# placement estimates, and 6,176 lay under 20 ps here. The margin is 15 ps, which takes 665 (283
# under 10 ps).
set axi_registers [all_registers -clock axi_clk]
if {![llength $axi_registers]} { error "no axi_clk registers found" }
set_false_path -hold -from $axi_registers
set_false_path -hold -to $axi_registers
set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt
global_route -start_incremental
repair_timing -hold -hold_margin 15 -max_utilization 70

# Port paths
# A path from or to a port is timed against one reference register's clock pin, and on long port
# nets global-route estimates run high. In run 24, u_fb.beat_line[20]/D, fed over a 170 um net from
# the buffer of l2_fill_addr[26], read +22.8 ps of hold at FF here and -13.9 ps once routed: the net
# fell from 32.4 to 21.0 fF (the data 19.7 ps earlier), and the reference register's clock came
# 21.7 ps earlier against 6.5 ps at the capture register. The path had 222.9 ps of setup slack at SS.
# Paths that start or end at a port are repaired again with a 40 ps margin, register-to-register
# paths left out for this pass. The exception is never taken back in this session: in run 27,
# unset_path_exceptions on the two register lists grew the session past 36 GB, and the stage was
# killed for memory, so the rest of the stage runs in a session of its own
# (flow/global_hold_last.tcl), which reads the constraints again without it.
set registers [all_registers]
set_false_path -hold -from $registers -to $registers
repair_timing -hold -hold_margin 40 -max_utilization 70
detailed_placement
route_with_overflow [list global_route -end_incremental -congestion_report_file $build/reports/7_congestion.rpt]
check_placement -verbose
unset_dont_use $slvt
write_db $build/7_2_hold.odb
