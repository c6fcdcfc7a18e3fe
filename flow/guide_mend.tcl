# Mend rounds for the router's markers, shared by detailed routing (in its own session) and the
# mend stage (in a session loaded from the saved raw route)
#
# The nets keep their global-route guides in the database, and a net whose wire is destroyed is
# routed again inside them. The incremental global route gives no new guides in a session loaded
# from a saved database: it rerouted 0 nets after a pin was taken off and put back, in every round
# of run 34 that tried it. Run 34's one marker lay on net8804, whose guide turns on M5 in the one
# gcell column beside the left edge of a data macro. Routed again in a session loaded from the raw
# route with every guide grown by a gcell, the corner came clean, but the net met two others at its
# load, where its old route had been clean, and those markers stayed through four rounds; so did
# seven when only the guides near the marker were grown. A fresh session also finds no access point
# on a scan flop's SE pin that the routing session had reached (DRT-1231), so its pin access is not
# the routing session's. In the routing session itself, growing only the guides within two gcells
# of the marker (one guide, on M5) left the corner marker through two rounds (run 34 at aa8c346).
# The rounds therefore run first in the detailed-routing session, and each grows every guide of
# every signal net in a marker by as many gcells as the round's number, destroys the net's wire and
# routes again. Clock nets keep their wires.

# A net's guides grown by a number of gcells on their own layers, clipped to the die; guides below
# the lowest signal layer serve pin access and stay as they are. Returns the number grown.
proc widen_guides {block net cells} {
  set xs [[$block getGCellGrid] getGridX]
  set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set grow [expr {$cells * $step}]
  set die [$block getDieArea]
  set tech [[ord::get_db] getTech]
  set lowest [[$tech findLayer $::signal_bottom] getRoutingLevel]
  set kept {}
  set grown 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    if {[$layer getRoutingLevel] >= $lowest} {
      set x1 [expr {max([$die xMin], $x1 - $grow)}]; set y1 [expr {max([$die yMin], $y1 - $grow)}]
      set x2 [expr {min([$die xMax], $x2 + $grow)}]; set y2 [expr {min([$die yMax], $y2 + $grow)}]
      incr grown
    }
    lappend kept [list $layer $x1 $y1 $x2 $y2]
  }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach item $kept {
    lassign $item layer x1 y1 x2 y2
    set rect [odb::Rect]
    $rect init $x1 $y1 $x2 $y2
    odb::dbGuide_create $net $layer $layer $rect 0
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  return $grown
}

proc mend_rounds {block report tag rounds} {
  set markers [count_markers $report]
  for {set round 1} {$markers > 0 && $round <= $rounds} {incr round} {
    file copy -force $report $::build/reports/${tag}_drc_$round.rpt
    set nets {}
    foreach net [marker_nets $block $report] {
      if {[$net getSigType] eq "CLOCK"} {
        puts "$tag: round $round keeps the clock net [$net getName] as routed"
      } else {
        lappend nets $net
      }
    }
    if {![llength $nets]} { error "no signal net but clock nets in the markers of $report" }
    foreach net $nets {
      set count [widen_guides $block $net $round]
      puts "$tag: round $round grows [$net getName]'s $count guides by $round gcells"
    }
    file delete $report
    set_thread_count $::env(ROUTE_THREADS)
    set markers [route_changes $block $report 64]
    set_thread_count $::env(THREADS)
    if {![file exists $report]} { error "detailed route wrote no report $report in round $round" }
    puts "$tag: $markers violations after round $round"
  }
  return $markers
}
