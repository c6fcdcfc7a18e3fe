# Bad input for the design check: 3,000 unconnected buffers placed in a copy of a stage database
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
for {set index 0} {$index < 3000} {incr index} {
  set inst [odb::dbInst_create $block $master "extra_buffer_$index"]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "added 3000 buffers"
write_db $::env(BAD_DB)
