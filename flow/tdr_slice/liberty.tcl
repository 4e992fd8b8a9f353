set platform $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeram_256x128 fakeram7_128x64}

source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_nldm_*]] {
    read_liberty $lib
  }
}
foreach sram $sram_masters {
  read_liberty $platform/lib/NLDM/$sram.lib
}
