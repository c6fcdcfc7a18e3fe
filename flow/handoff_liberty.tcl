# Timing model of a final database at one corner, with its clock insertion delay

# One corner a session, because with both loaded the fast model takes the slow clock-to-output and
# hides hold at the top.
source flow/kit.tcl
if {[llength $stage_corners] != 1} { error "the timing model needs exactly one corner, CORNERS is '$stage_corners'" }
set corner [dict get {slow SS fast FF} $stage_corners]
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set name [$block getName]
set spef $::env(HANDOFF_DIR)/${name}_$corner.spef
read_spef $spef

# Constraints
# The functional SDC drives every input with a BUFx4, the clock port included. The clock port is
# left undriven here, because write_timing_model would count that cell's delay into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $clock_ports} { lappend ports $port }
  }
  sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
# Read again, because a load that the SDC sets is timed wrongly until the parasitics are.
read_spef $spef

set period [format %g [get_property [get_clocks clk] period]]
if {abs($period - $::env(PERIOD)) > 0.01} {
  error "clk has a period of $period ps in $::env(HANDOFF_SDC), the revision's is $::env(PERIOD) ps"
}

# Insertion delay
# The clock arrival at every register, as the port budgets count it (midway between early and late).
set report [open $::env(HANDOFF_DIR)/reports/liberty_$corner.txt w]
puts $report "corner $corner, parasitics $spef, constraints $::env(HANDOFF_SDC), clk period $period ps"
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  dict for {pin corners} $pins { lappend times [expr {[dict get $corners $stage_corners] * 1e12}] }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "insertion %-8s registers %5d  min %6.1f  mean %6.1f  max %6.1f ps" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Output arrival
# The model keeps only the latest clock-to-output of each arc, so the earliest arrival of each
# interface is written here for hold at the top. Times count from the clock edge at the clk pin.
set outputs {
  ld0_req ld0_req_* ld1_req ld1_req_* ld0_rsp ld0_rsp_* ld1_rsp ld1_rsp_* st_req st_req_* l2_req l2_req_*
  l2_fill l2_fill_* l2_st l2_st_* l2_evict l2_evict_* l2_inv l2_inv_* axi {axi_a* axi_w* axi_b* axi_r*}
  axi_phase axi_phase bus_out bus_out* scan_out scan_out*
}
dict for {interface patterns} $outputs {
  set ports [get_ports -quiet -filter "direction == output" $patterns]
  if {![llength $ports]} continue
  set arrival {}
  foreach delay {min max} {
    set path [lindex [find_timing_paths -to $ports -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} { error "no $delay path to the $interface outputs" }
    set point [lindex [get_property $path points] end]
    lappend arrival [get_property $point arrival] [get_full_name [get_property $point pin]]
  }
  puts $report [format "outputs %-9s %3d  earliest %6.1f ps (%s)  latest %6.1f ps (%s)" \
    $interface [llength $ports] {*}$arrival]
}

# Model
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(HANDOFF_DIR)/${name}_$corner.lib
close $report
puts [exec cat $::env(HANDOFF_DIR)/reports/liberty_$corner.txt]
