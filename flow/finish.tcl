# Fill, final database, DEF and netlist
source flow/kit.tcl
# The input is the last ECO round's database, which the Makefile names.
load_stage [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "7_route.odb"}]
set block [ord::get_db_block]

# Fill
# Only fillers are placed, because the kit's decap cells carry M1 shapes that can break spacing to
# routed wires. Each threshold voltage has its own fillers, since a gap next to an LVT or SLVT cell
# takes that cell's implant (DPL-0050 with RVT fillers alone). An ECO revision starts from a filled
# database, so any fill is taken out first, and no swapped cell keeps a filler of another
# threshold voltage beside it.
remove_fillers
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $build/8_final.odb

# DEF and netlist
# The netlist leaves out the cells that have no Liberty view (taps and fillers).
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical [$master getName]
    }
  }
}
write_def $build/8_final.def
write_verilog $build/8_final.v -remove_cells $physical
