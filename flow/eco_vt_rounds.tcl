# Timing ECO by threshold voltage alone, on a routed database
# The kit's RVT, LVT and SLVT cells of one function and size share their outline and pin shapes, so
# a swap between them leaves every wire in place, where rounds that place or resize cells have left
# router markers beside them (run 20's hold trial: 33 after 64 iterations). VT_DIRECTION hold makes
# cells on failing hold paths at FF slower, setup makes cells on failing setup paths at SS faster,
# and slew makes the drivers of pins over VT_TARGET ps of slew at SS faster (flow/eco_vt_step.tcl).
# Each iteration runs two sessions with one corner loaded each, because with both loaded axi_clk's
# fast latency is wrong (flow/cts_hold.tcl): one finds the candidates, and the other keeps those that
# leave the other check at VT_GUARD ps or more. Kept swaps stay applied, and a rejected cell is not
# proposed again. The round ends when nothing is under the target, nothing is left to swap, or after
# VT_ITERATIONS. flow/eco_vt_apply.tcl then applies the swaps to a fresh copy of the input, checks
# each footprint and that no wire was lost, and a last session reports what is left. ECO_INPUT and
# ECO_OUTPUT name the databases, VT_SDC the constraints.
set build $::env(BUILD)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set direction $::env(VT_DIRECTION)
set target [expr {[info exists ::env(VT_TARGET)] ? $::env(VT_TARGET) : 3}]
set guard [expr {[info exists ::env(VT_GUARD)] ? $::env(VT_GUARD) : 3}]
set iterations [expr {[info exists ::env(VT_ITERATIONS)] ? $::env(VT_ITERATIONS) : 6}]
# Hold is found at SS as well as at FF, since run 23's slew and setup swaps left a shift path 0.06 ps
# under zero at SS alone.
set find_corners [dict get {hold {fast slow} setup slow slew slow} $direction]
set guard_corner [dict get {hold slow setup fast slew fast} $direction]
set spef $build/[file rootname $input].spef
if {![file exists $build/$input] || ![file exists $spef]} { error "no $build/$input or $spef" }
set work $build/reports/${output}_rounds
file delete -force $work
file mkdir $work
set accepted $work/accepted.txt
set rejected $work/rejected.txt
close [open $accepted w]
close [open $rejected w]

proc session {corner step args} {
  global input spef target guard direction
  exec env CORNERS=$corner ECO_INPUT=$input VT_DIRECTION=$direction VT_STEP=$step VT_SPEF=$spef \
    VT_TARGET=$target VT_GUARD=$guard {*}$args \
    openroad -no_init -no_splash -exit flow/eco_vt_step.tcl >@ stdout 2>@ stderr
}

proc summary {path} {
  set file [open $path]
  set line [string trim [read $file]]
  close $file
  if {![regexp {^endpoints (\d+) worst_ps (\S+) candidates (\d+) without_candidate (\d+)$} $line -> ends worst found stuck]} {
    error "unparsed summary in $path: $line"
  }
  return [list $ends $worst $found $stuck]
}

proc count_lines {path} {
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  return [expr {$text eq "" ? 0 : [llength [split $text \n]]}]
}

proc append_file {from to} {
  set in [open $from]
  set text [read $in]
  close $in
  set out [open $to a]
  puts -nonewline $out $text
  close $out
}

# Candidates of every find corner in one list, and their endpoints and worst slack together
proc find_all {name args} {
  global find_corners work
  set ends 0
  set worst 1e9
  set found {}
  foreach corner $find_corners {
    session $corner find VT_OUT=$work/${name}_$corner.txt {*}$args
    lassign [summary $work/${name}_$corner.txt.summary] corner_ends corner_worst
    incr ends $corner_ends
    set worst [expr {min($worst, $corner_worst)}]
    set file [open $work/${name}_$corner.txt]
    foreach line [split [string trim [read $file]] \n] {
      if {$line ne ""} { dict set found [lindex $line 0] [lindex $line 1] }
    }
    close $file
  }
  set file [open $work/$name.txt w]
  dict for {inst master} $found { puts $file [list $inst $master] }
  close $file
  return [list $ends $worst [dict size $found]]
}

for {set i 1} {$i <= $iterations} {incr i} {
  lassign [find_all candidates_$i VT_APPLY=$accepted VT_REJECTED=$rejected] ends worst found
  puts "$direction vt iteration $i: $ends endpoints under $target ps at $find_corners, worst $worst ps, $found candidates"
  if {$ends == 0 || $found == 0} break
  session $guard_corner guard VT_APPLY=$accepted VT_CANDIDATES=$work/candidates_$i.txt VT_OUT=$work/kept_$i.txt
  append_file $work/kept_$i.txt $accepted
  append_file $work/kept_$i.txt.rejected $rejected
  if {[count_lines $work/kept_$i.txt] == 0} break
}

# A cell swapped twice is applied once, with its last master.
set last {}
set file [open $accepted]
foreach line [split [string trim [read $file]] \n] {
  if {$line eq ""} continue
  dict set last [lindex $line 0] [lindex $line 1]
}
close $file
set swaps $build/reports/${output}_swaps.txt
set file [open $swaps w]
dict for {name master} $last { puts $file [list $name $master] }
close $file
puts "$direction vt: [dict size $last] cells to swap, [count_lines $rejected] candidates rejected by the guard"

if {[dict size $last]} {
  exec env CORNERS=[lindex $find_corners 0] ECO_INPUT=$input ECO_OUTPUT=$output ECO_SWAPS=$swaps \
    openroad -no_init -no_splash -exit flow/eco_vt_apply.tcl >@ stdout 2>@ stderr
} else {
  file copy -force $build/$input $build/$output.odb
  file copy -force $spef $build/$output.spef
}

# What is left, on the output
set input $output.odb
set spef $build/$output.spef
lassign [find_all left] ends worst found
set file [open $build/reports/${output}_vt.txt w]
puts $file "direction          $direction"
puts $file "target_ps          $target"
puts $file "endpoints_under    $ends"
puts $file "worst_ps           $worst"
puts $file "swapped_cells      [dict size $last]"
close $file
puts [exec cat $build/reports/${output}_vt.txt]
