# LEF abstract and Verilog netlist of a final database

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set name [$block getName]

# Abstract
# Every layer that holds a shape is blocked over the whole outline. That is M1 to M7, and M8, which
# holds only the supply straps.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$name.lef

# Netlist
# Taps and fillers carry no logic and have no Liberty view, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical [$master getName] }
  }
}
write_verilog $::env(HANDOFF_DIR)/$name.v -remove_cells $physical
puts "netlist: [llength $physical] physical-only masters left out"
