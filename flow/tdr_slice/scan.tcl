source flow/tdr_slice/liberty.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $sram_masters {
  read_lef $platform/lef/$sram.lef
}
read_verilog build/flow/tdr_slice/1_synth.v
link_design tdr_slice

source flow/scripts/scan_swap.tcl

write_db build/flow/tdr_slice/2_scan.odb
