# Threshold-voltage swap check
# After a round that may only swap threshold voltages, every instance is the one that was there,
# with the same outline and the same pin shapes, and only the suffix of its master (_R, _L, _SL) has
# changed. masters maps each instance name to its master before the round; before is the instance
# count then. Returns the number of swapped cells and the number of failures, each printed as FAIL.

proc vt_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc vt_swap_check {block masters before} {
  set swapped 0
  set failures 0
  set count [llength [$block getInsts]]
  if {$count != $before} {
    puts "FAIL the round changed the instance count from $before to $count"
    incr failures
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      puts "FAIL new instance $name"
      incr failures
      continue
    }
    set old [dict get $masters $name]
    set new [$inst getMaster]
    if {[$old getName] eq [$new getName]} continue
    incr swapped
    set old_base [regsub {_ASAP7_75t_(R|L|SL)$} [$old getName] {}]
    set new_base [regsub {_ASAP7_75t_(R|L|SL)$} [$new getName] {}]
    if {$old_base ne $new_base || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]
        || [vt_pin_shapes $old] ne [vt_pin_shapes $new]} {
      puts "FAIL $name changed from [$old getName] to [$new getName], not a threshold-voltage swap of the same footprint"
      incr failures
    }
  }
  return [list $swapped $failures]
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr count }
  }
  return $count
}
