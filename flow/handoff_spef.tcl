# Parasitics of a final database

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set name [$block getName]
set platform $::env(FLOW_HOME)/platforms/asap7

# Extraction needs detailed wires, which a global-route database lacks.
set routed 0
set signals 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signals
  if {[$net getWire] ne "NULL"} { incr routed }
}
puts "parasitics: $routed of $signals signal nets have detailed wires"
if {$routed < $signals} { error "$::env(HANDOFF_DB) is not fully routed ($routed of $signals nets)" }

# Via resistance
# The kit's technology LEF gives the cut layers no resistance and its rules file has no via
# tables, so each cut takes the kit's figure from setRC.tcl (in kilohms there), as sign-off does.
# Wire resistance comes from the rules file.
set file [open $platform/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    lappend vias $layer
  }
}
close $file
if {![info exists vias]} { error "no via resistance in $platform/setRC.tcl" }

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_DIR)/${name}_SS.spef
