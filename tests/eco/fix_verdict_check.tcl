# Cases of the fix stage's figures and verdict (flow/eco_fix_verdict.tcl); exits 1 on any wrong verdict
source [file join [file dirname [info script]] ../../flow/eco_fix_verdict.tcl]
set cases [file join [file dirname [info script]] ../cases]
set failures 0
set slow_figures {setup_wns_ps slew_pins slew_worst_ps}
set after_figures {setup_wns_ps hold_wns_ps hold_endpoints slew_pins slew_worst_ps markers changed_cells}

proc expect {label script verdict} {
  global failures
  set failed [catch {uplevel 1 $script} message]
  set got [expr {$failed ? "error" : "pass"}]
  if {$got ne $verdict} {
    puts "FAIL $label: expected $verdict, got $got ($message)"
    incr failures
  } else {
    puts "ok $label: $got [expr {$failed ? "($message)" : ""}]"
  }
}

proc judge {after} {
  global cases after_figures
  set before [read_fix_figures $cases/eco_fix_before.txt {setup_wns_ps hold_wns_ps slew_pins}]
  set failed [fix_verdict $before [read_fix_figures $cases/$after $after_figures] 1]
  if {[llength $failed]} { error [join $failed "; "] }
}

expect "clean route, hold and slew met, 0.4 ps of setup lost" { judge eco_fix_after_clean.txt } pass
expect "router markers left" { judge eco_fix_after_markers.txt } error
expect "hold under 0 ps at FF" { judge eco_fix_after_hold.txt } error
expect "a pin over the slew limit" { judge eco_fix_after_slew.txt } error
expect "1.1 ps of setup lost" { judge eco_fix_after_setup.txt } error
expect "unparsed figure" { judge eco_fix_after_unparsed.txt } error
expect "no marker count" { judge eco_fix_after_no_markers.txt } error
expect "no figure file" { judge eco_fix_after_none.txt } error
expect "20 cells" { check_fix_count 20 20 } pass
expect "21 cells" { check_fix_count 21 20 } error

if {$failures} {
  puts "fix verdict check: $failures wrong verdicts"
  exit 1
}
puts "fix verdict check: all cases give the expected verdict"
