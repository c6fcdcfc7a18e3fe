# Global placement
source flow/kit.tcl
source flow/pin_order.tcl
load_stage 4_pdn.odb
read_constraints constraints/baliem_l1d_flow.sdc
set_repair_limits
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top -clock M4-$signal_top

# First placement, scan chains and pins
global_placement -skip_io -density 0.55
source flow/scan_chains.tcl
check_constraints
# The pins keep the committed pin order (flow/baliem_l1d_pins.txt), which the chip has. The order
# was first derived by constrain_pin_order and place_pins, and the handoff writes it again from the
# final database, where sign-off's rebuilt check compares the two.
place_pin_order flow/baliem_l1d_pins.txt

# Port buffers and scan enable tree
# Every switching port gets a buffer of its own, as sign-off asks.
buffer_ports -inputs -outputs
source flow/scan_enable_tree.tcl
global_connect

# Placement with pins
# Timing-driven mode is left off. In this OpenROAD each of its iterations rebuffers every driver
# (about 20 minutes at 80,000 cells), so timing is repaired in the next stage instead.
global_placement -density 0.55 -pad_left 1 -pad_right 1

set moved [pin_order_moved flow/baliem_l1d_pins.txt]
if {[llength $moved]} { error "[llength $moved] pins left the pin order, such as [lindex $moved 0]" }

estimate_parasitics -placement
check_supply_pins
write_db $build/5_1_global.odb

source flow/report.tcl
write_stage_report 5_1_global
