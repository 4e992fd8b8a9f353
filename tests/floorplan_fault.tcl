# FAULT KIND
# The utilization fault cuts the floorplan database, the others change the placed one.
set fault orientation
if {[info exists env(FAULT)]} {
  set fault $env(FAULT)
}
if {$fault ni {orientation slvt utilization}} {
  error "unknown FAULT $fault, expected orientation, slvt or utilization"
}

if {$fault eq "utilization"} {
  read_db $env(FLOORPLAN_START)
} else {
  read_db $env(FLOORPLAN_ODB)
}
set block [ord::get_db_block]

# STAGING SRAM TURNED
if {$fault eq "orientation"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match *staging* [$inst getName]]} {
      $inst setPlacementStatus PLACED
      $inst setOrient R0
    }
  }
}

# LOGIC MOVED TO SLVT
if {$fault eq "slvt"} {
  source tests/slvt_fault.tcl
}

# CORE CUT AT THE SOUTH EDGE
# Whole rows and their taps come off the south strip, below every macro, and the core
# shrinks with them. The cut stops at the first row that takes the utilization (standard
# cells plus macros over the core) more than 0.01 above 0.53.
if {$fault eq "utilization"} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set used 0.0
  set taps [dict create]
  set macro_bottoms {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict lappend taps [[$inst getBBox] yMin] $inst
    }
    if {[$master isBlock]} {
      lappend macro_bottoms [[$inst getBBox] yMin]
    }
  }
  set lowest_macro [tcl::mathfunc::min {*}$macro_bottoms]
  set rows [dict create]
  foreach row [$block getRows] {
    dict lappend rows [[$row getBBox] yMin] $row
  }

  set south [$core yMin]
  set cut 0
  while {$used / ([$core dx] * double([$core yMax] - $south)) <= 0.54} {
    if {![dict exists $rows $south] || $south >= $lowest_macro} {
      error "no row left below the macros at [expr {double($south) / $dbu}] um"
    }
    if {[dict exists $taps $south]} {
      foreach inst [dict get $taps $south] {
        set master [$inst getMaster]
        set used [expr {$used - double([$master getWidth]) * [$master getHeight]}]
        odb::dbInst_destroy $inst
      }
    }
    set row_height [[[lindex [dict get $rows $south] 0] getSite] getHeight]
    foreach row [dict get $rows $south] {
      odb::dbRow_destroy $row
    }
    set south [expr {$south + $row_height}]
    incr cut
  }
  $block setCoreArea [odb::new_Rect [$core xMin] $south [$core xMax] [$core yMax]]
  puts [format "cut %d rows (%.3f um) off the south core edge, utilization %.4f" $cut \
    [expr {double($south - [$core yMin]) / $dbu}] [expr {$used / ([$core dx] * double([$core yMax] - $south))}]]
}

write_db $env(FAULT_ODB)
