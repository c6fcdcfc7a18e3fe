# Setup ECO by threshold voltage alone, on a routed database
# The kit's LVT, RVT and SLVT cells of one function and size share their outline and pin shapes, so
# a swap between them leaves every wire in place and needs no routing. This round swaps cells on
# failing setup paths at SS to faster flavours (repair_timing's vt_swap move only), checks that each
# changed cell kept its footprint, and has flow/eco_vt_apply.tcl apply the swaps to the input.
# ECO_INPUT and ECO_OUTPUT name the databases; CORNERS must be slow.
source flow/kit.tcl
source flow/backend_report.tcl
source flow/vt_swap_check.tcl
source flow/routed_constraints.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
if {$stage_corners ne "slow"} { error "the threshold-voltage round must run with CORNERS=slow, not $stage_corners" }

load_stage $input
source $platform/setRC.tcl
set block [ord::get_db_block]
set spef $build/[file rootname $input].spef
read_routed_constraints constraints/baliem_l1d_flow.sdc [list slow $spef]
set_repair_limits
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

# Swaps applied in a session of their own
# The resizer's repair left 595 nets of the swapped cells without their wires on run 18, so this
# database is not written. The swaps go to a file, and flow/eco_vt_apply.tcl applies them to a fresh
# copy of the input, checks that no wire was lost, and writes the output with its report.
set swaps $build/reports/${output}_swaps.txt
set file [open $swaps w]
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  if {[$old getName] ne [[$inst getMaster] getName]} {
    puts $file [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $file
set ::env(ECO_SWAPS) $swaps
exec openroad -no_init -no_splash -exit flow/eco_vt_apply.tcl >@ stdout 2>@ stderr
