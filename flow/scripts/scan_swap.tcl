# SCAN FLOPS
# Each DFFHQNx<n> becomes SDFHx<n> of the same Vt, which has the same D, CLK and QN. The twin
# has two more pins, so dbInst swapMaster refuses it and the flop is rebuilt under its own name.
# SE goes to scan_en. SI shares the D net until the chains are stitched after placement, so the
# flop captures D whatever scan_en is and no tie cells are spent.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SI] connect [dict get $nets D]
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for their SDFH twins"

# CHECK
set plain [get_cells -quiet -filter "ref_name =~ DFF*"]
if {[llength $plain]} {
  error "scan: [llength $plain] flops have no scan twin, such as [get_full_name [lindex $plain 0]]"
}
