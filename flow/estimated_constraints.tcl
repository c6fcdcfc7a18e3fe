# Constraints on a database before routing
# The SDC's port budgets count from the register nearest the mean clock arrival, which
# at_mean_arrival chooses while the SDC is read. Read before any parasitics, that choice is made on
# clock nets without their wires: on run 29's tree database the register chosen so lay 17.5 ps after
# the mean, and 2.2 ps off on its global-route database, so the tree's and global route's repairs
# worked from budgets that sign-off does not use. The estimator knows a clock net as such only once
# the clocks are defined, so a session that has no clock yet reads the SDC once for them, then
# estimates, reads the SDC again for the reference register, and estimates again, because a load that
# the SDC sets is timed wrongly until the parasitics are estimated after it (as on the routed
# database, flow/routed_constraints.tcl). kind is placement or global_routing.
proc read_estimated_constraints {sdc kind} {
  if {$kind ni {placement global_routing}} {
    error "read_estimated_constraints: kind is placement or global_routing, not $kind"
  }
  if {$kind eq "global_routing" && ![grt::have_routes]} { error "read_estimated_constraints: no global route" }
  set ::clock_tree_built 1
  if {![llength [all_clocks]]} {
    read_constraints $sdc
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -$kind
  array unset ::clock_arrival::chosen
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -$kind
  puts "constraints read on $kind estimates: reference registers [reference_registers]"
}

# The clock pins that the last reading of the SDC counts the port budgets from, as at_mean_arrival
# recorded them
proc reference_registers {} {
  set found {}
  foreach clock {clk axi_clk} {
    set names [array names ::clock_arrival::chosen $clock,*]
    if {[llength $names] != 1} { error "at_mean_arrival recorded [llength $names] reference registers for $clock" }
    set name [lindex $names 0]
    lappend found $clock [string range $name [expr {[string first , $name] + 1}] end]
  }
  return $found
}
