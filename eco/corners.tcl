set platform build/kit/asap7
set sram_masters {fakeram_256x128 fakeram7_128x64}

# VARIANT LIBRARIES AT TWO CORNERS
# The variant has no view of a banned cell, so an instance of one is left untimed until it is
# replaced. The SRAM views are the kit's typical ones and serve both corners.
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
define_corners ss ff
foreach {corner process} {ss SS ff FF} {
  foreach vt {LVT SLVT RVT} {
    foreach path [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_${process}_nldm_*]] {
      read_liberty -corner $corner $path
    }
  }
  foreach sram $sram_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
  }
}
