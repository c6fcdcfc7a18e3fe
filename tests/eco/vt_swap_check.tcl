# Bad-input test of flow/vt_swap_check.tcl
# On a stage database (VT_DB), a swap of one cell to another threshold voltage must pass, and each
# of these must fail: a cell resized to another drive strength, a cell of another function, and a new
# instance. The test fails unless every case gives the expected verdict.
source flow/vt_swap_check.tcl
read_db $::env(VT_DB)
set block [ord::get_db_block]
set db [ord::get_db]

proc snapshot {block} {
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }
  return $masters
}
proc first_inst {block master_name} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { return $inst }
  }
  error "no instance of $master_name in $::env(VT_DB)"
}

set errors 0
proc expect {label want result} {
  lassign $result swapped failures
  set got [expr {$failures > 0 ? "fail" : "pass"}]
  puts "case $label: $got ($swapped swapped, $failures failures), expected $want"
  if {$got ne $want} { incr ::errors }
}

# One swap to another threshold voltage
set masters [snapshot $block]
set before [llength [$block getInsts]]
set inst [first_inst $block INVx1_ASAP7_75t_R]
$inst swapMaster [$db findMaster INVx1_ASAP7_75t_L]
expect vt_swap pass [vt_swap_check $block $masters $before]
$inst swapMaster [$db findMaster INVx1_ASAP7_75t_R]

# Another drive strength
set inst [first_inst $block BUFx2_ASAP7_75t_R]
$inst swapMaster [$db findMaster BUFx4_ASAP7_75t_R]
expect resize fail [vt_swap_check $block $masters $before]
$inst swapMaster [$db findMaster BUFx2_ASAP7_75t_R]

# Another function
set inst [first_inst $block NAND2x1_ASAP7_75t_R]
$inst swapMaster [$db findMaster NOR2x1_ASAP7_75t_R]
expect function fail [vt_swap_check $block $masters $before]
$inst swapMaster [$db findMaster NAND2x1_ASAP7_75t_R]

# A new instance
odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] vt_check_new_buffer
expect new_instance fail [vt_swap_check $block $masters $before]

if {$errors} {
  puts "vt swap check test: $errors cases wrong"
  exit 1
}
puts "vt swap check test: pass"
