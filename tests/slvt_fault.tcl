# Logic cells take their SLVT twin of the same function and drive until the share passes 26%.
proc logic_cell {master} {
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}
set db [ord::get_db]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[logic_cell $master]} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set swapped 0
foreach inst [$block getInsts] {
  if {100 * $slvt > 26 * $cells} {
    break
  }
  set master [$inst getMaster]
  if {![logic_cell $master] || ![regsub {_(R|L)$} [$master getName] _SL twin]} {
    continue
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master ne "NULL" && [$inst swapMaster $twin_master]} {
    incr slvt
    incr swapped
  }
}
if {100 * $slvt <= 26 * $cells} {
  error "only $slvt of $cells cells could be moved to SLVT"
}
puts [format "moved %d cells to SLVT, share %.1f%% of %d" $swapped [expr {100.0 * $slvt / $cells}] $cells]
