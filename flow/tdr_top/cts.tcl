set out build/flow/tdr_top
set reports $out/reports
file mkdir $reports
set stage_start [clock seconds]

source flow/tdr_top/corners.tcl
source flow/tdr_slice/summary.tcl
read_db $out/4_place.odb
read_sdc constraints/tdr_top.func.sdc

# WIRES
# The register tree is built on the kit's clock wire estimate, which is near the M2 and M3 that
# its leaf nets take. Built on M6 and M7 values, the larger register group of a trial on run 19's
# placement spread over 60 ps on that estimate and over 97 ps at global route. The balance
# takes its arrivals on global-route parasitics.
source $platform/setRC.tcl
set top_layer M7
set clock_layers M6-M7
source flow/scripts/route_layers.tcl

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL}]

# SLICE INSERTION FROM THE VIEWS
# A view written from a slice with its tree carries the slice's clock latency as min and max
# clock tree path arcs on its clock pins. The top is balanced to the max, the slice's insertion.
# The slice's registers sit near it (mean 275 ps against 232 to 295 ps in the slice's own
# report), while the min comes from its earliest clock sinks. Balanced to the midpoint, the top's
# registers ran ahead of the slices' ingress registers, and the ingress ports, which count from
# the top's mean arrival, missed hold at 1,016 slice pins at FF (worst 42 ps).
proc view_insertion {lib pin} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "cts: $lib is not in ps"
  }
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "cts: $lib has no pin $pin"
  }
  set end [string length $text]
  if {[regexp -indices -start [expr {$start + 1}] {\m(pin|bus)\(} $text next]} {
    set end [lindex $next 0]
  }
  set group [string range $text $start $end]
  set arcs {}
  foreach side {min max} {
    if {[regexp "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.eE\]+)\"\\)" \
           $group -> value]} {
      dict set arcs $side $value
    }
  }
  return $arcs
}

# The view's arcs carry no on-chip variation, while the top's arrivals carry the SDC's late
# derate. The slice's figures are scaled by the same derate, so that both count alike.
set channel [open constraints/tdr_top.func.sdc]
set sdc [read $channel]
close $channel
if {![regexp {set_timing_derate -late ([0-9.]+) -cell_delay} $sdc -> late_derate]} {
  error "cts: constraints/tdr_top.func.sdc sets no late cell derate"
}

set slice_latency [expr {[info exists ::env(SLICE_LATENCY)] ? $::env(SLICE_LATENCY) : "view"}]
set latency_missing 0
set insertion {}
foreach {corner view} $slice_views {
  foreach clock {clk_core clk_egress} {
    set arcs [view_insertion $views/tdr_slice_$view.lib $clock]
    if {[dict size $arcs] != 2} {
      if {$slice_latency ne "zero"} {
        error "cts: $views/tdr_slice_$view.lib carries no clock tree latency on $clock, so it was\
               written before the slice had a tree. Set SLICE_LATENCY=zero to balance a trial against 0."
      }
      set arcs {min 0.0 max 0.0}
      set latency_missing 1
    }
    dict for {side value} $arcs {
      dict set arcs $side [expr {$value * $late_derate}]
    }
    dict set insertion $clock $corner $arcs
  }
}

# CLOCK SINKS
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set slice_pins {}
set register_pins {}
foreach clock {clk_core clk_egress} {
  dict set slice_pins $clock {}
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend slice_pins $clock $iterm
    } elseif {$clock eq "clk_core"} {
      lappend register_pins $iterm
    } else {
      error "cts: [[$iterm getInst] getName] is clocked by clk_egress at the top, which has no egress register"
    }
  }
  if {[llength [dict get $slice_pins $clock]] != 8} {
    error "cts: $clock reaches [llength [dict get $slice_pins $clock]] slice pins, expected 8"
  }
}

# The spine lies between the placement blockages over the two slice rows.
set blockage_edges {}
foreach blockage [$block getBlockages] {
  lappend blockage_edges [[$blockage getBBox] yMin] [[$blockage getBBox] yMax]
}
set edges [lsort -integer $blockage_edges]
set spine_middle [expr {([lindex $edges 1] + [lindex $edges 2]) / 2}]

# CLOCK BUFFERS
# The trunks, their taps, the register tree and the clock gates are SLVT, about 1,100 cells of
# the 25% SLVT share. Trunk repeaters stand at most 250 um apart, about 200 um on the 806 um run
# of clk_core: on the double-width rule an 800 um chain of BUFx16f timed at 199 ps at SS with
# three repeaters and at 215 ps with five. The small buffers that finish a balance are LVT.
set trunk_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx12_ASAP7_75t_SL
set tree_cell BUFx12_ASAP7_75t_SL
set delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set repeater_spacing [expr {250 * $dbu}]
set trunk_cells {}
set trunk_nets {}

# An output net takes its buffer's name with _out, since a written netlist can't hold a net and an
# instance of one name (Verilator refuses it, and SPEF nodes then read as instance pins).
proc add_buffer {name master input x y} {
  global block db trunk_cells trunk_nets
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set cell [$inst getMaster]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend trunk_cells $inst
  lappend trunk_nets $output
  return $output
}

# CLOCK GATES
# The wrapper names the kit's weakest RVT gate, which sits in the clock path of every gated
# register. Each gets its stronger SLVT twin, with the same pins.
set gate_master [$db findMaster ICGx2_ASAP7_75t_SL]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates set to ICGx2_ASAP7_75t_SL"

# REGISTER TAPS
# The top's registers and clock gates are split by the nearest slice column, and each group
# hangs on a tap at its centroid on the spine's middle row. Until the trunk exists the taps are
# fed straight from the port, and the slices are taken off both clocks, so that the tree builder
# sees the register taps alone. Under one tap at its centroid, the registers of a timing-driven
# placement at density 0.4 spanned 350 um of spine and spread over 154 ps at SS.
foreach clock {clk_core clk_egress} {
  foreach iterm [dict get $slice_pins $clock] {
    $iterm disconnect
  }
}
set column_xs [lsort -integer -unique [lmap iterm [dict get $slice_pins clk_core] {lindex [$iterm getAvgXY] 1}]]
set groups {}
foreach iterm $register_pins {
  set x [lindex [$iterm getAvgXY] 1]
  set nearest 0
  foreach column_x $column_xs {
    if {abs($x - $column_x) < abs($x - [lindex $column_xs $nearest])} {
      set nearest [lsearch $column_xs $column_x]
    }
  }
  dict lappend groups $nearest $iterm
  $iterm disconnect
}
set port_net [[$block findBTerm clk_core] getNet]
set register_taps {}
set register_xs {}
dict for {group iterms} $groups {
  set x [expr {round([tcl::mathop::+ {*}[lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]] / double([llength $iterms]))}]
  set net [add_buffer clk_core_registers_$group $tap_cell $port_net $x $spine_middle]
  foreach iterm $iterms {
    $iterm connect $net
  }
  set tap [$block findInst clk_core_registers_$group]
  puts "cts: register group $group, [llength $iterms] clock pins, tap at x [expr {$x / double($dbu)}]"
  lappend register_taps $tap
  dict set register_xs [$tap getName] $x
}

# REGISTER TREE
# The stock builder on the register taps takes the clock gates as sinks that carry the insertion
# delay of the trees behind them, and balances gated against free registers. A build on a tap
# and every gate's output net (-clk_nets) left the gated branches unbalanced: 148 ps of spread
# among the top's registers at SS, against 83 ps this way. One build covers every group, since a
# second clock_tree_synthesis call in a session fails (CTS-0065). The buffers that it puts
# between the port and the taps are removed afterwards, since the trunk feeds the taps.
set cts_start [clock seconds]
unset_dont_use [get_lib_cells $tree_cell]
clock_tree_synthesis -root_buf $tree_cell -buf_list $tree_cell -sink_clustering_enable
set_dont_use [get_lib_cells $tree_cell]
set cts_seconds [expr {[clock seconds] - $cts_start}]
set upper {}
foreach tap $register_taps {
  set net [[$tap findITerm A] getNet]
  while {$net ne $port_net} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "cts: no driver above [$tap getName]"
    }
    dict set upper [$driver getName] 1
    set net [[$driver findITerm A] getNet]
  }
  [$tap findITerm A] disconnect
}
foreach name [dict keys $upper] {
  set inst [$block findInst $name]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
puts "cts: [dict size $upper] buffers between the port and the register taps removed"

# TRUNKS
# A trunk runs from its port to the spine's middle row and along it to the farthest slice
# column, with repeaters at equal spacing. Each column's tap stands on the row below its two
# slice pins and takes the trunk net that passes it. Each register tap takes the net that
# passes its centroid. Nearer taps are later given delay to meet the farthest column.
proc build_trunk {clock pins row_y} {
  global repeater_spacing trunk_cell tap_cell block
  set port [$block findBTerm $clock]
  set box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set columns [dict create]
  foreach iterm $pins {
    dict lappend columns [lindex [$iterm getAvgXY] 1] $iterm
  }
  set column_xs [lsort -integer [dict keys $columns]]
  if {[llength $column_xs] != 4} {
    error "cts: the $clock pins of the slices stand in [llength $column_xs] columns, expected 4"
  }
  set far_x [lindex $column_xs end]
  if {abs([lindex $column_xs 0] - $port_x) > abs($far_x - $port_x)} {
    set far_x [lindex $column_xs 0]
  }

  set rise [expr {abs($row_y - $port_y)}]
  set length [expr {$rise + abs($far_x - $port_x)}]
  set segments [expr {int(ceil(double($length) / $repeater_spacing))}]
  set step [expr {double($length) / $segments}]
  set net [$port getNet]
  set nets {}
  for {set i 0} {$i < $segments} {incr i} {
    set distance [expr {round($i * $step)}]
    if {$distance <= $rise} {
      set x $port_x
      set y [expr {$port_y + ($row_y > $port_y ? $distance : -$distance)}]
    } else {
      set x [expr {$port_x + ($far_x > $port_x ? 1 : -1) * ($distance - $rise)}]
      set y $row_y
    }
    set net [add_buffer ${clock}_trunk_$i $trunk_cell $net $x $y]
    lappend nets $net
  }

  set taps {}
  foreach x $column_xs {
    set segment [expr {min($segments - 1, int(($rise + abs($x - $port_x)) / $step))}]
    set column [lsearch $column_xs $x]
    set tap [add_buffer ${clock}_column_$column $tap_cell [lindex $nets $segment] $x $row_y]
    foreach iterm [dict get $columns $x] {
      $iterm connect $tap
    }
    lappend taps [$block findInst ${clock}_column_$column]
  }
  return [list $nets $taps $port_x $rise $step]
}

lassign [build_trunk clk_core [dict get $slice_pins clk_core] $spine_middle] core_nets core_taps \
  port_x rise step
foreach tap $register_taps {
  set register_x [dict get $register_xs [$tap getName]]
  set segment [expr {min([llength $core_nets] - 1, int(($rise + abs($register_x - $port_x)) / $step))}]
  [$tap findITerm A] connect [lindex $core_nets $segment]
}

# The egress clock reaches only the slices. Its trunk runs along the row of its port, at the
# spine's west end.
set box [[lindex [[$block findBTerm clk_egress] getBPins] 0] getBBox]
set egress_nets [lindex [build_trunk clk_egress [dict get $slice_pins clk_egress] \
                           [expr {([$box yMin] + [$box yMax]) / 2}]] 0]

# CLOCK NETS FOR THE ROUTER
# Only the nets between trunk repeaters are routed as clock nets, held to M6 and M7, with double
# width and spacing. Every other net of the clock trees routes among the signals with no rule.
# Held to M6 and M7 as well, the global route did not converge in 30 minutes: the clk_egress
# port and the slices' clock pins lie on M4 and M5, below the range, and the allocator's 128
# gated trees, with the tree builder's double-width rule, crowded M6 and M7 over the allocator.
# The trunk on M4 reached column 3 at 331.3 ps, on M6 and M7 at 276.0 ps (run 20, global route).
create_ndr -name clock_trunk -width *2 -spacing *2
set repeater_nets [list {*}$core_nets {*}$egress_nets]
foreach net [$block getNets] {
  if {$net in $repeater_nets} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  } elseif {[$net getSigType] eq "CLOCK"} {
    $net setSigType SIGNAL
    $net setNonDefaultRule NULL
  }
}

# TRUNK PLACEMENT
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# CLOCK ARRIVALS
# The late arrival of the rising edge at a clock pin, for each corner. The SDC gives no source
# latency, so this is the insertion delay from the port.
# Arrivals are taken on global-route parasitics. On a placement estimate that took every clock
# wire on M6 and M7, the routed arrivals came out 15 to 107 ps later (run 17), since the router
# put the trunks on M4 and the register tree's leaf nets on M2 to M4. The delay chains are
# routed again incrementally each time the balance changes them, with congestion allowed, since
# the next stage routes every net again from the start.
set_propagated_clock [all_clocks]
set route_start [clock seconds]
global_route -congestion_iterations 50
estimate_parasitics -global_routing
set route_seconds [expr {[clock seconds] - $route_start}]

proc arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> corner]} {
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    if {![dict exists $found $corner] || $arrival > [dict get $found $corner]} {
      dict set found $corner $arrival
    }
  }
  $paths finish
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The top's registers, without the clock gates and the slices.
set registers {}
foreach pin [sta::all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {![string match ICG* [$master getName]] && ![$master isBlock]} {
    lappend registers $pin
  }
}

# The top's registers under one register tap, found by walking the tree below it.
set tap_cache {}
proc tap_registers {tap} {
  global registers tap_cache
  if {[dict exists $tap_cache [$tap getName]]} {
    return [dict get $tap_cache [$tap getName]]
  }
  set below {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        dict set below [$inst getName] 1
      }
    }
  }
  set found {}
  foreach pin $registers {
    if {[dict exists $below [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend found $pin
    }
  }
  dict set tap_cache [$tap getName] $found
  return $found
}

proc slice_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# BALANCE
# Each slice column's tap and each register tap is a branch, counted at its latest register at
# SS. A column counts at the mean of its two slice pins plus the slice's insertion from the
# view, a register branch at the latest of the top's registers below its tap. On each clock the latest
# branch sets the goal, and every other branch gets a delay chain ahead of its tap to meet it.
# The latest registers are aligned, so the skew is the wider of the two spreads. Aligned on the
# top's mean, the top's latest registers stood 34 ps after the slices' latest at the tree stage
# of run 19, and the skew came to 119.2 ps against the limit of 100.
# The egress clock's columns are left as the trunk reaches them. The slices' egress domains
# exchange nothing, and the egress ports count from clk_egress at the die edge, so a delay
# chain would only spend the output budget.
set branches [dict create clk_core [list {*}$core_taps {*}$register_taps]]

proc branch_arrivals {} {
  global branches registers insertion register_taps
  sta::worst_slack_cmd max
  set values {}
  dict for {clock taps} $branches {
    foreach tap $taps {
      if {$tap in $register_taps} {
        set value [tcl::mathfunc::max {*}[lmap pin [tap_registers $tap] {dict get [arrivals $pin] ss}]]
      } else {
        set value [mean [lmap iterm [[[$tap findITerm Y] getNet] getITerms] {
          if {[$iterm getInst] eq $tap} {
            continue
          }
          expr {[dict get [arrivals [slice_pin $iterm]] ss] + [dict get $insertion $clock ss max]}
        }]]
      }
      dict set values [$tap getName] $value
    }
  }
  return $values
}

# A chain is a list of {master offset} from its input to the tap, each buffer on the tap's row
# at that offset from the tap. Nets of the chain route as signals, leaving M6 and M7 to the
# trunk.
set chains {}
proc set_chain {tap elements} {
  global block db chains
  set input [$tap findITerm A]
  if {[dict exists $chains [$tap getName]]} {
    lassign [dict get $chains [$tap getName]] source cells
    foreach inst $cells {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    $input connect $source
  }
  set source [$input getNet]
  lassign [$tap getLocation] x y
  set net $source
  set cells {}
  set i 0
  foreach element $elements {
    lassign $element master offset
    set inst [odb::dbInst_create $block [$db findMaster $master] [$tap getName]_delay_$i]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block [$tap getName]_delay_${i}_out]
    [$inst findITerm Y] connect $net
    lappend cells $inst
    incr i
  }
  $input disconnect
  $input connect $net
  dict set chains [$tap getName] [list $source $cells]
}

# The bulk of a chain is made of trunk repeaters that zigzag along the row, each driving 150 um
# of wire, so that it scales across corners more like the trunk than small cells do. The stages lean
# toward the latest branch, along the trunk that feeds the tap, and the last one stands 150 um
# from the tap. Small buffers at the tap make up the rest, and the last one's size is chosen to
# bring the branch nearest the goal. Counts are corrected from the delay measured per stage.
set stage_length [expr {150 * $dbu}]
proc chain_elements {tap stages buffers {last ""}} {
  global trunk_cell stage_length delay_cells leaders block
  set leader [$block findInst [dict get $leaders [$tap getName]]]
  set direction [expr {[lindex [$leader getLocation] 0] >= [lindex [$tap getLocation] 0] ? 1 : -1}]
  set elements {}
  for {set i 0} {$i < $stages} {incr i} {
    lappend elements [list $trunk_cell [expr {($stages - $i) % 2 ? $direction * $stage_length : 0}]]
  }
  for {set i 0} {$i < $buffers} {incr i} {
    set master [expr {$i == $buffers - 1 && $last ne "" ? $last : [lindex $delay_cells 0]}]
    lappend elements [list $master 0]
  }
  return $elements
}

proc build_chains {} {
  global counts block
  global_route -start_incremental
  dict for {name count} $counts {
    lassign $count stages buffers last
    set tap [$block findInst $name]
    set_chain $tap [chain_elements $tap $stages $buffers $last]
  }
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  return [branch_arrivals]
}

# The goal of a branch is the present arrival of the latest branch of its clock.
proc goal {name values} {
  dict get $values [dict get $::leaders $name]
}

set balance_start [clock seconds]
set before [branch_arrivals]
dict for {name value} $before {
  puts [format "cts: %-20s %7.1f ps before balancing" $name $value]
}
set leaders {}
set counts {}
set stage_delay 40.0
set buffer_delay 18.0
dict for {clock taps} $branches {
  set leader [lindex [lsort -real -decreasing -index 1 [lmap tap $taps {
    list [$tap getName] [dict get $before [$tap getName]]
  }]] 0 0]
  foreach tap $taps {
    dict set leaders [$tap getName] $leader
    set deficit [expr {[goal [$tap getName] $before] - [dict get $before [$tap getName]]}]
    if {$deficit > 350} {
      error [format "cts: %s needs %.0f ps of delay to meet the latest branch of %s, more than a\
                     trunk should need. Check the slice views' clock pins." [$tap getName] $deficit $clock]
    }
    dict set counts [$tap getName] [list [expr {int($deficit / $stage_delay)}] 0]
  }
}
set staged [build_chains]
dict for {name count} $counts {
  set stages [lindex $count 0]
  if {$stages} {
    set measured [expr {([dict get $staged $name] - [dict get $before $name]) / $stages}]
    if {$measured <= 0} {
      error "cts: the delay stages ahead of $name add no delay"
    }
    set stages [expr {int(([goal $name $staged] - [dict get $before $name]) / $measured)}]
  }
  dict set counts $name [list $stages 0]
}
set staged [build_chains]
dict for {name count} $counts {
  set buffers [expr {max(0, round(([goal $name $staged] - [dict get $staged $name]) / $buffer_delay))}]
  dict set counts $name [list [lindex $count 0] $buffers]
}

set errors {}
foreach last $delay_cells {
  dict for {name count} $counts {
    dict set counts $name [list {*}[lrange $count 0 1] $last]
  }
  set trial [build_chains]
  dict for {name value} $trial {
    dict set errors $name $last [expr {abs($value - [goal $name $trial])}]
  }
}
dict for {name count} $counts {
  set best [lindex [lsort -real -stride 2 -index 1 [dict get $errors $name]] 0]
  dict set counts $name [list {*}[lrange $count 0 1] $best]
}
set balanced [build_chains]
set balance_seconds [expr {[clock seconds] - $balance_start}]
dict for {name value} $balanced {
  lassign [dict get $counts $name] stages buffers
  puts [format "cts: %-20s %7.1f ps after against %7.1f, %d trunk stages and %d buffers" $name $value \
          [goal $name $balanced] $stages $buffers]
}

# CLOCK REPORT
set summary [open $reports/5_cts_clock.rpt w]
if {$latency_missing} {
  puts $summary "The slice views carry no clock tree latency, so the slices were balanced against 0 inside.\n"
}
puts $summary "The slice's insertion is the view's clock tree path, scaled by the late derate $late_derate."
puts $summary "Arrivals are on global-route parasitics, after the balance and before timing repair.\n"

# Insertion counts from the port to a register: the top arrival at a slice pin plus the view's
# insertion inside the slice. Skew runs from the earliest to the latest register, the slices'
# registers spanning the view's min and max.
sta::worst_slack_cmd max
foreach clock {clk_core clk_egress} {
  puts $summary "$clock at the slice pins (ps)"
  puts $summary [format "%-9s %-6s %7s %9s %9s %9s" slice corner top "view min" "view max" "top+max"]
  foreach corner {ss ff} {
    set view [dict get $insertion $clock $corner]
    foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
                     [dict get $slice_pins $clock]] {
      set top [dict get [arrivals [slice_pin $iterm]] $corner]
      dict lappend slice_latest "$clock $corner" [expr {$top + [dict get $view max]}]
      dict lappend slice_earliest "$clock $corner" [expr {$top + [dict get $view min]}]
      puts $summary [format "%-9s %-6s %7.1f %9.1f %9.1f %9.1f" [[$iterm getInst] getName] $corner $top \
                       [dict get $view min] [dict get $view max] [expr {$top + [dict get $view max]}]]
    }
  }
  puts $summary ""
}

puts $summary "clk_core at the top's registers (ps)"
puts $summary [format "%-6s %7s %8s %8s %8s %8s" corner pins min max mean spread]
foreach corner {ss ff} {
  set values [lmap pin $registers {dict get [arrivals $pin] $corner}]
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  dict set top_registers $corner [list $minimum $maximum [mean $values]]
  puts $summary [format "%-6s %7d %8.1f %8.1f %8.1f %8.1f" $corner [llength $values] $minimum $maximum \
                   [mean $values] [expr {$maximum - $minimum}]]
}

puts $summary "\nclk_core over the slices and the top (ps)"
puts $summary [format "%-6s %10s %6s %6s %6s %24s" corner insertion limit skew limit "slice max - top mean"]
foreach corner {ss ff} {
  lassign [dict get $top_registers $corner] minimum maximum average
  set insertion_max [tcl::mathfunc::max $maximum {*}[dict get $slice_latest "clk_core $corner"]]
  set skew [expr {$insertion_max - min($minimum, [tcl::mathfunc::min {*}[dict get $slice_earliest "clk_core $corner"]])}]
  set offsets [lmap value [dict get $slice_latest "clk_core $corner"] {expr {$value - $average}}]
  puts $summary [format "%-6s %10.1f %6d %6.1f %6d %11.1f to %6.1f" $corner $insertion_max 595 $skew 100 \
                   [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

puts $summary "\nworst slew at the clock pins (ps)"
proc pin_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  tcl::mathfunc::max {*}[lmap edge {rise fall} {$vertex slew_scenes_string $edge [list $scene] max 0 1}]
}
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  set register_slew [tcl::mathfunc::max {*}[lmap pin $registers {pin_slew $pin $scene}]]
  set slice_slew 0
  foreach clock {clk_core clk_egress} {
    foreach iterm [dict get $slice_pins $clock] {
      set slice_slew [expr {max($slice_slew, [pin_slew [slice_pin $iterm] $scene])}]
    }
  }
  puts $summary [format "%-6s registers %6.1f slices %6.1f" $corner $register_slew $slice_slew]
}

close $summary

# The chains are placed and then held like the trunk. Their supply pins are tied first, since
# global_connect leaves a dont_touch instance alone and the final stage's pass missed them.
global_connect
detailed_placement
dict for {name chain} $chains {
  foreach inst [lindex $chain 1] {
    $inst setPlacementStatus FIRM
    lappend trunk_cells $inst
    lappend trunk_nets [[$inst findITerm Y] getNet]
  }
}
set_dont_touch [get_cells [lmap inst $trunk_cells {$inst getName}]]
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]

# SCAN CHAINS BY CLOCK LEAF
source flow/scripts/scan_stitch.tcl

# REPAIR WITH THE TREE
# The repair runs on the placement estimate, with clock wire on M6 and M7 as the trunk takes it.
# The register trees read early on it, so the global route stage repairs again on its own route.
set_wire_rc -clock -layers {M6 M7}
set sdc_file constraints/tdr_top.func.sdc
source flow/scripts/tree_repair.tcl

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_state cts "after repair"

write_db $out/5_cts.odb

# REPORTS
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $reports/5_cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 \
    > $reports/5_cts_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.rpt

set summary [open $reports/5_cts_clock.rpt a]
puts $summary "\ntiming (ps)"
foreach line $timing_summary {
  puts $summary $line
}

set cells 0
set slvt 0
set tree_buffers 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
    incr tree_buffers
  } elseif {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_buffers
  }
}
set delay_buffers 0
dict for {name chain} $chains {
  incr delay_buffers [llength [lindex $chain 1]]
}
sta::redirect_string_begin
report_design_area
set area [string trim [sta::redirect_string_end]]

puts $summary "\ncells"
puts $summary [format "SLVT %d of %d cells (%.1f%%, at most 25%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts $summary [format "clock buffers %d: trunks and taps %d, balance chains %d, register tree %d" \
                 [expr {[llength $trunk_cells] + $tree_buffers}] [expr {[llength $trunk_cells] - $delay_buffers}] \
                 $delay_buffers $tree_buffers]
puts $summary "hold buffers $hold_buffers"
puts $summary $area
puts $summary "\nruntime: register tree $cts_seconds s, global route $route_seconds s, balance $balance_seconds s,\
               repair $repair_seconds s, stage [expr {[clock seconds] - $stage_start}] s"
close $summary
puts [exec cat $reports/5_cts_clock.rpt]
