# Pin order of the block: placement from the committed file, and the check that the pins stay there

# Placed pin order
# Once the chip has the pin order, the pins stay where flow/baliem_l1d_pins.txt puts them, whatever
# the netlist: each signal pin gets its rectangle, to the database unit, on its layer. The
# file must list every signal port of the block, and the block every pin of the file.
proc place_pin_order {path} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set size [format "%.3f x %.3f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
  set file [open $path]
  set rows 0
  set listed {}
  set header 0
  while {[gets $file line] >= 0} {
    if {[regexp {^# Rectangles in um from the lower left corner of the die, which is ([0-9.]+ x [0-9.]+) um\.$} \
        $line -> file_size]} {
      if {$file_size ne $size} { error "the pin order is for a die of $file_size um, this die is $size um" }
      set header 1
      continue
    }
    if {[string match "#*" $line] || [string match "pin *" $line]} continue
    if {[llength $line] != 8} { error "unparsed line in $path: $line" }
    lassign $line name direction edge layer x0 y0 x1 y1
    if {$edge eq "area"} continue
    if {[dict exists $listed $name]} { error "pin $name has two rectangles in $path" }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "pin $name of $path is not a port of the block" }
    if {[string tolower [$bterm getIoType]] ne $direction} {
      error "pin $name is an [string tolower [$bterm getIoType]] of the block and an $direction in $path"
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} { error "pin $name of $path is on $layer, which the kit does not have" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    set box {}
    foreach value [list $x0 $y0 $x1 $y1] { lappend box [expr {round($value * $dbu)}] }
    odb::dbBox_create $bpin $tech_layer {*}$box
    $bpin setPlacementStatus FIRM
    dict set listed $name 1
    incr rows
  }
  close $file
  if {!$header} { error "$path names no die size" }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$bterm getName]]} { error "port [$bterm getName] has no row in $path" }
  }
  puts "pin order: placed $rows pins from $path"
}

# Signal pins whose rectangle in the block is not the one in the pin order file
proc pin_order_moved {path} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set file [open $path]
  set moved {}
  set rows 0
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string match "pin *" $line]} continue
    if {[llength $line] != 8} { error "unparsed line in $path: $line" }
    lassign $line name direction edge layer x0 y0 x1 y1
    if {$edge eq "area"} continue
    incr rows
    set want [list $layer]
    foreach value [list $x0 $y0 $x1 $y1] { lappend want [expr {round($value * $dbu)}] }
    set have {}
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend have [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {$have ne [list $want]} { lappend moved $name }
  }
  close $file
  if {!$rows} { error "$path lists no signal pin" }
  return $moved
}
