set start build/flow/tdr_top/7_final.odb
set out build/eco/tdr_top
set reports $out/reports
set final $out/7_final
set views $out/slice
set sdc_file constraints/tdr_top.func.sdc
set top_layer M7
# The trunks alone are clock nets at this level, held to M6 and M7 (see the top's tree stage).
set clock_layers M6-M7
file mkdir $reports

# LIBRARIES
# The variant's cells at two corners, and the ECO slice's views, each written in a session of
# its own corner.
source eco/corners.tcl
foreach {corner view} {ss slow ff fast} {
  read_liberty -corner $corner $views/tdr_slice_$view.lib
}
source flow/tdr_slice/summary.tcl
source eco/common.tcl
source flow/scripts/route_markers.tcl
read_db $start
set db [ord::get_db]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl

# START TIMING
# The first closure's routed top with the variant's extraction, written by a session of its own
# (flow/scripts/extract.tcl), since extraction in this session would drop the router's patches from the
# wires that stay.
foreach corner {ss ff} {
  read_spef -corner $corner $out/start.spef
}
report_state eco "start, extracted, banned cells untimed"
report_electrical "start"

# INCREMENTAL ROUTE START
# Fillers come out first so that new and resized cells find room. The global router takes the
# routed top's guides from the database and marks every net that the changes below touch.
remove_fillers
source flow/scripts/route_layers.tcl
global_route -start_incremental
set record [layout_record $block]

# BANNED CELLS
lassign [banned_instances $platform/banned_cells.txt $block] slvt_cells complex_gates
puts "eco: [llength $slvt_cells] lowest-drive SLVT cells, [llength $complex_gates] AOI and OAI gates of five or more inputs"
replace_slvt_cells $block $slvt_cells
set rebuilt [rebuild_complex_gates $block $complex_gates]
global_connect
buffer_input_ports $block
report_state eco "banned cells replaced"

# CLK_CORE SPREAD
# Ahead of the repair, so that hold is repaired on the tree as it will be routed.
source eco/top_skew.tcl
repair_core_spread $block $skew_reach $reports/core_spread.rpt
report_electrical "banned cells replaced"

# REPAIR
# As in the first closure's global route stage: SLVT and the weak drives barred, the test controls
# free while slew and capacitance are repaired, hold repaired with the delay cells and 10 ps of
# margin. SLVT is freed for setup, where a Vt swap keeps a cell in place. The repairs time the
# top on the start's extraction; the resizer estimates nothing for the nets it adds, so slew and
# capacitance get 20% margins. Setup is repaired only where it fails: with a 5 ps margin, as at the
# slice, a trial of this stage on run 31's top resized 2,065 cells for paths that already met
# setup (SS WNS +2.6 ps after the banned cells), and routed 9,343 nets again.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R}]
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0
}
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 10
set_dont_use $hold_cells
report_state eco "after repair"
report_electrical "after repair"

# LEGALIZATION
# Cells that kept their place and footprint are locked, so that only new and resized cells move.
# The slices and the clock trees' cells are FIRM or LOCKED already and stay where they are.
set changes [layout_changes $record $block]
set kept_cells {}
set moving [concat [dict get $changes added] [dict get $changes resized]]
foreach inst [$block getInsts] {
  if {[$inst getName] ni $moving && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept_cells $inst
  }
}
detailed_placement
foreach inst $kept_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# INCREMENTAL ROUTE
# Only the nets whose pins changed or moved lose their wires; the rest keep the first closure's
# routing, with the router's patches, since this session has not extracted.
set changes [layout_changes $record $block]
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt
foreach net [dict get $changes nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set channel [open $reports/changes.rpt w]
foreach kind {removed added swapped resized moved} {
  puts $channel "$kind [llength [dict get $changes $kind]]: [lsort [dict get $changes $kind]]"
  puts "eco: cells $kind [llength [dict get $changes $kind]]"
}
puts $channel "nets routed again [llength [dict get $changes nets]]"
close $channel
puts "eco: nets routed again [llength [dict get $changes nets]]"

puts "eco: banned cells: [llength $slvt_cells] lowest-drive SLVT cells replaced, $rebuilt AOI and OAI gates rebuilt"

# PLACED DATABASE
# Detailed route and the rest run in eco/tdr_top_route.tcl, which reads this database, so that a
# route that stops on a pin can be started again without the repair.
write_db $out/6_placed.odb
