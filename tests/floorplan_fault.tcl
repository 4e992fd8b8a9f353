# Writes a copy of the placed slice with the staging SRAM turned to R0, which the floorplan
# check must refuse.
read_db $env(FLOORPLAN_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match *staging* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}
write_db $env(FAULT_ODB)
