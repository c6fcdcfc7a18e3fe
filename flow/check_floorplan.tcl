# Floorplan targets held against the placed design and the flow's settings
source flow/kit.tcl

set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/5_1_global.odb"}]
set start [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build/3_floorplan.odb"}]
read_db $placed
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc microns {value} { expr {$value / $::dbu} }

# Outline, utilization and aspect at the start
# The outline is frozen at 313.038 x 241.110 um, sized for 54% of b59caab's netlist. The start is
# the floorplan database, before taps and repair buffers. A later netlist keeps the outline, so its
# start utilization holds within one point of 54% (a47ce79's netlist is 1.4% smaller: 53.22%).
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $start
set start_block [[$start_db getChip] getBlock]
set core [$start_block getCoreArea]
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $area / ([$core dx] * double([$core dy]))}]
set aspect [expr {double([$core dx]) / [$core dy]}]
set start_die [$start_block getDieArea]
set die_width [expr {[$start_die dx] / $dbu}]
set die_height [expr {[$start_die dy] / $dbu}]
if {abs($die_width - 313.038) > 0.0005 || abs($die_height - 241.110) > 0.0005} {
  fail [format "die is %.3f x %.3f um, frozen outline 313.038 x 241.110" $die_width $die_height]
}
if {abs($utilization - 54) > 1.0} { fail [format "utilization at the start is %.2f%%, target 54 +/- 1" $utilization] }
if {abs($aspect - 1.3) > 0.01} { fail [format "core aspect is %.3f, target 1.3 +/- 0.01" $aspect] }
puts [format "start: utilization %.2f%%, aspect %.3f" $utilization $aspect]

set core [$block getCoreArea]
if {[$core dx] != [[$start_block getCoreArea] dx] || [$core dy] != [[$start_block getCoreArea] dy]} {
  fail "the placed core differs from the floorplan's"
}

# Macros
# Copy 1 mirrors copy 0 about the vertical centre line, each pair faces a channel of at least 15 um,
# and the tag macros stand in a column at the north end of the spine with pins towards it.
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set macros [array_macros $block]
set expected {data 0 MY data 1 R0 data 2 MY data 3 R0 tag 0 MY tag 1 MY tag 2 MY tag 3 MY}
foreach {kind index orient} $expected {
  set west [dict get $macros 0 $kind $index]
  set east [dict get $macros 1 $kind $index]
  set mirrored [expr {$orient eq "MY" ? "R0" : "MY"}]
  if {[$west getOrient] ne $orient} { fail "copy 0 $kind $index is [$west getOrient], expected $orient" }
  if {[$east getOrient] ne $mirrored} { fail "copy 1 $kind $index is [$east getOrient], expected $mirrored" }
  set a [$west getBBox]
  set b [$east getBBox]
  if {abs(([$a xMin] + [$b xMax]) / 2.0 - $centre) > 0.06 * $dbu || [$a yMin] != [$b yMin]} {
    fail "copy 1 $kind $index is not the mirror image of copy 0 $kind $index"
  }
  foreach inst [list $west $east] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[$inst getName] is not fixed" }
  }
}
foreach copy {0 1} {
  foreach {left right} {0 1 2 3} {
    set box0 [[dict get $macros $copy data $left] getBBox]
    set box1 [[dict get $macros $copy data $right] getBBox]
    set gap [expr {$copy == 0 ? [$box1 xMin] - [$box0 xMax] : [$box0 xMin] - [$box1 xMax]}]
    if {[microns $gap] < 15.0} { fail [format "copy %d channel of data %d and %d is %.2f um" $copy $left $right [microns $gap]] }
  }
  set data_top [[[dict get $macros $copy data 0] getBBox] yMax]
  foreach way {0 1 2 3} {
    set box [[dict get $macros $copy tag $way] getBBox]
    if {[$box yMax] > $data_top || [$box yMin] < $data_top - (4 * 21.6 + 4 * 2.16) * $dbu} {
      fail "copy $copy tag $way is not in the column at the north end of the spine"
    }
  }
}

# Keep-outs
# No row and no cell may come within the 1.08 um halo of a macro.
set halo [expr {1.08 * $dbu - 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
}
proc near {box macro} {
  expr {[$box xMin] < [$macro xMax] + $::halo && [$macro xMin] - $::halo < [$box xMax] &&
        [$box yMin] < [$macro yMax] + $::halo && [$macro yMin] - $::halo < [$box yMax]}
}
foreach row [$block getRows] {
  foreach macro $macros {
    if {[near [$row getBBox] $macro]} { fail "row [$row getName] enters a macro halo" }
  }
}
# Cells are held to the halos only once detailed placement has made them legal.
if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach macro $macros {
      if {[near [$inst getBBox] $macro]} { incr intruders }
    }
  }
  if {$intruders} { fail "$intruders cells lie within a macro halo" }
} else {
  puts "keep-outs: rows only, the cells are not legalized yet"
}

# Pin sides and layers
set die [$block getDieArea]
set west {clk rst_n scan_en scan_in* scan_out* ld0_* ld1_* st_req_*}
set east {l2_* axi_*}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[string match {bus_in*} $name]} {
    set side south
    set layers {M5}
  } elseif {[string match {bus_out*} $name]} {
    set side north
    set layers {M5}
  } else {
    set side ""
    foreach pattern $west { if {[string match $pattern $name]} { set side west } }
    foreach pattern $east { if {[string match $pattern $name]} { set side east } }
    set layers {M6}
  }
  set on [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
    south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
  if {$side eq ""} {
    fail "$name belongs to no interface"
  } elseif {![dict get $on $side]} {
    fail "$name is not on the $side edge"
  }
  if {$layer ni $layers} { fail "$name is on $layer, expected [join $layers { or }]" }
  if {[regexp {^bus_in\[(\d+)\]$} $name -> bit]} {
    set x_in($bit) [expr {[$box xMin] + [$box xMax]}]
  } elseif {[regexp {^bus_out\[(\d+)\]$} $name -> bit]} {
    set x_out($bit) [expr {[$box xMin] + [$box xMax]}]
  }
}
foreach bit [array names x_in] {
  if {![info exists x_out($bit)] || $x_out($bit) != $x_in($bit)} { fail "bus bit $bit does not run straight north" }
}
if {[array size x_in] != 300} { fail "[array size x_in] bus_in pins, expected 300" }

# Routing layers
# Signals may use M1 to M7 only, so the flow's top layer must be M7 and nothing but supply may lie above it.
if {$signal_top ne "M7"} { fail "the flow routes signals up to $signal_top" }
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        fail "signal pin [$bterm getName] lies above M7"
      }
    }
  }
}

# Rail feeds
# Each stretch of the M1 and M2 rails must lie within 6 um of a via up to the straps (see
# flow/check_rails.tcl).
source flow/check_rails.tcl
foreach line [rail_feeds $block 6.0] {
  lassign $line verdict text
  if {$verdict eq "FAIL"} { fail $text } else { puts $text }
}

# Scan chains
# Each chain runs from scan_in[i] through SI and QN of its flops, and buffers that repair may add, to
# scan_out[i]. Every scan flop is in exactly one chain and the lengths differ by one at most.
proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

set chained 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set length 0
  set sinks [scan_sinks [$bterm getNet]]
  while {1} {
    if {[llength $sinks] != 1} {
      fail "chain $chain breaks after $length flops ([llength $sinks] next pins)"
      break
    }
    set sink [lindex $sinks 0]
    if {[string match {scan_out*} $sink]} {
      if {$sink ne "scan_out\[$chain\]"} { fail "chain $chain ends on $sink" }
      break
    }
    if {[info exists seen([$sink getName])]} {
      fail "[$sink getName] is in two chains"
      break
    }
    set seen([$sink getName]) $chain
    incr length
    set sinks [scan_sinks [[$sink findITerm QN] getNet]]
  }
  lappend lengths $length
  incr chained $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
if {$chained != $flops} { fail "$chained of $flops scan flops are on a chain" }
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { fail "chain lengths $lengths are not balanced" }
puts "scan: 16 chains, $chained flops, lengths [lsort -unique -integer $lengths]"

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
