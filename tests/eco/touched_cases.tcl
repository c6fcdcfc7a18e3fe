# Cases for tests/eco/touched_check.sh, written from one placed database
read_db $::env(TOUCHED_TEST_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set work $::env(TOUCHED_TEST_WORK)

set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} { lappend cells $inst }
}
puts "[llength $cells] standard cells"

proc shift_cells {insts dx} {
  foreach inst $insts {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] $y
  }
}

# The master of another threshold voltage, or NULL
proc twin {inst vt} {
  set name [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$vt"]
  if {$name eq [[$inst getMaster] getName]} { return NULL }
  return [[ord::get_db] findMaster $name]
}

# Within limits: 10 cells moved, 5 swapped to LVT
set moved [lrange $cells 0 9]
shift_cells $moved 54
set swapped {}
foreach inst [lrange $cells 100 end] {
  if {[llength $swapped] == 5} break
  if {![string match *_ASAP7_75t_R [[$inst getMaster] getName]]} continue
  set master [twin $inst L]
  if {$master eq "NULL"} continue
  lappend swapped [list $inst [$inst getMaster]]
  $inst swapMaster $master
}
write_db $work/small.odb
shift_cells $moved -54
foreach pair $swapped { lassign $pair inst master; $inst swapMaster $master }

# 7% of the instances moved
set count [expr {int(ceil(0.07 * [llength [$block getInsts]]))}]
set moved [lrange $cells 0 [expr {$count - 1}]]
shift_cells $moved 54
write_db $work/moved.odb
shift_cells $moved -54

# 26% of the cells in SLVT
set wanted [expr {int(ceil(0.26 * [llength $cells]))}]
set slvt 0
foreach inst $cells {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}
foreach inst $cells {
  if {$slvt >= $wanted} break
  set master [twin $inst SL]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr slvt
}
if {$slvt < $wanted} { error "only $slvt cells could be made SLVT, $wanted wanted" }
write_db $work/slvt.odb
