# Stage figures after the tree: clock insertion and skew, and slack at each corner

# Registers that capture from an input port or launch to an output port. The scan enable is left
# out, since in the functional mode it reaches every flop. The scan ports are in: the flop after
# scan_in and the flop before scan_out are port registers for sign-off (run 24: 1,866 of them in
# sign-off, 1,838 here without the scan ports, and the last flop of chain 5 was the one over the
# limit).
proc port_registers {} {
  set inputs [get_ports -filter "direction == input" {ld* st_* l2_* bus_in* axi_* rst_n scan_in*}]
  set outputs [get_ports -filter "direction == output" {ld* st_* l2_* bus_out* axi_* scan_out*}]
  set cells [concat \
    [get_fanout -flat -from $inputs -endpoints_only -only_cells] \
    [get_fanin -flat -to $outputs -startpoints_only -only_cells]]
  set registers {}
  foreach cell [all_registers -edge_triggered] { dict set registers [get_full_name $cell] 1 }
  set names {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} { dict set names $name 1 }
  }
  return [dict keys $names]
}

# Latency of each register's active edge per corner, as sign-off measures it (midway between early
# and late), so that these figures agree with the port budgets' mean arrival.
proc write_clock_report {stage} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set ports {}
  foreach name [port_registers] { dict set ports $name 1 }

  set file [open $::build/reports/${stage}_clock.txt w]
  dict for {clock pins} $latencies {
    foreach group {registers port_registers} {
      set times {}
      dict for {pin corners} $pins {
        if {$group eq "port_registers" && ![dict exists $ports [get_full_name [$pin instance]]]} continue
        dict for {corner time} $corners { dict lappend times $corner [expr {$time * 1e12}] }
      }
      dict for {corner values} $times {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $file [format "%-8s %-15s %-5s count %5d  insertion min %6.1f mean %6.1f max %6.1f  skew %5.1f  off_mean %5.1f" \
          $clock $group $corner [llength $values] $low $mean $high [expr {$high - $low}] \
          [expr {max($high - $mean, $mean - $low)}]]
      }
    }
  }

  # Macro clock pins against the registers' mean
  set times {}
  dict for {pin corners} [dict get $latencies clk] {
    dict for {corner time} $corners { dict lappend times $corner $time }
  }
  dict for {name values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offsets {}
    foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "is_clock"] {
      set vertex [lindex [$pin vertices] 0]
      set arrival [::clock_arrival::at_vertex $vertex rise]
      if {[dict exists $arrival clk $name]} {
        lappend offsets [expr {([dict get $arrival clk $name] - $mean) * 1e12}]
      }
    }
    if {[llength $offsets]} {
      puts $file [format "clk      macros          %-5s count %5d  offset from register mean min %6.1f max %6.1f" \
        $name [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }
  close $file
  puts [exec cat $::build/reports/${stage}_clock.txt]
}

# Setup and hold at each corner
proc write_corner_report {stage} {
  set file [open $::build/reports/${stage}_corners.txt w]
  foreach corner $::stage_corners {
    puts $file [format "%-5s setup_wns_ps %8.1f  setup_tns_ps %10.1f  hold_wns_ps %8.1f  hold_tns_ps %10.1f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  close $file
  puts [exec cat $::build/reports/${stage}_corners.txt]
}
