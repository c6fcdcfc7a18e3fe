# Constraints on a routed database
# The SDC's port budgets count from the register nearest the mean clock arrival, which
# at_mean_arrival chooses while the SDC is read. Read before the routed parasitics, that choice is
# made on clock nets without their wires, so the budgets count from a register that is not at the
# mean once the parasitics are in; sign-off reads its SDC after its extraction. On run 27 the flow's
# rounds left every path at +3.0 ps or more at SS, and sign-off read -1.9 ps on ld0_rsp_data[14].
# The parasitics are read first, and again after the SDC, because a load that the SDC sets is timed
# wrongly until they are read again. spefs is a list of corner and file pairs.
proc read_routed_constraints {sdc spefs} {
  if {![llength $spefs]} { error "read_routed_constraints: no parasitics named" }
  foreach {corner spef} $spefs {
    if {![file exists $spef]} { error "no routed parasitics $spef" }
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  foreach {corner spef} $spefs { read_spef -corner $corner $spef }
}

# Corner and file pairs for one file read at every corner of the session
proc spef_at_corners {spef} {
  set pairs {}
  foreach corner $::stage_corners { lappend pairs $corner $spef }
  return $pairs
}
