# Setup repair after the clock tree
source flow/kit.tcl
source flow/backend_report.tcl
load_stage 6_1_tree.odb

# Scan chains by clock family and leaf
# The reorder gives some flop outputs long shift wires (385 hops over 30 um in run 23). Done in the
# hold session, after this repair, it left them unrepaired: run 23 read -167.1 ps at SS after hold
# repair, on a path whose first flop's output drove a 32.5 fF shift wire at a 413 ps slew. Here the
# electrical and setup repair below see the final chains.
# The chain ends go to flops near the mean clock arrival at SS (flow/scan_restitch.tcl), so the
# arrivals are read first, on placement estimates, midway between early and late as sign-off's
# port budgets count them.
source flow/estimated_constraints.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top -clock M4-$signal_top
set_wire_rc -clock -layer M5
read_estimated_constraints constraints/baliem_l1d_flow.sdc placement
set_repair_limits
set scan_end_arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  dict set scan_end_arrivals [[sta::sta_to_db_pin $pin] getInst] [expr {[dict get $corners slow] * 1e12}]
}
set scan_end_mean [expr {[tcl::mathop::+ {*}[dict values $scan_end_arrivals]] / [dict size $scan_end_arrivals]}]
puts [format "scan restitch: %d clk registers, mean arrival %.1f ps at SS" [dict size $scan_end_arrivals] $scan_end_mean]
source flow/scan_restitch.tcl
estimate_parasitics -placement

# Electrical repair
repair_design -slew_margin 10 -cap_margin 10

# Setup
# Bounded passes, as in placement: SLVT is offered only where LVT and RVT leave a violation.
set repair_options {-setup -setup_margin 5 -max_utilization 70 -repair_tns 10 -max_iterations 400}
set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt
repair_timing {*}$repair_options -sequence sizeup,swap
if {[sta::worst_slack -max] < 0} {
  unset_dont_use $slvt
  repair_timing {*}$repair_options -sequence vt_swap,sizeup,swap
  set_dont_use $slvt
}

unset_dont_use $slvt

# Legal placement and a last sizing round
detailed_placement
optimize_mirroring
estimate_parasitics -placement
if {[sta::worst_slack -max] < 0} {
  repair_timing {*}$repair_options -sequence sizeup,swap,vt_swap
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose
check_constraints
write_db $build/6_2_setup.odb
write_corner_report 6_2_setup
