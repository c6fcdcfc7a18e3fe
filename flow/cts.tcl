# Clock tree
source flow/kit.tcl
source flow/backend_report.tcl
load_stage 5_place.odb
read_constraints constraints/baliem_l1d_flow.sdc
set_repair_limits
source $platform/setRC.tcl
set_routing_layers -signal $signal_bottom-$signal_top -clock M4-$signal_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires
# The tree is routed mostly on M5 and M6, so its wires are estimated with M5's resistance rather
# than the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# Macro clock pins
# The macros are taken off the clock net before the tree is built and hung on the register tree
# afterwards. Left on, they get a macro tree of their own that the builder does not balance with
# the registers' tree.
set macros [get_cells -filter "is_memory"]
set macro_clocks {}
foreach pin [get_pins -of_objects $macros -filter "is_clock"] {
  set iterm [sta::sta_to_db_pin $pin]
  lappend macro_clocks $iterm
  $iterm disconnect
}
if {[llength $macro_clocks] != [llength $macros]} {
  error "[llength $macros] macros but [llength $macro_clocks] macro clock pins"
}

# Clock gate strength
# The RTL places ICGx1 in RVT for every clock gate. The builder hangs a subtree below each gate whose
# root buffer takes about 9 fF, so the gate's edge is slow and its delay follows the wire that routing
# gives it: in run 24 the gate of u_pipe1.g_park[1] drove 9.0 fF at a 140 ps slew (69 ps) on placement
# estimates, 13.4 fF at 207 ps on global-route estimates and 16.8 fF at 261 ps (113 ps) once routed,
# and the branch's registers came 76.6 ps after the registers' mean at SS in sign-off, against 13 ps
# on placement estimates. Every gate becomes ICGx4 in LVT, the tree's own flavour, before the tree is
# built. The function is the same; legalization places the wider cells later in this stage.
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
if {$strong_gate eq "NULL"} { error "no ICGx4_ASAP7_75t_L in the libraries" }
set swapped_gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} continue
  if {$master ne "ICGx1_ASAP7_75t_R"} { error "clock gate [$inst getName] is $master, not the RTL's ICGx1_ASAP7_75t_R" }
  if {![$inst swapMaster $strong_gate]} { error "clock gate [$inst getName] could not take ICGx4_ASAP7_75t_L" }
  incr swapped_gates
}
puts "clock gates: $swapped_gates swapped to ICGx4_ASAP7_75t_L"

# Generated clocks
# With axi_clk defined on the gate's output, the builder balanced that gate apart from the others
# and padded it with 16 delay buffers, 250 ps behind clk. Without it the gate is balanced like the
# queue gates. The constraints are read again after the tree and define it once more.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} { delete_generated_clock $clock }
}

# Tree
# Buffers are LVT, as are most flops, so that the tree and its sinks track each other across corners.
# No net of the tree gets the double-spacing rule: with the root of each of the 255 gated branches on
# it, global routing of run 12 spent its overflow iterations dropping the rule net by net.
set tree_buffer BUFx12f_ASAP7_75t_L
set root_buffer BUFx24_ASAP7_75t_L
# The builder takes the 253 clock gates for macro sinks and puts them on a tree of their own. The
# macro clustering options, meant for the memories that are now off the net, clustered that tree
# coarsely, and the u_sb data gates came 70 ps after the register mean and the u_pipe1 park gates
# 27 ps before it. Without them, and with the builder's own repair of long clock nets, every gate
# family fell within 12 ps of the mean on run 18's placement: skew 78.4 ps against 112.9 ps and
# setup -85.6 ps against -106.4 ps after the tree.
clock_tree_synthesis \
  -root_buf $root_buffer \
  -buf_list $tree_buffer \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# Long clock wires
# A few leaf nets of the builder span the whole south band (the fetch-bus registers), and their leaf
# buffers took 196 ps, so the long clock wires are buffered before any balancing.
repair_clock_nets

# Tree buffers back at their loads
# The builder puts a level buffer at the centre of its sub-region. Where that centre lies on a tag
# macro, legalization pushes the buffer to the macro's edge: in run 17 a fifth-level buffer stood
# 76 um west of the 28 leaf buffers it drives, and their registers came up to 85 ps after the mean.
# A clock buffer that stands more than 25 um from the centroid of its loads moves there before
# legalization, the deepest first, so that a parent follows its moved children.
proc clock_buffer_depth {inst} {
  set depth 0
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && [$net getSigType] eq "CLOCK" && $depth < 64} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  return $depth
}
set clock_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  lappend clock_buffers [list [clock_buffer_depth [$driver getInst]] [$driver getInst]]
}
set moved_buffers 0
foreach entry [lsort -integer -decreasing -index 0 $clock_buffers] {
  set inst [lindex $entry 1]
  set net [[$inst findITerm Y] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  if {!$loads} continue
  set centre_x [expr {round($sum_x / $loads)}]
  set centre_y [expr {round($sum_y / $loads)}]
  lassign [[$inst findITerm Y] getAvgXY] ok x y
  if {abs($x - $centre_x) + abs($y - $centre_y) > 25 * $dbu} {
    $inst setLocation $centre_x $centre_y
    incr moved_buffers
  }
}
puts "clock buffers: $moved_buffers of [llength $clock_buffers] moved to the centroid of their loads"

# The constraints are read again for the generated clock, still with ideal port budgets.
read_constraints constraints/baliem_l1d_flow.sdc

# Root at the clk pin
# A root buffer at the west pin drives the trunk to the centre of the tree, so that the port's
# own driver sees one short net.
set clk_pin [$block findBTerm clk]
set pin_box [$clk_pin getBBox]
set core [$block getCoreArea]
set root_x [expr {max([$pin_box xMax], [$core xMin]) / double($dbu) + 1.0}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
insert_buffer -net clk -buffer_cell $root_buffer -location [list $root_x $root_y] \
  -buffer_name clk_root -net_name clk_trunk

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock sources
# A net belongs to the register tree when a chain of buffers leads from it to the clk port without
# a clock gate. Gates and registers are found from the net that drives each clock pin.
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return port }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return none }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    if {![string match BUF* [[$inst getMaster] getName]]} { return none }
    set net [[$inst findITerm A] getNet]
  }
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  expr {(abs($ix - $x) + abs($iy - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Register arrivals by gate, midway between early and late at the slow corner, as the port budgets
# measure them
proc gate_arrivals {} {
  set groups {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set source [clock_source [[sta::sta_to_db_pin $pin] getNet]]
      if {$source eq "none"} continue
      set key [expr {$source eq "port" ? "free" : [$source getName]}]
      dict lappend groups $key [dict get $corners slow]
    }
  }
  return [dict map {key values} $groups { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

# Macros on the register tree
# A macro's clock pin takes 25 fF, about as much as a whole leaf of flops, so each macro gets a buffer
# of its own beside its clock pin. It copies the nearest register-tree leaf buffer and hangs on the
# same parent net, which keeps the macro at the leaves' depth.
set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [clock_source $net] ne "port"} continue
  dict set leaves [$net getName] [[$net getFirstOutput] getInst]
}
if {![dict size $leaves]} { error "no register-tree leaf for the macro clock pins" }

foreach iterm $macro_clocks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  dict for {name driver} $leaves {
    set length [distance $driver $x $y]
    if {$best eq "" || $length < $best_length} {
      set best $driver
      set best_length $length
    }
  }

  set macro [$iterm getInst]
  set macro_box [$macro getBBox]
  set side [expr {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax]) ? -3.0 : 1.0}]
  set edge [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
  set name clkbuf_macro_[llength [$block getNets]]
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set net [odb::dbNet_create $block clknet_macro_[llength [$block getNets]]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($edge + $side * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  $iterm connect $net
  puts [format "%s/clk: own buffer %s, copied from %s %.1f um away" [$macro getName] $name [$best getName] $best_length]
}

detailed_placement
estimate_parasitics -placement

# Slow clock nets
# The builder's repair of long clock nets put one buffer (wire5485 in run 20) in front of 22 leaf
# buffers spread over 30 by 35 um, and the far leaves took their edge 33 ps after the buffer's output;
# their 347 registers came 41 ps after the mean, and the port registers among them broke sign-off's
# 55.6 ps limit once routed. A clock net that drives only buffers, at least min_loads of them, and
# whose latest load takes its edge more than the threshold after the driver's output is split in two
# along the longer side of its loads' bounding box: the half farther from the driver gets a copy of
# the driver at its centroid, on the driver's own input net, so that both halves keep their depth.
# On run 20's placement this split 7 nets and brought the port registers from 48.2 to 34.0 ps of their
# mean at SS (skew among all registers 78.4 to 84.8 ps). A second pass split 2 more and read 37.9 ps.
proc split_slow_clock_nets {threshold_ps min_loads} {
  set block [ord::get_db_block]
  sta::worst_slack -max
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set loads {}
    set buffers_only 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffers_only 0; break }
      lappend loads $iterm
    }
    if {!$buffers_only || [llength $loads] < $min_loads} continue
    set out [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    set latest $out
    foreach iterm $loads {
      set latest [expr {max($latest, [get_property [get_pins [[$iterm getInst] getName]/A] arrival_max_rise])}]
    }
    if {$latest - $out > $threshold_ps} { lappend candidates [list $net $inst $loads [expr {$latest - $out}]] }
  }
  set split 0
  foreach entry $candidates {
    set index [incr ::clock_net_splits]
    lassign $entry net inst loads delay
    set points {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
    set xs [lmap p $points {lindex $p 0}]
    set ys [lmap p $points {lindex $p 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set halves [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
    lassign [$inst getLocation] dx dy
    set far ""
    set far_distance -1
    foreach group $halves {
      set cx [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 0}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$distance > $far_distance} {
        set far $group
        set far_distance $distance
        set far_x $cx
        set far_y $cy
      }
    }
    set name clkbuf_split_$index
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set new_net [odb::dbNet_create $block clknet_split_$index]
    $new_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $new_net
    $copy setLocation $far_x $far_y
    $copy setPlacementStatus PLACED
    foreach p $far {
      set iterm [lindex $p 2]
      $iterm disconnect
      $iterm connect $new_net
    }
    puts [format "slow clock net %s: %d loads, the latest %.1f ps after the driver; %d moved to %s" \
      [$net getName] [llength $loads] $delay [llength $far] $name]
    incr split
  }
  return $split
}
set clock_net_splits 0
set split [split_slow_clock_nets 15 8]
puts "slow clock nets: $split split"
global_connect
detailed_placement
estimate_parasitics -placement

# Free register branch
# At full size the builder leaves most gated branches about equally late (190 of 255 gates by 35 ps
# in one trial), and lifting each gate up the tree moved it onto a far net and made it later still.
# The whole free branch is delayed instead, one buffer at a time at its root, until the gates' median
# offset is within the tolerance.
set gate_tolerance 20e-12

proc median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}

proc gate_offsets {} {
  set means [gate_arrivals]
  set free_mean [dict get $means free]
  set offsets {}
  dict for {name mean} $means {
    if {$name ne "free"} { dict set offsets $name [expr {$mean - $free_mean}] }
  }
  return $offsets
}

# The root of the free branch is the highest buffer below which no clock gate hangs.
proc drives_gate {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]]} { return 1 }
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL" && [$output getNet] ne $net} { lappend nets [$output getNet] }
      }
    }
  }
  return 0
}

proc free_root {} {
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [clock_source $net] eq "port"} break
  }
  set root ""
  while {![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    if {[drives_gate $input]} {
      set root $driver
      break
    }
    set net $input
  }
  if {$root eq ""} { error "no buffer at the root of the free register branch" }
  return $root
}

for {set step 0} {$step < 6} {incr step} {
  set offset [median [dict values [gate_offsets]]]
  puts [format "free branch: gates' median %+.1f ps from the free registers" [expr {$offset * 1e12}]]
  if {$offset <= $gate_tolerance} break
  set root [free_root]
  lassign [$root getLocation] x y
  insert_buffer -buffer_cell $tree_buffer -load_pins [get_pins [$root getName]/A] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clkbuf_free_$step -net_name clknet_free_$step
  estimate_parasitics -placement
}

# Early gates
# A gate whose registers still land more than the tolerance ahead of the free registers gets a
# buffer in front of its clock pin. Late gates are left where the builder put them.
set gates {}
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  dict set gates [[sta::sta_to_db_inst $gate] getName] $gate
}
set gate_steps 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set moved 0
  dict for {name offset} [gate_offsets] {
    if {$offset >= -$gate_tolerance} continue
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $tree_buffer -load_pins [get_pins [get_full_name [dict get $gates $name]]/CLK] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_gate_$gate_steps -net_name clknet_gate_$gate_steps
    puts [format "pass %d, %s: registers %+.1f ps from the mean, delayed" $pass $name [expr {$offset * 1e12}]]
    incr gate_steps
    incr moved
  }
  if {!$moved} break
  estimate_parasitics -placement
}
set late [llength [lmap offset [dict values [gate_offsets]] {expr {$offset > $gate_tolerance ? 1 : [continue]}}]]
puts "clock gates: $gate_steps buffers added, $late gates later than the tolerance"

# Early leaves
# A leaf buffer of the free branch whose registers land more than the tolerance ahead of the free
# registers' mean gets a buffer in front of it, so that fewer short paths need hold buffers.
proc free_leaves {} {
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    if {![dict exists $corners slow]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[clock_source $net] ne "port"} continue
    set driver [[$net getFirstOutput] getInst]
    dict lappend leaves [$driver getName] [dict get $corners slow]
  }
  return [dict map {name values} $leaves { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

set leaf_steps 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set leaves [free_leaves]
  set free_mean [dict get [gate_arrivals] free]
  set moved 0
  dict for {name mean} $leaves {
    if {$mean - $free_mean >= -$gate_tolerance} continue
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $tree_buffer -load_pins [get_pins $name/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkbuf_leaf_delay_$leaf_steps -net_name clknet_leaf_delay_$leaf_steps
    incr leaf_steps
    incr moved
  }
  puts "early leaves, pass $pass: $moved of [dict size $leaves] delayed"
  if {!$moved} break
  estimate_parasitics -placement
}

# Port budgets follow the tree
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/baliem_l1d_flow.sdc
set_propagated_clock [all_clocks]
write_clock_report 6_cts_tree
write_corner_report 6_cts_tree

check_placement -verbose
write_db $build/6_1_tree.odb
