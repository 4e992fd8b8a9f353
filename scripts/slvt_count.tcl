# Taps, fillers, decaps and any other cell without a signal pin are left out. The final
# database holds fillers of every Vt, and counting them would tie the share to the free area.
proc physical_only {master} {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
