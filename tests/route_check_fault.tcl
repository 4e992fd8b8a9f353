# Two signal nets routed again as two parallel M5 wires 5 nm apart, beside the first net's driver,
# for the route stages' fresh check to count.
source flow/scripts/route_markers.tcl
read_db $env(SLICE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M5]
set width [$layer getWidth]

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2 && [string match _*_ [$net getName]]} {
    lappend nets $net
  }
  if {[llength $nets] == 2} {
    break
  }
}
lassign $nets first second

# Clear of the checker's tile edges, which fall every seven global route cells.
set grid [[$block getGCellGrid] getGridX]
set tile [expr {7 * ([lindex $grid 1] - [lindex $grid 0])}]
set pin [[lindex [$first getITerms] 0] getBBox]
set x [expr {([$pin xMin] / $tile) * $tile + $tile / 4}]
set y [expr {([$pin yMin] / $tile) * $tile + $tile / 4}]
set length [expr {$dbu}]
set gap [expr {round(0.005 * $dbu)}]
foreach net $nets offset [list 0 [expr {$width + $gap}]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x [expr {$y + $offset + $width / 2}]
  $encoder addPoint [expr {$x + $length}] [expr {$y + $offset + $width / 2}]
  $encoder end
}
puts "route check fault: [$first getName] and [$second getName] on M5 at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"

set markers [check_nets $block $nets build/route_check_fault/check.rpt]
if {[llength $markers] == 0} {
  puts "FAIL  the fresh check counted no marker between the two wires"
  exit 1
}
puts "pass  the fresh check counted [llength $markers] markers between the two wires"
