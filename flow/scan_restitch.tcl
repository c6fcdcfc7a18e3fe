# Scan chain order by clock leaf
# The chains are stitched by location before the tree exists, so neighbours in a chain often hang on
# different leaf nets, and hold repair of run 13 then put 13,097 buffers on the shift paths. Once the
# tree is built, each chain keeps its flops but takes them leaf by leaf within windows of 256 flops
# along its old path: in a window, the flops of one leaf net follow each other in their old order,
# and the leaves follow the mean of their flops' old positions. A shift path inside a leaf has no
# skew to cover; only the steps between leaves may need hold repair. Reordered over whole chains, the
# steps fell from 8,894 to 2,082 but the shift wiring grew from 58.7 to 79.8 mm, and long scan wires
# on flop outputs slowed functional paths at SS; windows of 256 give 2,701 steps and 65.4 mm, with
# fewer hops over 30 um than the old order (227 against 348).
# A step between leaves of different clock families (the registers of one clock gate, or the free
# branch) shares little of the tree, so OCV on the unshared latency leaves it short of hold at FF: on
# run 20's tree, 474 of the 677 shift paths that missed hold before repair joined two families. So
# the leaves of one family now follow each other in a window, and the families follow the mean of
# their flops' old positions. On run 20's tree this cut the steps between families from 1,968 to 838
# and the shift paths under 15 ps of hold slack at FF from 1,997 to 1,213 (677 to 182 below zero),
# for 77.2 mm of shift wiring against 68.6 mm.
# Every chain keeps its members and so its length. The flop that takes scan_in and the flop that
# drives scan_out are port registers for sign-off, which holds them within 5% of the period of the
# registers' mean clock arrival; in run 24 the last flop of chain 5, u_pipe1.g_park[1].bytes[46],
# came 76.6 ps after the mean at SS (limit 55.6 ps). When the session gives each flop's arrival
# (scan_end_arrivals, a dict of odb instance to ps for the clk registers, with scan_end_mean), each
# chain's first and last flop are the clk registers nearest its ends in the new order whose arrival
# lies within scan_end_band ps of the mean; a chain with no such flop takes the nearest arrival.
set window 256
if {![info exists scan_end_band]} { set scan_end_band 15.0 }

# The order with its ends moved to flops near the mean arrival. Returns the order and a report line.
proc place_chain_ends {order} {
  global scan_end_arrivals scan_end_mean scan_end_band
  set report {}
  foreach end {last first} {
    set count [llength $order]
    set sequence {}
    for {set i 0} {$i < $count} {incr i} { lappend sequence [expr {$end eq "last" ? $count - 1 - $i : $i}] }
    set chosen ""
    set best ""
    foreach i $sequence {
      if {$end eq "first" && $i == $count - 1} continue
      set inst [lindex $order $i]
      if {![dict exists $scan_end_arrivals $inst]} continue
      set offset [expr {abs([dict get $scan_end_arrivals $inst] - $scan_end_mean)}]
      if {$offset <= $scan_end_band} {
        set chosen $i
        break
      }
      if {$best eq "" || $offset < $best_offset} {
        set best $i
        set best_offset $offset
      }
    }
    if {$chosen eq ""} { set chosen $best }
    if {$chosen eq ""} { error "no flop of the chain has a clk arrival" }
    set edge [expr {$end eq "last" ? $count - 1 : 0}]
    set old [lindex $order $edge]
    set new [lindex $order $chosen]
    set order [lreplace $order $chosen $chosen]
    if {$end eq "last"} { lappend order $new } else { set order [linsert $order 0 $new] }
    set before [expr {[dict exists $scan_end_arrivals $old] ? [format %+.1f [expr {[dict get $scan_end_arrivals $old] - $scan_end_mean}]] : "not clk"}]
    lappend report [format "%s %s -> %+.1f ps (%d places)" $end $before \
      [expr {[dict get $scan_end_arrivals $new] - $scan_end_mean}] [expr {abs($edge - $chosen)}]]
  }
  return [list $order [join $report ", "]]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The next scan flops (or scan output) reached from a net, through buffers. Inverters on a flop's output
# are functional loads; a chain with one on its shift path would break here and stop the stage.
proc restitch_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} { lappend found [list out $bterm $net] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $net]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return $found
}

# The clock family of a leaf net: the first clock gate on its way to the root, or the free branch
proc clock_family {net} {
  global family_of
  set leaf [$net getName]
  if {[info exists family_of($leaf)]} { return $family_of($leaf) }
  set family free
  for {set level 0} {$level < 64} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set family [$inst getName]
      break
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  set family_of($leaf) $family
  return $family
}

proc hop_length {a b} {
  lassign [$a getLocation] x0 y0
  lassign [$b getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Drops buffers that a moved SI pin leaves without a load.
proc drop_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [$net getITermCount] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} return
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [$net getITermCount] > 1)} return
  }
}

# Functional loads, to be checked after the rewiring: every input pin but SI, and every output port,
# must keep its net, save the one dedicated pin at the end of each chain.
proc restitch_loads {block} {
  set loads {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
      set net [$iterm getNet]
      dict set loads "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    dict set loads "port:[$bterm getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $loads
}
proc restitch_check_loads {block before moved_pins} {
  # moved_pins holds the keys of restitch_loads: INSTANCE/PIN or port:NAME
  set skip {}
  foreach key $moved_pins { dict set skip $key 1 }
  set after [restitch_loads $block]
  set changed {}
  dict for {pin net} $before {
    if {[dict exists $skip $pin] || ![dict exists $after $pin]} continue
    if {[dict get $after $pin] ne $net} { lappend changed "$pin: $net -> [dict get $after $pin]" }
  }
  if {[llength $changed]} {
    error "scan restitch moved [llength $changed] functional loads, first [lrange $changed 0 4]"
  }
}
set loads_before [restitch_loads $block]
set moved_pins {}

set steps_before 0
set families_before 0
set families_after 0
set steps_after 0
set length_before 0
set length_after 0
set total 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "scan_in\[$chain\] is not connected" }

  # The chain as it stands: its flops, the net that feeds the first and the pin that takes the last
  set members {}
  set sinks [restitch_sinks [$bterm getNet]]
  set head_net ""
  while {1} {
    if {[llength $sinks] != 1} { error "chain $chain breaks after [llength $members] flops" }
    lassign [lindex $sinks 0] kind object net
    if {$kind eq "out"} {
      if {[$object getName] ne "scan_out\[$chain\]"} { error "chain $chain ends on [$object getName]" }
      break
    }
    if {$head_net eq ""} { set head_net $net }
    lappend members $object
    set sinks [restitch_sinks [[$object findITerm QN] getNet]]
  }
  if {[llength $members] < 2} { error "chain $chain has [llength $members] flops" }

  # The pin that takes the chain's end
  # From scan_out back through buffers, as long as each net on the way has that one load: only this
  # dedicated part of the path moves to the new last flop. A buffer that also drives functional
  # loads stays on its net (in run 16 the buffer input was moved, and copy 1's forwarding compare
  # read another register; the sign-off equiv check found 73 registers that differed).
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$out eq "NULL" || [$out getNet] eq "NULL"} { error "scan_out\[$chain\] is not connected" }
  set tail [list bterm $out]
  set pin_net [$out getNet]
  while {1} {
    if {[llength [$pin_net getBTerms]] + [$pin_net getITermCount] != 2} break
    set driver ""
    foreach iterm [$pin_net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    set tail [list iterm $input]
    set pin_net [$input getNet]
  }
  set tail_pin [lindex $tail 1]

  # New order: family by family, and leaf by leaf in each family, in each window
  set order {}
  for {set start 0} {$start < [llength $members]} {incr start $window} {
    set index 0
    set groups {}
    foreach inst [lrange $members $start [expr {$start + $window - 1}]] {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups $leaf [list $index $inst]
      incr index
    }
    set keyed {}
    set family_sums {}
    dict for {leaf entries} $groups {
      set sum 0
      foreach entry $entries { incr sum [lindex $entry 0] }
      set family [clock_family [[[lindex $entries 0 1] findITerm CLK] getNet]]
      dict lappend family_sums $family $sum [llength $entries]
      lappend keyed [list $family [expr {double($sum) / [llength $entries]}] $entries]
    }
    set family_position {}
    dict for {family values} $family_sums {
      set sum 0
      set count 0
      foreach {part size} $values {
        incr sum $part
        incr count $size
      }
      dict set family_position $family [expr {double($sum) / $count}]
    }
    set ranked {}
    foreach group $keyed { lappend ranked [list [dict get $family_position [lindex $group 0]] {*}$group] }
    foreach group [lsort -real -index 0 [lsort -real -index 2 $ranked]] {
      foreach entry [lindex $group 3] { lappend order [lindex $entry 1] }
    }
  }
  if {[info exists scan_end_arrivals]} {
    lassign [place_chain_ends $order] order ends
    puts "scan restitch: chain $chain ends against the mean arrival: $ends"
  }
  if {[llength $order] != [llength $members]} { error "chain $chain: reorder lost flops" }

  # Figures before
  set previous ""
  foreach inst $members {
    if {$previous ne ""} {
      if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr steps_before }
      if {[clock_family [[$previous findITerm CLK] getNet]] ne [clock_family [[$inst findITerm CLK] getNet]]} { incr families_before }
      incr length_before [hop_length $previous $inst]
    }
    set previous $inst
  }

  # Rewiring: every SI leaves its net, then takes the new predecessor's output
  foreach inst $members {
    set si [$inst findITerm SI]
    set old [$si getNet]
    $si disconnect
    if {$old ne $head_net} { drop_idle_buffers $old }
  }
  set net $head_net
  set previous ""
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$previous ne ""} {
      if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr steps_after }
      if {[clock_family [[$previous findITerm CLK] getNet]] ne [clock_family [[$inst findITerm CLK] getNet]]} { incr families_after }
      incr length_after [hop_length $previous $inst]
    }
    set previous $inst
  }
  $tail_pin disconnect
  $tail_pin connect $net
  if {[lindex $tail 0] eq "bterm"} {
    lappend moved_pins "port:[$tail_pin getName]"
  } else {
    lappend moved_pins "[[$tail_pin getInst] getName]/[[$tail_pin getMTerm] getName]"
  }
  incr total [llength $order]
}
puts [format "scan restitch: %d flops, steps between leaves %d -> %d, between families %d -> %d, shift wire (Manhattan) %.0f -> %.0f um" \
  $total $steps_before $steps_after $families_before $families_after [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
restitch_check_loads $block $loads_before $moved_pins
puts "scan restitch: every functional load keeps its net"
