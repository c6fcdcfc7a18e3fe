# Round 4 of the ECO revision: setup repeaters on the routed database
# Swaps cannot help a path whose weak driver is far from its load once that driver is the fastest
# flavour of its size and function (run 29's round 1 left u_pipe0.ready_held at -9.7 ps behind an
# AND5x2 with 22 ps of wire to its flop). This round puts a repeater on the net with the longest
# wire delay of each path under ECO_REPEAT_TARGET ps at SS, legalizes the new cells alone, routes
# their nets among the existing wires and extracts again. Each session loads one corner
# (eco/repeat_step.tcl): edit and route at SS, check at FF.
source flow/eco_fix_verdict.tcl
set build $::env(BUILD)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set spef $build/[file rootname $input].spef
if {![file exists $build/$input] || ![file exists $spef]} { error "no $build/$input or $spef" }
if {![file exists $::env(ECO_SDC)]} { error "no constraints $::env(ECO_SDC)" }

foreach {name value} {
  ECO_REPEAT_TARGET 3
  ECO_REPEAT_MIN_WIRE 5
  ECO_REPEAT_CELL BUFx6f_ASAP7_75t_SL
  ECO_REPEAT_FRACTION 0.3
  ECO_REPEAT_LIMIT 20
  ECO_REPEAT_PADDING 2
  ECO_REPEAT_SLEW_LIMIT 320
} {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
set work $build/reports/${output}_repeat
set from [expr {[info exists ::env(ECO_REPEAT_FROM)] ? $::env(ECO_REPEAT_FROM) : "edit"}]
if {$from ni {edit route}} { error "ECO_REPEAT_FROM is edit or route, not $from" }
if {$from eq "edit"} {
  file delete -force $work
  file mkdir $work
}
file delete -force $build/$output.odb $build/$output.spef $work/after_slow.txt $work/after_fast.txt

proc session {corner step database} {
  global output work
  exec env CORNERS=$corner ECO_REPEAT_STEP=$step ECO_INPUT=$database ECO_OUTPUT=$output ECO_REPEAT_WORK=$work \
    openroad -no_init -no_splash -exit eco/repeat_step.tcl >@ stdout 2>@ stderr
}

if {$from eq "edit"} { session slow edit $input }
# With nothing under the target the round passes its input on unchanged, as a swap round does.
if {[file exists $work/none.txt]} {
  # cp, not file copy, which would copy a link to the input as a link
  exec cp -f $build/$input $build/$output.odb
  exec cp -f $spef $build/$output.spef
  puts "eco repeat: no endpoint under $::env(ECO_REPEAT_TARGET) ps at SS, $input passed on unchanged"
  exit
}
session slow route ${output}_placed.odb
session fast check $output.odb

# Verdict (flow/eco_fix_verdict.tcl, whose failures tests/eco/fix_verdict_check.tcl shows): no router
# marker, no pin over the slew limit, hold met at FF, and setup at SS no worse than before and not
# negative, which the verdict's setup comparison gets from a before figure of at least 0 ps.
set before [read_fix_figures $work/before_slow.txt {setup_wns_ps setup_endpoints slew_pins}]
set after [dict merge \
  [read_fix_figures $work/after_slow.txt {setup_wns_ps setup_endpoints slew_pins slew_worst_ps markers}] \
  [read_fix_figures $work/after_fast.txt {hold_wns_ps hold_endpoints}]]
set file [open $build/reports/${output}.txt w]
puts $file [format "%-16s %10s %10s" figure before after]
foreach name {setup_wns_ps setup_endpoints hold_wns_ps hold_endpoints slew_pins slew_worst_ps markers} {
  puts $file [format "%-16s %10s %10s" $name [expr {[dict exists $before $name] ? [dict get $before $name] : "-"}] \
    [dict get $after $name]]
}
close $file
puts [exec cat $build/reports/${output}.txt]

dict set before setup_wns_ps [expr {max([dict get $before setup_wns_ps], 0.0)}]
set failures [fix_verdict $before $after 0]
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { error "the repeater round leaves [llength $failures] failures" }
puts "eco repeat: pass"
