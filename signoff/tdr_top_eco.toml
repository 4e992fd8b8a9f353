include = ["signoff/tdr_top_eco.limits.toml", "signoff/tdr_top.bumps.toml",
           "signoff/tdr_top_eco.frozen.toml"]
design = "designs/tdr_top.json"
patience = 4

# The ECO changes no function, so equivalence is proved against the first synthesis.
[files]
synth = "build/flow/tdr_top/1_synth.v"
odb = "build/eco/tdr_top/7_final.odb"
gds = "build/eco/tdr_top/7_final.gds"

# FROZEN
# The ECO starts from the first closure's routed top. Its AOI and OAI gates of five or more
# inputs are replaced by other gates, so those instances are excepted from placement by name
# in the generated include. Every other cell, the eight slices among them, stays where it was.
[frozen]
start = "build/flow/tdr_top/7_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "AOI and OAI gates of five or more inputs are banned in every Vt by the late kit update, and no cell of another Vt takes their place"

# UPDATED KIT
# The variant's cell views have no banned cell, so a banned instance fails the routing check's
# platform item. Timing leaves such an instance's arcs untimed and does not report it. The
# variant's extraction rules carry the raised wire capacitance.
[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]

[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*"]
rcx = "build/kit/asap7/rcx_patterns.rules"

# The logic checks read the first synthesis with the typical corner's cells, and it holds
# lowest-drive SLVT cells (AND2x2_ASAP7_75t_SL and 23 more types), which the variant has no
# view of. The kit's TT views of the banned cells are added here alone, in libraries of their
# own that make eco-slice writes. The ECO's database holds none of those cells, which make
# banned-check counts.
[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_*",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_*"]
extra_lib = ["build/eco/reference/*_TT_nldm_*_banned.lib"]
rcx = "build/kit/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit/asap7/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_*",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_*",
       "build/kit/asap7/lib/NLDM/asap7sc7p5t_*_RVT_FF_nldm_*"]
rcx = "build/kit/asap7/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/tdr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdr_top.shift.sdc"]

# SCAN
# The scan flops are swapped in and the chains stitched after synthesis, so the synthesized
# netlist has the scan ports with their outputs tied low and no chain.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# The slices are the ECO's slice, with views written from its database, and their level is
# judged by the slice's ECO sign-off.
[[macro]]
name = "tdr_slice"
lef = "build/eco/tdr_top/slice/tdr_slice.lef"
gds = "build/eco/tdr_slice/8_final.gds"
lib = { slow = "build/eco/tdr_top/slice/tdr_slice_slow.lib", fast = "build/eco/tdr_top/slice/tdr_slice_fast.lib", typical = "build/eco/tdr_top/slice/tdr_slice_typical.lib" }
report = "build/signoff/tdr_slice_eco/report.json"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.stage1"]
modes = ["func"]
reason = "core reset port into the top's synchronizer; the slices synchronize both resets inside"

# The reset check follows a reset to flip-flops, and a slice is a view here, so the slices'
# reset pins are listed on their reason. Each slice's own sign-off checks its synchronizers.
[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_slice*.rst_core_n"]
modes = ["func"]
reason = "core reset port through its port buffer to each slice, which synchronizes it inside for both of its clocks"

[[crossing]]
scheme = "other"
from = ["rst_egress_n"]
to = ["u_slice*.rst_egress_n"]
modes = ["func"]
reason = "egress reset port through its port buffer to each slice, which synchronizes it inside"
