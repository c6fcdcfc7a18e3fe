# Touched-instance and SLVT shares of the ECO rounds

# Limits of the whole revision, as shares of the start database's instances and of the cells
set added_moved_limit 6.0
set slvt_limit 25.0

# Instances of a database, fill left out
# Each entry is {master x y orientation}. The databases are read one at a time into a database of
# their own, which is then destroyed, so that only one full design is held at once.
proc read_instances {path} {
  if {![file isfile $path] || ![file readable $path]} { error "cannot read $path" }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} { error "cannot read $path: $message" }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { error "$path holds no design" }
  set instances {}
  foreach inst [[$chip getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    dict set instances [$inst getName] [list [$master getName] $x $y [$inst getOrient] [$master getType]]
  }
  odb::dbDatabase_destroy $db
  if {![dict size $instances]} { error "$path holds no instance" }
  return $instances
}

# A master's name without its threshold-voltage suffix (_R, _L, _SL)
proc footprint {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
}

# Changes from one database to a later one
proc compare {start later} {
  set counts [dict create added 0 removed 0 moved 0 resized 0 vt_swapped 0]
  dict for {name entry} $later {
    if {![dict exists $start $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $start $name] old_master old_x old_y old_orient
    lassign $entry master x y orient
    if {$x != $old_x || $y != $old_y || $orient ne $old_orient} { dict incr counts moved }
    if {$master eq $old_master} continue
    if {[footprint $master] eq [footprint $old_master]} {
      dict incr counts vt_swapped
    } else {
      dict incr counts resized
    }
  }
  dict for {name entry} $start {
    if {![dict exists $later $name]} { dict incr counts removed }
  }
  return $counts
}

# SLVT share of the standard cells (macros and taps left out)
proc slvt_share {instances} {
  set cells 0
  set slvt 0
  dict for {name entry} $instances {
    lassign $entry master x y orient type
    if {$type ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  }
  if {!$cells} { error "no standard cell to count" }
  return [expr {100.0 * $slvt / $cells}]
}

proc share {count total} {
  return [format "%d (%.2f%%)" $count [expr {100.0 * $count / $total}]]
}

proc print_row {label counts total slvt} {
  puts [format "%-26s added %-16s moved %-16s resized %-16s vt_swapped %-16s removed %-16s slvt %.2f%%" $label \
    [share [dict get $counts added] $total] [share [dict get $counts moved] $total] \
    [share [dict get $counts resized] $total] [share [dict get $counts vt_swapped] $total] \
    [share [dict get $counts removed] $total] $slvt]
}

# Databases
# TOUCHED_START names the base's final database and TOUCHED_ROUNDS the rounds' databases in order.
if {![info exists ::env(TOUCHED_START)] || ![info exists ::env(TOUCHED_ROUNDS)]} {
  error "TOUCHED_START and TOUCHED_ROUNDS must name the databases"
}
set rounds $::env(TOUCHED_ROUNDS)
if {![llength $rounds]} { error "no round database to compare with the start" }

set start [read_instances $::env(TOUCHED_START)]
set total [dict size $start]
puts [format "start %s: %d instances, slvt %.2f%%" $::env(TOUCHED_START) $total [slvt_share $start]]

# Each round against its own start and against the base
set failures 0
set previous $start
set number 0
foreach path $rounds {
  incr number
  set current [read_instances $path]
  set slvt [slvt_share $current]
  print_row "round $number [file rootname [file tail $path]]" [compare $previous $current] $total $slvt
  set cumulative [compare $start $current]
  print_row "total after round $number" $cumulative $total $slvt
  if {$slvt > $slvt_limit} {
    puts [format "FAIL round %d holds %.2f%% SLVT cells, over %.0f%%" $number $slvt $slvt_limit]
    incr failures
  }
  set previous $current
}

# Limit on the whole revision
set added_moved [expr {[dict get $cumulative added] + [dict get $cumulative moved]}]
set added_moved_pct [expr {100.0 * $added_moved / $total}]
puts [format "total added or moved %d of %d instances, %.2f%% (limit %.0f%%)" $added_moved $total $added_moved_pct $added_moved_limit]
puts [format "SLVT after the last round %.2f%% (limit %.0f%%)" $slvt $slvt_limit]
if {$added_moved_pct > $added_moved_limit} {
  puts "FAIL the rounds add or move more than $added_moved_limit% of the start's instances"
  incr failures
}
if {$failures} { error "touched share: $failures limits exceeded" }
puts "touched share: within limits"
