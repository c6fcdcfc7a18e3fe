# Port registers to the mean clock arrival by threshold voltage, on a routed database
# Sign-off holds the clk registers on port paths within 5% of the period of the mean arrival over
# all clk registers. The tree puts them within about 30 ps at SS, and routing adds up to 30 ps more
# where the register tree's upper nets come out longer than the tree's estimate (run 30: 57.8 ps
# against 55.6). This round swaps clock buffers on the paths of the port registers past
# CLOCK_TARGET ps: a late register's buffers to a faster flavour, an early one's to a slower, one at
# a time, and keeps a swap that lowers the worst offset, or that lowers the registers' total excess
# over the target without raising the worst. Only the leaf buffer and the one above it are tried:
# on run 31's tree a swap higher up moved a whole branch and put 900 registers past the target. The flavours share outline and pins, so no wire
# moves; flow/eco_vt_apply.tcl applies the swaps to a fresh copy of the input. A swap is kept only
# if it leaves setup at SS no worse than before or at 0, and the hold round that follows repairs
# hold at the swapped leaves.
# CLOCK_STEP choose (CORNERS=slow) picks and applies the swaps; CLOCK_STEP report writes the
# offsets of ECO_OUTPUT at the session's corner.
source flow/kit.tcl
source flow/backend_report.tcl
source flow/routed_constraints.tcl
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set step $::env(CLOCK_STEP)
set target [expr {[info exists ::env(CLOCK_TARGET)] ? $::env(CLOCK_TARGET) : 45.0}]
set trials [expr {[info exists ::env(CLOCK_TRIALS)] ? $::env(CLOCK_TRIALS) : 80}]
if {[llength $stage_corners] != 1} { error "the clock round loads one corner a session, not $stage_corners" }
if {$step eq "choose" && $stage_corners ne "slow"} { error "the clock round chooses its swaps with CORNERS=slow" }

set database [expr {$step eq "choose" ? $input : "$output.odb"}]
load_stage $database
source $platform/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
read_routed_constraints constraints/baliem_l1d_flow.sdc [list $stage_corners $build/[file rootname $database].spef]

# Offsets from the mean
# The mean is over every clk register, as sign-off takes it. Returns the mean and a dict of port
# register name and offset, both in ps.
set port_names {}
foreach name [port_registers] { dict set port_names $name 1 }
set port_insts {}

proc port_offsets {} {
  global port_names port_insts
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set total 0.0
  dict for {pin corners} $pins { set total [expr {$total + [lindex [dict values $corners] 0]}] }
  set mean [expr {$total / [dict size $pins]}]
  set offsets {}
  dict for {pin corners} $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $port_names $name]} {
      if {![dict exists $port_insts $name]} { dict set port_insts $name [sta::sta_to_db_inst [$pin instance]] }
      dict set offsets $name [expr {([lindex [dict values $corners] 0] - $mean) * 1e12}]
    }
  }
  if {![dict size $offsets]} { error "clock round: no port register on clk" }
  return [list [expr {$mean * 1e12}] $offsets]
}

# Worst offset, registers past the target and their total excess
proc offset_figures {offsets} {
  global target
  set worst 0.0
  set over 0
  set excess 0.0
  dict for {name offset} $offsets {
    set worst [expr {max($worst, abs($offset))}]
    if {abs($offset) > $target} {
      incr over
      set excess [expr {$excess + abs($offset) - $target}]
    }
  }
  return [list $worst $over $excess]
}

if {$step eq "report"} {
  lassign [port_offsets] mean offsets
  lassign [offset_figures $offsets] worst over excess
  set corner_name [dict get {slow SS fast FF} $stage_corners]
  set file [open $build/reports/${output}_ports_$corner_name.txt w]
  puts $file [format "%s port_registers %d mean_ps %.1f worst_off_mean_ps %.1f over_target %d target_ps %.1f" \
    $corner_name [dict size $offsets] $mean $worst $over $target]
  close $file
  puts [exec cat $build/reports/${output}_ports_$corner_name.txt]
  exit 0
}

# Clock cells from the register up to the first cell that is not a buffer, inverter or clock gate
proc clock_path {inst} {
  set path {}
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { return $path }
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $path] < 64} {
    if {[llength [$net getBTerms]]} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$cell findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set input [$cell findITerm A]
    } else {
      break
    }
    lappend path $cell
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $path
}

# The same cell one flavour faster or slower, or NULL
proc flavour {master direction} {
  global db
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt]} { return "NULL" }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index > 2} { return "NULL" }
  return [$db findMaster ${base}_ASAP7_75t_[lindex $order $index]]
}

proc swap_to {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
}

set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }

# The resizer's cell swap marks the cell's nets for the global router, which must be running for it.
# The route is not ended, so no wire or guide changes.
global_route -start_incremental

lassign [port_offsets] mean offsets
lassign [offset_figures $offsets] worst over excess
set report [open $build/reports/${output}_swaps_log.txt w]
puts $report [format "before: mean %.1f ps, %d port registers, worst %.1f ps off the mean, %d past %.1f ps, excess %.1f ps" \
  $mean [dict size $offsets] $worst $over $target $excess]

# Swaps, one at a time
# A cell once tried is not tried again, in either direction.
set tried {}
set kept 0
set trial 0
while {$over && $trial < $trials} {
  set pick ""
  foreach entry [lsort -real -decreasing -index 1 [lmap {name offset} $offsets {list $name [expr {abs($offset)}] $offset}]] {
    lassign $entry name size offset
    if {$size <= $target} break
    set direction [expr {$offset > 0 ? "faster" : "slower"}]
    foreach cell [lrange [clock_path [dict get $port_insts $name]] 0 1] {
      if {[dict exists $tried [$cell getName]]} continue
      set new [flavour [$cell getMaster] $direction]
      if {$new eq "NULL"} continue
      set pick [list $cell $new $name $direction]
      break
    }
    if {$pick ne ""} break
  }
  if {$pick eq ""} break
  lassign $pick cell new name direction
  incr trial
  dict set tried [$cell getName] 1
  set old [$cell getMaster]
  set wns [sta::worst_slack -max]
  swap_to $cell $new
  lassign [port_offsets] new_mean new_offsets
  lassign [offset_figures $new_offsets] new_worst new_over new_excess
  set keep [expr {(($new_worst < $worst - 0.05 && $worst > $target) || ($new_worst <= max($worst, $target) + 0.05 && $new_excess < $excess - 0.05))
                  && [sta::worst_slack -max] >= min($wns, 0.0) - 0.05}]
  puts $report [format "trial %d: %s %s -> %s for %s (%s): worst %.1f -> %.1f ps, past target %d -> %d, excess %.1f -> %.1f ps, %s" \
    $trial [$cell getName] [$old getName] [$new getName] $name $direction $worst $new_worst $over $new_over \
    $excess $new_excess [expr {$keep ? "kept" : "undone"}]]
  if {$keep} {
    incr kept
    lassign [list $new_mean $new_offsets $new_worst $new_over $new_excess] mean offsets worst over excess
  } else {
    swap_to $cell $old
  }
}
puts $report [format "after: mean %.1f ps, worst %.1f ps off the mean, %d past %.1f ps, excess %.1f ps, %d swaps kept of %d trials" \
  $mean $worst $over $target $excess $kept $trial]

# Early capture of input paths
# An input budget counts from the reference register's late arrival, and the capture register's
# clock comes early, so each side carries 5% of derate. Where the setup round leaves such a path
# short because it is all SLVT already (run 32: ld1_rsp_ready to u_pipe1.ready_held, -1.0 ps), a
# slower leaf buffer at the capture register buys it back (+3.3 ps on that run). The leaf buffer of
# the capture register of every failing input path goes to a slower flavour when that raises the
# total negative slack at SS without lowering the worst slack or putting a port register past the
# target. The round therefore follows the setup round.
set input_names {}
foreach port [all_inputs] { dict set input_names [get_full_name $port] 1 }
set late_leaves {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  if {![dict exists $input_names [get_full_name [get_property $path startpoint]]]} continue
  set pin [get_property $path endpoint]
  if {[catch {get_full_name [$pin instance]} name] || ![dict exists $offsets $name]} continue
  set leaf [lindex [clock_path [dict get $port_insts $name]] 0]
  if {$leaf eq "" || [dict exists $tried [$leaf getName]] || [dict exists $late_leaves [$leaf getName]]} continue
  dict set late_leaves [$leaf getName] [list $leaf $name [get_property $path slack]]
}
set setup_kept 0
set setup_trials 0
dict for {leaf_name entry} $late_leaves {
  lassign $entry cell name slack
  set new [flavour [$cell getMaster] slower]
  if {$new eq "NULL"} continue
  incr setup_trials
  set old [$cell getMaster]
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  swap_to $cell $new
  set new_wns [sta::worst_slack -max]
  set new_tns [sta::total_negative_slack -max]
  lassign [port_offsets] new_mean new_offsets
  lassign [offset_figures $new_offsets] new_worst new_over new_excess
  set keep [expr {$new_tns > $tns + 0.05 && $new_wns >= $wns - 0.05 && $new_worst <= max($worst, $target) + 0.05}]
  puts $report [format "input path: %s %s -> %s for %s (%.1f ps): wns %.1f -> %.1f ps, tns %.1f -> %.1f ps, worst offset %.1f -> %.1f ps, %s" \
    $leaf_name [$old getName] [$new getName] $name $slack $wns $new_wns $tns $new_tns $worst $new_worst \
    [expr {$keep ? "kept" : "undone"}]]
  if {$keep} {
    incr setup_kept
    lassign [list $new_mean $new_offsets $new_worst $new_over $new_excess] mean offsets worst over excess
  } else {
    swap_to $cell $old
  }
}
puts $report [format "input paths: %d leaf buffers slower of %d trials; worst %.1f ps off the mean" $setup_kept $setup_trials $worst]
close $report
puts [exec cat $build/reports/${output}_swaps_log.txt]

# Swaps applied in a session of their own (flow/eco_vt_apply.tcl)
set swaps $build/reports/${output}_swaps.txt
set file [open $swaps w]
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  if {[$old getName] ne [[$inst getMaster] getName]} {
    puts $file [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $file
exec env ECO_SWAPS=$swaps openroad -no_init -no_splash -exit flow/eco_vt_apply.tcl >@ stdout 2>@ stderr
