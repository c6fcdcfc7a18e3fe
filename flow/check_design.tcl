# Size, outline, threshold-voltage share and port-register clock arrival of a stage database
source flow/kit.tcl
source flow/backend_report.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/8_final.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Targets
# The planned size is the first full synthesis at SB_DEPTH 12 as placed (72,552 cells in run 16).
# Clock-tree and hold buffers are counted apart, and the rest may grow by 5% for the repair at global
# route and the ECO rounds. Port registers must lie within 5% of the period of their clock's mean
# arrival at every corner, the rule for ASAP7 blocks.
set planned_cells 72552
set cell_target [expr {int($planned_cells * 1.05)}]
set slvt_limit 25.0
set aspect_target 1.3
set port_spread_pct 5.0

# Cells and threshold voltage
# Taps, fillers and macros are not counted. A tree cell drives a clock net and is no clock gate.
set cells 0
set tree_cells 0
set hold_cells 0
set cell_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} { fail "[$inst getName] is not placed" }
  incr cells
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  } elseif {![string match ICG* $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        incr tree_cells
        break
      }
    }
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
if {$cells == 0} { fail "no standard cells in $database" }
set slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]
set logic_cells [expr {$cells - $tree_cells - $hold_cells}]
puts [format "cells %d: %d clock tree, %d hold, %d other (target %d), cell area %.1f um2, SLVT %d (%.2f%%, limit %.0f%%)" \
  $cells $tree_cells $hold_cells $logic_cells $cell_target $cell_area $slvt $slvt_pct $slvt_limit]
if {$logic_cells > $cell_target} { fail "$logic_cells cells outside the clock tree and hold repair, above the target of $cell_target" }
if {$slvt_pct > $slvt_limit} { fail [format "SLVT share %.2f%% is above %.0f%%" $slvt_pct $slvt_limit] }

# Hold buffers by the pins they feed
# A buffer is counted under every kind of pin that its chain of hold buffers reaches first.
set hold_kinds {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set nets {}
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] } }
  set kinds {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]]} { lappend kinds "output port" }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match hold* [$load getName]]} {
        foreach output [$load getITerms] { if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] } }
      } elseif {[[$load getMaster] isBlock]} {
        lappend kinds "macro input"
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend kinds "scan input"
      } elseif {[string match SDFH* $master]} {
        lappend kinds "register data"
      } else {
        lappend kinds "logic"
      }
    }
  }
  dict incr hold_kinds [join [lsort -unique $kinds] " + "]
}
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $hold_kinds] {
  puts [format "hold buffers %6d  %s" $count $kind]
}

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f" \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $aspect]
if {abs($aspect - $aspect_target) > 0.01} { fail [format "core aspect %.3f, target %.1f" $aspect $aspect_target] }

# Clock arrival at the port registers
# This needs a built tree. Parasitics come from the stage's SPEF where the router has written one.
set tree_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf*]]
if {$tree_buffers == 0} {
  fail "no clock tree in $database, so clock arrival cannot be measured"
} else {
  set ::clock_tree_built 1
  read_constraints constraints/baliem_l1d_flow.sdc
  set_propagated_clock [all_clocks]
  source $platform/setRC.tcl
  # A routed database is measured with extracted parasitics only: CHECK_SPEF_DIR names a folder
  # with one SPEF a corner (sign-off's parasitics folder: SS.spef for slow, FF.spef for fast), or
  # else the stage's own SPEF is read. Estimates from placement serve only an unrouted database.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
  }
  set spefs {}
  foreach corner $stage_corners {
    if {[info exists ::env(CHECK_SPEF_DIR)]} {
      set spef $::env(CHECK_SPEF_DIR)/[dict get {slow SS fast FF typical TT} $corner].spef
    } else {
      set spef [file rootname $database].spef
    }
    if {[file exists $spef]} { dict set spefs $corner $spef }
  }
  if {[dict size $spefs] == [llength $stage_corners]} {
    dict for {corner spef} $spefs {
      read_spef -corner $corner $spef
      puts "parasitics at $corner from $spef"
    }
  } elseif {$routed} {
    fail "$database is routed but has no SPEF for every corner (CHECK_SPEF_DIR or [file rootname $database].spef)"
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
  }

  set ports {}
  foreach name [port_registers] { dict set ports $name 1 }
  if {![dict size $ports]} { fail "no port registers found" }
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set period [expr {[get_property [get_clocks $clock] period] * 1e-12}]
    set all {}
    set port {}
    dict for {pin corners} $pins {
      set on_port [dict exists $ports [get_full_name [$pin instance]]]
      dict for {corner time} $corners {
        dict lappend all $corner $time
        if {$on_port} { dict lappend port $corner $time }
      }
    }
    dict for {corner values} $all {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "%-8s %-5s registers %5d  insertion %6.1f to %6.1f ps  skew %5.1f ps" \
        $clock $corner [llength $values] [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
      if {![dict exists $port $corner]} {
        fail "$clock has no port registers at the $corner corner"
        continue
      }
      set values [dict get $port $corner]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set spread [expr {max([tcl::mathfunc::max {*}$values] - $mean, $mean - [tcl::mathfunc::min {*}$values])}]
      set limit [expr {$port_spread_pct / 100.0 * $period}]
      puts [format "%-8s %-5s port registers %5d  mean %6.1f ps  farthest %5.1f ps from it (limit %.1f)" \
        $clock $corner [llength $values] [expr {$mean * 1e12}] [expr {$spread * 1e12}] [expr {$limit * 1e12}]]
      if {$spread > $limit} {
        fail [format "$clock port registers at $corner lie up to %.1f ps from their mean, above %.1f" \
          [expr {$spread * 1e12}] [expr {$limit * 1e12}]]
      }
    }
  }
}

if {$failures} {
  puts "design check: $failures failures"
  exit 1
}
puts "design check: pass"
