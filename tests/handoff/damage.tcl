# A damaged copy of a final database: one pin moved off its edge and one net without its wire
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rst_n 1 um in from the west edge
set bpin [lindex [[$block findBTerm rst_n] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [expr {[$box xMin] + $dbu}]
set x1 [expr {[$box xMax] + $dbu}]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1

# The first routed signal net loses its wire
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    puts "damage: [$net getName] unrouted"
    odb::dbWire_destroy [$net getWire]
    break
  }
}
write_db $::env(HANDOFF_DIR)/damaged.odb
