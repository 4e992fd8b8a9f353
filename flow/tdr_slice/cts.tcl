set platform $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x128 fakeram7_128x64}
set reports build/flow/tdr_slice/reports
file mkdir $reports

source flow/tdr_slice/corners.tcl
source flow/tdr_slice/summary.tcl
read_db build/flow/tdr_slice/5_place.odb
read_sdc constraints/tdr_slice.func.sdc

# WIRES
# The platform's clock wire is 51 ohm/um. The tree's nets above the leaves are routed on M4 to M6,
# so the builder estimates on those layers and adds no level for a slew it will not see.
source $platform/setRC.tcl
set_wire_rc -clock -layers {M4 M5 M6}

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL}]

# SRAM CLOCK PINS
# The tree builder puts macros on a macro tree of their own, which clocks them well ahead of
# the registers around them. Their clock pins are taken off clk_core here and joined to the
# nearest register leaf after the tree is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "clk_core"} {
    error "cts: [$inst getName]/clk is not on clk_core"
  }
  $iterm disconnect
  lappend sram_clocks $iterm
}
if {[llength $sram_clocks] != 4} {
  error "cts: found [llength $sram_clocks] SRAM clock pins, expected 4"
}

# CLOCK GATES
# The wrapper names the kit's weakest RVT gate, which sits in the clock path of every gated
# register. Each becomes the SLVT gate that can drive a group of registers with no buffer behind
# it (see the clones below).
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates set to ICGx5_ASAP7_75t_SL"

# CLOCK GATE CLONES
# A gate whose registers spread over the slice (an egress FIFO entry, a candidate list) drove a
# tree of its own, two or three levels deep, behind four levels of the main tree, and those were
# the latest registers of run 15 (232 to 298 ps at SS). Such a gate is cloned, one copy for each
# group of registers that a bisection by location gives, and each copy is placed at its group's
# centroid. The main tree then reaches every gate with the same few levels, and each gate drives a
# small local group. Groups of 24 left a gate with a spread group as the latest leaf of one
# placement (249.7 ps at SS), so they are held to 16.
set group_size 16
set dbu [$block getDbUnitsPerMicron]

proc split_by_location {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_location [lrange $sorted $half end] $limit]]
}

proc group_centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set groups [split_by_location $sinks $group_size]
  lassign [group_centroid [lindex $groups 0]] x y
  $gate setLocation $x $y
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_clone$index"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "${name}_gclk"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $clone_net
    }
    lassign [group_centroid $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
}
global_connect
detailed_placement
puts "cts: [llength $gates] clock gates, $clones clones added for groups of at most $group_size registers"

# CORE CLOCK TREE
# The builder gets clk_core alone, so that the gates' output nets get no tree of their own and
# each gate drives its group directly. It then takes the gates as sinks with no delay behind
# them, and the free registers come out about 25 ps early. The leaf balance below takes that
# out. SLVT buffers take about 45 ps off the insertion at SS.
set cts_start [clock seconds]
set tree_buffer BUFx16f_ASAP7_75t_SL
unset_dont_use [get_lib_cells $tree_buffer]
clock_tree_synthesis -clk_nets clk_core -root_buf $tree_buffer -buf_list $tree_buffer \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 30 -balance_levels
set_dont_use [get_lib_cells $tree_buffer]
set cts_seconds [expr {[clock seconds] - $cts_start}]

proc leaf_driver_distance {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
  }
  return ""
}

# The leaves of the register tree are named clknet_leaf_*_clk_core_regs. Only those that clock
# flops are taken, so that an SRAM is clocked with its registers and not with the clock gates.
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_core_regs [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $net
      break
    }
  }
}
if {![llength $leaves]} {
  error "cts: no register leaf of clk_core found for the SRAM clock pins"
}

foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best ""
  foreach net $leaves {
    set distance [leaf_driver_distance $net $x $y]
    if {$distance ne "" && ($best eq "" || $distance < $best)} {
      set best $distance
      set nearest $net
    }
  }
  $iterm connect $nearest
  puts [format "cts: %s/clk on %s, driver %.1f um away" [[$iterm getInst] getName] \
          [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
}

# An SRAM's clock pin and its wire made its leaf the latest of the slice by 8 ps, so each SRAM
# gets a buffer of its own. Run 21 hung that buffer behind the leaf's driver: the SRAM clock then
# came 51 ps after the registers' mean at SS (257.1 against 206.3 ps) and the write data into
# bank 1 missed FF hold by 5.7 ps. The buffer now stands beside the leaf's driver and is fed from
# the same net, one level up, so that the SRAM is clocked with its registers.
foreach iterm $sram_clocks {
  set sram [[$iterm getInst] getName]
  set leaf_net [$iterm getNet]
  set leaf_driver [[$leaf_net getFirstOutput] getInst]
  set parent_net ""
  foreach input [$leaf_driver getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set parent_net [$input getNet]
    }
  }
  if {$parent_net eq ""} {
    error "cts: the driver of [$leaf_net getName] has no input net"
  }
  lassign [$leaf_driver getLocation] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] clkbuf_sram_$sram]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block clknet_sram_$sram]
  $sram_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $sram_net
  [$buffer findITerm Y] connect $sram_net
  [$buffer findITerm A] connect $parent_net
  puts "cts: $sram/clk on its own buffer from [$parent_net getName]"
}
global_connect

# EGRESS CLOCK TREE
# The clk_egress pin is on the spine side and the egress registers lie along the outer edge,
# 120 um away. The stock tree put its root at their centroid, so the port's weak driver charged
# the whole run (50 to 77 ps at SS), and two levels followed before the gates. Here one strong
# buffer at the pin drives every egress gate, and a leaf buffer for each group of the free
# egress registers.
proc add_clock_buffer {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set egress_net [$block findNet clk_egress]
set egress_gates {}
set egress_free {}
foreach iterm [$egress_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend egress_gates $iterm
  } else {
    lappend egress_free $iterm
  }
}

set pin_box [[lindex [[$block findBTerm clk_egress] getBPins] 0] getBBox]
set core [$block getCoreArea]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[$core yMax] - 2 * $dbu}]
set root [add_clock_buffer $block BUFx24_ASAP7_75t_SL clkbuf_egress_root $root_x $root_y]
set root_net [odb::dbNet_create $block clknet_egress_root]
$root_net setSigType CLOCK
[$root findITerm Y] connect $root_net

# The hub stands at the centroid of the gates, on the outer side, and drives them, the leaf of the
# free registers there and eg_valid's registers. A BUFx24 there gave the latest gate 4.7 ps more
# than a BUFx12f on the tree stage's estimate (135.3 against 130.6 ps at SS), since it loads the
# end of the root net, but with the BUFx12f the clock slew at eg_valid's registers, 37 um west of
# it, was 62 ps at TT against 60 (run 23). The BUFx16f lies between the two.
lassign [group_centroid $egress_gates] hub_x hub_y
set hub [add_clock_buffer $block BUFx16f_ASAP7_75t_SL clkbuf_egress_hub $hub_x $hub_y]
set hub_net [odb::dbNet_create $block clknet_egress_hub]
$hub_net setSigType CLOCK
[$hub findITerm Y] connect $hub_net
[$hub findITerm A] connect $root_net

# The free egress registers (the flit counter and the descriptor read side) lie in the middle of
# the slice, 35 to 60 um above the gates. On the hub, their leaves took the clock 120 um down and
# back up (run 21's latest egress registers, 140.2 ps on the tree stage's estimate), and their
# wires loaded the hub. A leaf more than 20 um above the hub is now fed by a second buffer at the
# pin. It is not hung on the root net, so that the double-width root net keeps two pins and no
# junction (the kit allows rectangles only, and run 21's six violations were at the double-width
# hub net's joins).
set middle [add_clock_buffer $block BUFx12_ASAP7_75t_SL clkbuf_egress_middle [expr {$root_x + 3 * $dbu}] $root_y]
set middle_net [odb::dbNet_create $block clknet_egress_middle]
$middle_net setSigType CLOCK
[$middle findITerm Y] connect $middle_net
set leaf_count 0
set middle_taps 0
foreach group [split_by_location $egress_free $group_size] {
  lassign [group_centroid $group] x y
  set leaf [add_clock_buffer $block BUFx12_ASAP7_75t_SL clkbuf_egress_leaf_$leaf_count $x $y]
  set leaf_net [odb::dbNet_create $block clknet_egress_leaf_$leaf_count]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  if {$y - $hub_y > 20 * $dbu} {
    [$leaf findITerm A] connect $middle_net
    incr middle_taps
  } else {
    [$leaf findITerm A] connect $hub_net
  }
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  incr leaf_count
}
foreach iterm $egress_gates {
  $iterm disconnect
  $iterm connect $hub_net
}

[$root findITerm A] connect $egress_net
if {$middle_taps} {
  [$middle findITerm A] connect $egress_net
} else {
  odb::dbNet_destroy $middle_net
  odb::dbInst_destroy $middle
}
# The root net carries the egress clock 120 um down from the pin, so it routes wide. The kit's
# W.3 rules refuse an even multiple of the minimum width on M4 to M7 (run 23 had two M4.W.3
# markers at double width), so it is three times as wide. The hub net (the gates' 56 um row along
# the outer edge) routes at single width: at double width its M5 joins left six Rect Only
# violations in run 21's detailed route.
create_ndr -name clock_wide -width *3 -spacing *2
assign_ndr -ndr clock_wide -net [$root_net getName]
global_connect
puts "cts: clk_egress root at the pin, hub with [llength $egress_gates] gates, $leaf_count leaf buffers ($middle_taps fed from the pin)"

# eg_valid's register and the two synchronizers gating it sit beside the eg_valid pin on the outer
# edge and have 140 ps to it. On a leaf they missed that by 4.9 ps at a first global route, so they
# are clocked by the hub, one level earlier.
set valid_registers {}
foreach path [find_timing_paths -to [get_ports eg_valid] -path_delay max -group_path_count 20 \
                -endpoint_path_count 20 -unique_paths_to_endpoint] {
  lappend valid_registers [get_full_name [[get_property $path startpoint] instance]]
}
set valid_registers [lsort -unique $valid_registers]
if {[llength $valid_registers] != 3} {
  error "cts: eg_valid reads [llength $valid_registers] registers, expected its own and two synchronizers"
}
foreach name $valid_registers {
  set iterm [[$block findInst $name] findITerm CLK]
  $iterm disconnect
  $iterm connect $hub_net
}

# LEAF BALANCE
# The registers of each leaf (a gate, or a leaf buffer of the free registers) that arrive more
# than the window ahead of the latest register of the slice get a buffer of their own behind the
# leaf's driver, in two rounds, timed at SS on the placement estimate. A registers' group is moved
# only if the buffer's 35 ps or so keeps it under the latest arrival before the balance, since a
# group that spreads widely would otherwise become the latest and move the window each round.
proc register_arrivals {clock} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match fakeram* $master] || [string match ICG* $master]} {
      continue
    }
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ ss \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
        set net [get_nets -of_objects $pin]
        dict lappend found [get_full_name $net] [list $pin [sta::time_sta_ui [$path arrival]]]
      }
    }
    $paths finish
  }
  return $found
}

set balance_window 32
set balance_step 35
set delay_count 0
set balance_latest ""
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set arrivals [register_arrivals clk_core]
  set latest 0
  dict for {net pins} $arrivals {
    foreach entry $pins {
      set latest [expr {max($latest, [lindex $entry 1])}]
    }
  }
  if {$balance_latest eq ""} {
    set balance_latest $latest
  }
  set earliest_allowed [expr {$balance_latest - $balance_window}]
  set added 0
  dict for {net pins} $arrivals {
    set early {}
    set early_latest 0
    foreach entry $pins {
      lassign $entry pin arrival
      if {$arrival < $earliest_allowed} {
        lappend early $pin
        set early_latest [expr {max($early_latest, $arrival)}]
      }
    }
    if {![llength $early] || $early_latest + $balance_step > $balance_latest} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach pin $early {
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $early]
    set master [expr {$count > 8 ? "BUFx12f_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
    insert_buffer -buffer_cell $master -net [get_nets -of_objects [lindex $early 0]] -load_pins $early \
      -location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]] \
      -buffer_name clkdelay_$delay_count -net_name clknet_delay_$delay_count
    incr delay_count
    incr added
  }
  puts [format "cts: leaf balance round %d, latest %.1f ps, %d register groups delayed" $round $latest $added]
  if {!$added} {
    break
  }
}
global_connect
detailed_placement

# SCAN CHAINS BY CLOCK LEAF
source flow/scripts/scan_stitch.tcl

# SCAN INPUT BUFFERS
# The stitch hangs each chain's first flop on its scan_in port, and a flop close to the port then
# took no buffer from repair (run 25: scan_in[3] straight into a synchronizer's SI pin, which
# sign-off's port check refuses). Each scan input gets a buffer of its own beside the port. The
# resizer needs parasitics that include the stitch's new nets before it inserts.
estimate_parasitics -placement
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [[$port getNet] getITerms] {}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [[$port getNet] getName]] -location [list $x $y] \
    -buffer_name scan_in_${index}_buffer -net_name scan_in_${index}_buffered
}

# REPAIR WITH THE TREE
set sdc_file constraints/tdr_slice.func.sdc
source flow/scripts/tree_repair.tcl

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_state cts "after repair"

write_db build/flow/tdr_slice/6_cts.odb

# REPORTS
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $reports/6_cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 \
    > $reports/6_cts_hold_$corner.rpt
  report_clock_skew -setup -scenes $corner -digits 1 > $reports/6_cts_skew_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.rpt

write_summary $reports/6_cts_clock.rpt [list "runtime: tree $cts_seconds s, repair $repair_seconds s"]
