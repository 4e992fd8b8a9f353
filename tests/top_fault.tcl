# FAULT KIND
set fault mirror
if {[info exists env(FAULT)]} {
  set fault $env(FAULT)
}
if {$fault ni {mirror channel slvt}} {
  error "unknown FAULT $fault, expected mirror, channel or slvt"
}

read_db $env(TOP_ODB)
set block [ord::get_db_block]

# UPPER SLICE TURNED
# u_slice2 loses its mirror, so the rule on the upper row's orientation must fail.
if {$fault eq "mirror"} {
  set inst [$block findInst u_slice2]
  $inst setPlacementStatus PLACED
  $inst setOrient R0
  $inst setPlacementStatus FIRM
}

# SLICE COLUMN MOVED
# The column of u_slice1 and u_slice5 moves 0.1 um east, which widens the channel to its
# west just past 12 um and keeps every slice clear of its neighbours.
if {$fault eq "channel"} {
  set step [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  foreach name {u_slice1 u_slice5} {
    set inst [$block findInst $name]
    set origin [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $origin 0] + $step}] [lindex $origin 1]
    $inst setPlacementStatus FIRM
  }
}

# LOGIC MOVED TO SLVT
if {$fault eq "slvt"} {
  source tests/slvt_fault.tcl
}

write_db $env(FAULT_ODB)
