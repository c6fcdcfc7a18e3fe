# Setup ECO by threshold voltage alone, on a routed database
# The kit's LVT, RVT and SLVT cells of one function and size share their outline and pin shapes, so
# a swap between them leaves every wire in place and needs no routing. This round swaps cells on
# failing setup paths at SS to faster flavours (repair_timing's vt_swap move only), checks that each
# changed cell kept its footprint, and writes the database with the input's parasitics.
# ECO_INPUT and ECO_OUTPUT name the databases; CORNERS must be slow.
source flow/kit.tcl
source flow/backend_report.tcl
source flow/vt_swap_check.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
if {$stage_corners ne "slow"} { error "the threshold-voltage round must run with CORNERS=slow, not $stage_corners" }

load_stage $input
set ::clock_tree_built 1
read_constraints constraints/baliem_l1d_flow.sdc
set_propagated_clock [all_clocks]
set_repair_limits
source $platform/setRC.tcl
set block [ord::get_db_block]
set spef $build/[file rootname $input].spef
if {![file exists $spef]} { error "no routed parasitics $spef" }
read_spef -corner slow $spef
write_corner_report ${output}_before

set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }
set before [llength [$block getInsts]]

# The resizer's cell swap marks the cell's nets for the global router, which must be running for it
# (without it, swapMaster crashed in GlobalRouter::addDirtyNet). The route is not ended: no wire or
# guide changes.
global_route -start_incremental
repair_timing -setup -setup_margin 3 -sequence vt_swap -max_iterations 2000 -skip_last_gasp

# Footprint check (flow/vt_swap_check.tcl)
lassign [vt_swap_check $block $masters $before] swapped failures
puts [format "eco vt: %d cells swapped to another threshold voltage (%d instances), %d footprint failures" \
  $swapped $before $failures]
if {$failures} { error "the threshold-voltage round changed more than threshold voltages" }

write_db $build/$output.odb
file copy -force $spef $build/$output.spef
read_spef -corner slow $build/$output.spef
source flow/report.tcl
write_stage_report $output
write_corner_report $output
set file [open $build/reports/${output}_touched.txt w]
puts $file "touched_instances   $swapped"
puts $file "instances_before    $before"
puts $file [format "touched_pct         %.2f" [expr {100.0 * $swapped / $before}]]
close $file
