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
# the routing session's. The rounds therefore run first in the detailed-routing session itself.
# Each round grows, by as many gcells as the round's number, the guides of every signal net in a
# marker that lie within two gcells of one of its markers, keeps its other guides, destroys its wire
# and routes again. Clock nets keep their wires.

proc marker_boxes {report} {
  set boxes {}
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set names {}
  foreach line $lines {
    if {[regexp {srcs:} $line]} { set names [regexp -all -inline {net:(\S+)} $line] }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      foreach {- name} $names { dict lappend boxes $name [list $x1 $y1 $x2 $y2] }
    }
  }
  return $boxes
}

proc widen_guides {block net boxes cells} {
  set dbu [$block getDbUnitsPerMicron]
  set xs [[$block getGCellGrid] getGridX]
  set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set grow [expr {$cells * $step}]
  set near [expr {2 * $step}]
  set die [$block getDieArea]
  set tech [[ord::get_db] getTech]
  set lowest [[$tech findLayer $::signal_bottom] getRoutingLevel]
  set kept {}
  set grown 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
    set close 0
    foreach marker $boxes {
      lassign $marker mx1 my1 mx2 my2
      if {$x2 + $near < round($mx1 * $dbu) || $x1 - $near > round($mx2 * $dbu)} continue
      if {$y2 + $near < round($my1 * $dbu) || $y1 - $near > round($my2 * $dbu)} continue
      set close 1
      break
    }
    if {$close && [$layer getRoutingLevel] >= $lowest} {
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
    set boxes [marker_boxes $report]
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
      set count [widen_guides $block $net [dict get $boxes [$net getName]] $round]
      puts "$tag: round $round grows [$net getName]'s $count guides near its markers by $round gcells"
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
