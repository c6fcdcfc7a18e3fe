# Round 3: slew and capacitance, then hold at FF, on the setup-repaired database
source eco/round_common.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
if {$stage_corners ne "slow fast"} { error "round 3 must run with CORNERS=\"slow fast\", not \"$stage_corners\"" }

set block [load_round $input]
write_corner_report ${output}_before
set before [connections $block]
hold_port_nets $block

# Both corners are loaded so that no hold buffer breaks setup at SS. With both loaded, OpenSTA gives
# axi_clk the slow latency up to its gate at FF too, so hold on axi_clk registers is left out of this
# session alone (the base's tree stage does the same).
set axi_registers [all_registers -clock axi_clk]
if {![llength $axi_registers]} { error "no axi_clk registers found" }
set_false_path -hold -from $axi_registers
set_false_path -hold -to $axi_registers

# Repair
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt
repair_timing -hold -hold_margin 3 -max_utilization 70
unset_dont_use $slvt
set locked [lock_unchanged $block $before]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

lassign [unroute_changes $block $before] touched nets
puts [format "eco round 3: %d instances added or changed (%d before), %d nets to route again" \
  $touched [dict size $before] $nets]
end_incremental_route
finish_round $block $output
