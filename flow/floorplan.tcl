# Floorplan: outline, macros, pins and rows
source flow/kit.tcl
load_stage 2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
# The outline is frozen: the chip places the block by it. It was sized for 54% of b59caab's cells
# and macros at width to height 1.3 to 1, on whole rows and sites, and a later netlist keeps it, so
# its start utilization follows its own area (a47ce79: 53.2%).
set margin 1.08
set core_width 310.878
set core_height 238.950

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

# Macros by copy
set macros [array_macros $block]
set data_master [[dict get $macros 0 data 0] getMaster]
set tag_master [[dict get $macros 0 tag 0] getMaster]
set data_width [expr {[$data_master getWidth] / double($dbu)}]
set data_height [expr {[$data_master getHeight] / double($dbu)}]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]

# Data macros
# Copy 0 is placed from the west edge and copy 1 is its mirror image from the east edge. In each copy
# macros 0 and 1 face each other across a channel with their pins, as do 2 and 3, and the two pairs
# stand back to back 2.16 um apart. A macro's pins are on its west side in R0, so MY turns them east.
# The 4.32 um strip at the core's edge holds the port buffers next to the west and east pins.
# Macro corners lie on the 2.16 um grid in y, the common pitch of the rows (0.27) and the M4 tracks
# (0.048), so that their pins sit on track, and on the 0.054 um sites in x.
proc snap {value step} { expr {$step * round($value / $step)} }

set edge_gap 4.32
set channel 15.12
set pair_gap 2.16
set core_left $margin
set core_right [expr {$margin + $core_width}]
set data_bottom [snap [expr {$margin + ($core_height - $data_height) / 2}] 2.16]
set data_top [expr {$data_bottom + $data_height}]

set offsets [list $edge_gap \
  [expr {$edge_gap + $data_width + $channel}] \
  [expr {$edge_gap + 2 * $data_width + $channel + $pair_gap}] \
  [expr {$edge_gap + 3 * $data_width + 2 * $channel + $pair_gap}]]
set west_orients {MY R0 MY R0}
set east_orients {R0 MY R0 MY}

foreach index {0 1 2 3} offset $offsets west_orient $west_orients east_orient $east_orients {
  set x0 [snap [expr {$core_left + $offset}] 0.054]
  set x1 [snap [expr {$core_right - $offset - $data_width}] 0.054]
  place_macro -macro_name [[dict get $macros 0 data $index] getName] -location [list $x0 $data_bottom] -orientation $west_orient
  place_macro -macro_name [[dict get $macros 1 data $index] getName] -location [list $x1 $data_bottom] -orientation $east_orient
}
set copy_width [expr {4 * $data_width + 2 * $channel + $pair_gap}]
set spine_left [expr {$core_left + $edge_gap + $copy_width}]
set spine_right [expr {$core_right - $edge_gap - $copy_width}]

# Tag macros
# Each copy's four tag macros are stacked down from the top of the data macros at the sides of the
# spine, one halo away from data macro 3, with their pins facing the compare logic in the spine.
# Stacked macros stand 2.16 um apart: a tag macro's rd_out[0] pin lies 0.048 um above its lower
# edge, and with the next macro abutting, its M4 access wire broke the spacing rule against that
# macro's obstruction (six markers left after 64 detailed-route iterations in run 16).
set halo 1.08
set tag_gap 2.16
foreach way {0 1 2 3} {
  set y [expr {2.16 * floor(($data_top - ($way + 1) * $tag_height - $way * $tag_gap) / 2.16)}]
  set x0 [snap [expr {$spine_left + $halo}] 0.054]
  set x1 [snap [expr {$spine_right - $halo - $tag_width}] 0.054]
  place_macro -macro_name [[dict get $macros 0 tag $way] getName] -location [list $x0 $y] -orientation MY
  place_macro -macro_name [[dict get $macros 1 tag $way] getName] -location [list $x1 $y] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
puts [format "floorplan: channel %.2f um, spine %.2f um from x %.2f to %.2f" \
  $channel [expr {$spine_right - $spine_left}] $spine_left $spine_right]

# Macro legality
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lassign $corners x0 y0 x1 y1
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach {other other_corners} $boxes {
    lassign $other_corners a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      error "[$inst getName] overlaps $other"
    }
  }
  lappend boxes [$inst getName] $corners
}

# Rows, halos and taps
# Rows are cut one halo around every macro, which keeps cells clear of the macro pins. The kit's tap
# doubles as the end cap, so every row piece, however short, starts and ends with a tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Fetch bus pins
# Bit i of bus_in and bus_out share one x, so that each bit runs straight from south to north. The
# lower half of the bus crosses copy 0 and the upper half copy 1, all on M5. Pins on M7 at the die
# edge stopped the detailed router (DRT-0255 on every M7 bus net), so M7 is left to the long wires.
set bus_width 300
set half [expr {$bus_width / 2}]
set pitch [expr {($copy_width - 2.0) / $half}]
set west_start [expr {$core_left + $edge_gap}]
set east_start [expr {$spine_right}]
for {set bit 0} {$bit < $bus_width} {incr bit} {
  if {$bit < $half} {
    set x [expr {$west_start + 1.0 + ($bit + 0.5) * $pitch}]
  } else {
    set x [expr {$east_start + 1.0 + ($bit - $half + 0.5) * $pitch}]
  }
  place_pin -pin_name "bus_in\[$bit\]" -layer M5 -location [list $x 0.4] -pin_size {0.024 0.8}
  place_pin -pin_name "bus_out\[$bit\]" -layer M5 -location [list $x [expr {$die_height - 0.4}]] -pin_size {0.024 0.8}
}

# The other pins are placed by interface after a first global placement.

write_db $build/3_floorplan.odb

# Report
set report [open $build/reports/3_floorplan.txt w]
puts $report [format "core_width_um      %.3f" $core_width]
puts $report [format "core_height_um     %.3f" $core_height]
puts $report [format "aspect             %.3f" [expr {$core_width / $core_height}]]
puts $report [format "cell_area_um2      %.1f" $cell_area]
puts $report [format "macro_area_um2     %.1f" $macro_area]
puts $report [format "utilization_pct    %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "channel_um         %.2f" $channel]
puts $report [format "spine_um           %.2f" [expr {$spine_right - $spine_left}]]
close $report
puts [exec cat $build/reports/3_floorplan.txt]
