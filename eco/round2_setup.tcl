# Round 2: sizing of the setup paths that remain at SS, with ECO routing
source eco/round_common.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
if {$stage_corners ne "slow"} { error "round 2 must run with CORNERS=slow, not $stage_corners" }

set block [load_round $input]
write_corner_report ${output}_before

# The base's fill comes out here and goes back in the finish stage, with fillers of each threshold
# voltage next to its own cells.
remove_fillers
set before [connections $block]
hold_port_nets $block

# Repair
# SLVT stays out, because round 1 has already taken the swaps that the paths could use. The buffer
# move is left out: on run 20's routed database it stopped the round with RSZ-0074 (no tree from the
# global routes of a net whose guides reach 1 of its 10 pins).
global_route -start_incremental
set slvt [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $slvt
repair_timing -setup -setup_margin 3 -max_utilization 70 -repair_tns 100 -max_iterations 400 \
  -sequence sizeup,swap -skip_last_gasp
unset_dont_use $slvt
set locked [lock_unchanged $block $before]
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

lassign [unroute_changes $block $before] touched nets
puts [format "eco round 2: %d instances added or changed (%d before), %d nets to route again" \
  $touched [dict size $before] $nets]
end_incremental_route
finish_round $block $output
