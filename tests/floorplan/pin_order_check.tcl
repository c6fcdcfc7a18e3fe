# Pin order check on a placed database (PIN_DB): every signal pin must sit on its rectangle of the
# committed pin order. Then bad inputs, each written here from the committed file: a pin moved by one
# pitch must be reported, and placing from a file with a row left out, with another die size or with
# an unparsed line must stop with an error.
# Run as: PIN_DB=FILE openroad -no_init -no_splash -exit tests/floorplan/pin_order_check.tcl
set ::env(BUILD) [file dirname $::env(PIN_DB)]
if {![info exists ::env(THREADS)]} { set ::env(THREADS) 4 }
source flow/kit.tcl
source flow/pin_order.tcl
read_db $::env(PIN_DB)
set committed flow/baliem_l1d_pins.txt
set work [file join [file dirname $::env(PIN_DB)] pin_order_check]
file mkdir $work

set moved [pin_order_moved $committed]
if {[llength $moved]} { error "pin order check: [llength $moved] pins left the order, such as [lindex $moved 0]" }
puts "pin order check: every signal pin is where $committed puts it"

proc write_bad {name edit} {
  set in [open $::committed]
  set lines [split [string trimright [read $in] "\n"] "\n"]
  close $in
  set path [file join $::work $name]
  set out [open $path w]
  puts $out [join [apply $edit $lines] "\n"]
  close $out
  return $path
}
proc first_signal_row {lines} {
  set index 0
  foreach line $lines {
    if {![string match "#*" $line] && ![string match "pin *" $line]} { return $index }
    incr index
  }
  error "pin order check: the committed file has no signal row"
}

# A pin moved by one pitch along its edge
set path [write_bad moved.txt {{lines} {
  set index [first_signal_row $lines]
  lassign [lindex $lines $index] name direction edge layer x0 y0 x1 y1
  set row [format "%-20s %-9s %-6s %-5s %10.3f %10.3f %10.3f %10.3f" $name $direction $edge $layer \
    $x0 [expr {$y0 + 0.064}] $x1 [expr {$y1 + 0.064}]]
  return [lreplace $lines $index $index $row]
}}]
set moved [pin_order_moved $path]
if {[llength $moved] != 1} { error "pin order check: a moved pin gave [llength $moved] reports" }
puts "pin order check: bad input (a pin moved by 0.064 um) reports $moved, as it should"

# Errors in placement from a bad file
set cases [list \
  row_left_out.txt {{lines} { set index [first_signal_row $lines]; return [lreplace $lines $index $index] }} \
  "has no row" \
  other_die.txt {{lines} { return [lmap line $lines { string map {"313.038 x" "320.000 x"} $line }] }} \
  "is for a die of" \
  unparsed.txt {{lines} { return [linsert $lines end "scan_in\[0\] input west M6 0.0"] }} \
  "unparsed line"]
foreach {name edit expected} $cases {
  set path [write_bad $name $edit]
  if {![catch {place_pin_order $path} message]} { error "pin order check: bad input $name was placed" }
  if {[string first $expected $message] < 0} { error "pin order check: bad input $name stopped for another reason: $message" }
  puts "pin order check: bad input $name stops placement: $message"
}
puts "pin order check: pass"
