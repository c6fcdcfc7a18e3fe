# Steps shared by the ECO revision's rounds
source flow/kit.tcl
source flow/backend_report.tcl
source flow/eco_route.tcl
source flow/report.tcl

# Round input at 1069 ps
# Every round reads the revision's own constraints and the parasitics that the previous stage
# extracted from its routed wires.
proc load_round {input} {
  load_stage $input
  set ::clock_tree_built 1
  read_constraints $::build/constraints/baliem_l1d_flow.sdc
  set_propagated_clock [all_clocks]
  set_repair_limits
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_bottom-$::signal_top -clock M4-$::signal_top
  set spef $::build/[file rootname $input].spef
  if {![file exists $spef]} { error "no parasitics $spef for $input" }
  foreach corner $::stage_corners { read_spef -corner $corner $spef }
  return [ord::get_db_block]
}

# Master and pin connections of every instance
# A pin swap or a buffer changes no master, so the nets on each pin are kept too.
proc pin_nets {inst} {
  set pins [list [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

proc connections {block} {
  set found {}
  foreach inst [$block getInsts] { dict set found [$inst getName] [pin_nets $inst] }
  return $found
}

# Unchanged cells stay put
# Cells whose master is the one in the snapshot are locked while the new and resized ones are
# legalized, and placed again after.
proc lock_unchanged {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  return $locked
}

# Port nets stay as routed, because the pins are frozen and a port pin lies off the routing grid
# (run 17: DRT-0206 on bus_in[251] after a hold buffer went between the port and its buffer).
proc hold_port_nets {block} {
  set held 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $net setDoNotTouch 1
    incr held
  }
  if {!$held} { error "no net on any port" }
}

# Instances that are new or changed since the snapshot, and the nets whose wires must be drawn again
# A new or resized cell gives every net on its pins. An old cell of the same master gives only the
# nets that a pin left or joined, so that the clock net of a register behind a new buffer keeps its
# wire.
proc unroute_changes {block before} {
  set touched 0
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [pin_nets $inst]
    if {![dict exists $before $name]} {
      incr touched
      lappend names {*}[lrange $now 1 end]
      continue
    }
    set old [dict get $before $name]
    if {$old eq $now} continue
    incr touched
    if {[lindex $old 0] ne [lindex $now 0]} {
      lappend names {*}[lrange $old 1 end] {*}[lrange $now 1 end]
      continue
    }
    foreach old_net [lrange $old 1 end] new_net [lrange $now 1 end] {
      if {$old_net ne $new_net} { lappend names $old_net $new_net }
    }
  }

  set nets {}
  foreach name [lsort -unique $names] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets $name $net
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return [list $touched [dict size $nets]]
}

# Detailed route of the changes, then the database, its parasitics and reports
# ECO_ROUTE=0 stops a trial after the incremental global route and writes OUTPUT_trial.odb, so that
# a round can be tried on a database where detailed routing must not run.
proc finish_round {block output} {
  if {[info exists ::env(ECO_ROUTE)] && !$::env(ECO_ROUTE)} {
    write_db $::build/${output}_trial.odb
    write_corner_report ${output}_trial
    puts "eco $output: trial ends before detailed routing"
    return
  }

  set_thread_count $::env(ROUTE_THREADS)
  set end_iter [expr {[info exists ::env(ECO_ROUTE_ITER)] ? $::env(ECO_ROUTE_ITER) : 64}]
  set report $::build/reports/${output}_drc.rpt
  set markers [route_changes $block $report $end_iter]
  for {set pass 1} {$markers > 0 && $pass <= 2} {incr pass} {
    puts "eco $output: $markers markers after routing, nets in them routed again (pass $pass)"
    reguide_marker_nets $block $report
    set markers [route_changes $block $report $end_iter]
  }
  set_thread_count $::env(THREADS)
  puts "eco $output: detailed route leaves $markers violations"
  check_placement -verbose
  write_db $::build/$output.odb
  if {$markers > 0} { error "round $output leaves $markers routing violations" }

  # The database is written before extraction, which drops the router's patches.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/$output.spef
  foreach corner $::stage_corners { read_spef -corner $corner $::build/$output.spef }
  write_stage_report $output
  write_corner_report $output
}
