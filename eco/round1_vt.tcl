# Round 1: threshold-voltage swaps on the setup paths at SS, with no placement or routing change
source eco/round_common.tcl
source flow/vt_swap_check.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
if {$stage_corners ne "slow"} { error "round 1 must run with CORNERS=slow, not $stage_corners" }

set block [load_round $input]
write_corner_report ${output}_before
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }
set before [llength [$block getInsts]]

# Swaps
# The resizer's cell swap marks the cell's nets for the global router, which must be running for it
# (without it, swapMaster crashed in GlobalRouter::addDirtyNet). The route is not ended, so no wire
# or guide changes.
global_route -start_incremental
repair_timing -setup -setup_margin 3 -sequence vt_swap -max_iterations 2000 -skip_last_gasp
write_corner_report ${output}_chosen

lassign [vt_swap_check $block $masters $before] swapped failures
puts [format "eco round 1: %d cells swapped to another threshold voltage (%d instances), %d footprint failures" \
  $swapped $before $failures]
if {$failures} { error "round 1 changed more than threshold voltages" }

# Swaps applied to a fresh copy
# The repair leaves some swapped cells' nets without their wires (run 18: 595 nets), so this
# session's database is never written. The base's apply session swaps the masters in a new session
# on the input and fails if any net loses its wire.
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
