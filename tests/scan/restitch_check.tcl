# Scan reorder on a database with stitched chains (RESTITCH_DB), then its functional-load check on a
# bad input: one functional pin moved to another net must make the check fail.
# Run as: RESTITCH_DB=FILE openroad -no_init -no_splash -exit tests/scan/restitch_check.tcl
read_db $::env(RESTITCH_DB)
source flow/scan_restitch.tcl

# Bad input: the first buffer's input moves to the net of the second buffer's input.
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$inst findITerm A] getNet] ne "NULL"} {
    lappend buffers $inst
    if {[llength $buffers] == 2} break
  }
}
if {[llength $buffers] < 2} { error "restitch check: the database has fewer than two buffers" }
lassign $buffers first second
set before [restitch_loads $block]
set pin [$first findITerm A]
set other [[$second findITerm A] getNet]
if {[$pin getNet] eq $other} { error "restitch check: the two buffers share their input net" }
$pin disconnect
$pin connect $other
if {![catch {restitch_check_loads $block $before {}} message]} {
  error "restitch check: a moved functional pin was not found"
}
puts "restitch check: bad input fails as it should ($message)"
puts "restitch check: pass"
