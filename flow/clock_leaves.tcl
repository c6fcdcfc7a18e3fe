# Slow leaf clock nets
# OpenROAD's global router gives the clock layers (M4 and up) only to clock nets that drive no
# register clock pin, so the leaf nets of the tree are routed within the signal layers, mostly on M2
# and M3. Run 23's sign-off read 71.3 ps of clock-pin slew at TT (limit 60 ps) on a leaf net below a
# store-buffer address gate with 61 um of wire on M2 and M3, and run 24's routed database read up to
# 62.6 ps at TT on three such nets. Where the latest clock pin of a leaf net reads more slew than the
# threshold at the slow corner, on global-route parasitics, the net is split in two along the longer
# side of its loads' box: the farther half gets a copy of the driver at its centroid, on the driver's
# own input net, so that both halves keep their depth, and the driver moves to the centroid of the
# nearer half. Each half then has about half the wire and half the pins.

# The worst slew at the register clock pins of each leaf net, by odb net
proc leaf_clock_slews {} {
  set slews {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set slew [get_property $pin slew_max]
    if {![dict exists $slews $net] || $slew > [dict get $slews $net]} { dict set slews $net $slew }
  }
  return $slews
}

proc worst_leaf_clock_slew {} {
  set worst 0
  set name ""
  dict for {net slew} [leaf_clock_slews] {
    if {$slew > $worst} {
      set worst $slew
      set name [$net getName]
    }
  }
  return [list $worst $name]
}

proc centroid {points} {
  set n [llength $points]
  list [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double($n))}] \
       [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double($n))}]
}

# Splits the leaf nets over threshold_ps that have at least min_loads loads and a buffer as driver.
# Returns the number of nets split.
proc split_slow_leaf_nets {threshold_ps min_loads} {
  set block [ord::get_db_block]
  set candidates {}
  dict for {net slew} [leaf_clock_slews] {
    if {$slew <= $threshold_ps} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts [format "leaf clock net %s: %.1f ps, no cell driver, left" [$net getName] $slew]
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      puts [format "leaf clock net %s: %.1f ps, driven by %s, left" [$net getName] $slew [[$inst getMaster] getName]]
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] < $min_loads} {
      puts [format "leaf clock net %s: %.1f ps, %d loads, left" [$net getName] $slew [llength $loads]]
      continue
    }
    lappend candidates [list $net $inst $loads $slew]
  }

  set split 0
  foreach entry $candidates {
    lassign $entry net inst loads slew
    set index [incr ::leaf_net_splits]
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
    set distances [lmap group $halves {
      lassign [centroid $group] cx cy
      expr {abs($cx - $dx) + abs($cy - $dy)}
    }]
    set far_index [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]
    set far [lindex $halves $far_index]
    set near [lindex $halves [expr {1 - $far_index}]]

    set name clkbuf_leaf_split_$index
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set new_net [odb::dbNet_create $block clknet_leaf_split_$index]
    $new_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $new_net
    $copy setLocation {*}[centroid $far]
    $copy setPlacementStatus PLACED
    foreach p $far {
      set iterm [lindex $p 2]
      $iterm disconnect
      $iterm connect $new_net
    }
    $inst setLocation {*}[centroid $near]
    puts [format "leaf clock net %s: %.1f ps at SS, %d loads; %d moved to %s" \
      [$net getName] $slew [llength $loads] [llength $far] $name]
    incr split
  }
  return $split
}
set leaf_net_splits 0
