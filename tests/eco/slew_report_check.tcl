# Cases of the slew report parser (flow/slew_report.tcl); exits 1 on any wrong verdict
source [file join [file dirname [info script]] ../../flow/slew_report.tcl]
set cases [file join [file dirname [info script]] ../cases]
set failures 0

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

expect "two violations, one listed twice" {
  set pins [parse_slew_report $cases/slew_report_two.txt 2]
  if {[dict get $pins {u_fb.beat_data[115]$_DFF_P_/D}] != -54.71} { error "wrong slack" }
} pass
expect "count differs from the timer's" { parse_slew_report $cases/slew_report_two.txt 3 } error
expect "violation line without its slack" { parse_slew_report $cases/slew_report_unparsed.txt 2 } error
expect "missing report" { parse_slew_report $cases/no_such_report.txt 0 } error

if {$failures} {
  puts "slew report check: $failures wrong verdicts"
  exit 1
}
puts "slew report check: all cases give the expected verdict"
