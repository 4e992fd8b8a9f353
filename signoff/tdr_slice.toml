include = "signoff/tdr_slice.limits.toml"
design = "designs/tdr_slice.json"

[files]
synth = "build/flow/tdr_slice/1_synth.v"
odb = "build/flow/tdr_slice/8_final.odb"
gds = "build/flow/tdr_slice/8_final.gds"

# HAND-OFF VIEWS
# The pin order table of the integration notes is generated from the final slice by make views.
[[rebuilt]]
committed = "doc/tdr_slice_pins.inc"
built = "build/views/tdr_slice/tdr_slice_pins.inc"

[[mode]]
name = "func"
sdc = ["constraints/tdr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdr_slice.shift.sdc"]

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

# PORT BUDGETS
# Derived from the top's in the specification's timing budget: the ingress and egress add the
# top's port buffer and wire to the die edge, and the spine interfaces keep 426 ps of the
# 1176 ps cycle inside the slice.
[[timing.port]]
name = ["ig*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["eg*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["cq*", "gr*", "xs*", "xd*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_egress.write_gray", "u_egress.read_gray", "u_egress.read_ptr[4]", "u_egress.eg_restart_req", "u_egress.core_restart_ack"]
reason = "egress FIFO Gray pointers and the restart handshake, each through a two-flop synchronizer; the top bit of the read pointer and of its Gray code are one register after synthesis"

[[crossing]]
scheme = "qualified"
from = ["u_egress.g_fifo[*].entry"]
to = ["u_egress.eg_data"]
reason = "FIFO entries written on clk_core are read only after the write pointer has crossed"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.stage1", "u_reset_core_eg.stage1"]
modes = ["func"]
reason = "core reset port into its synchronizers, one per clock domain"

[[crossing]]
scheme = "reset"
from = ["rst_egress_n"]
to = ["u_reset_egress.stage1"]
modes = ["func"]
reason = "egress reset port into its synchronizer"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied to the slice's number at the top and never changes"

# SLICE BENCH
# Plays the allocator at the slice's cq and gr ports, which the top bench cannot reach, to hold
# each cq beat to its token's list while cq_ready stalls after a walk has ended.
[[extra_bench]]
top = "tdr_slice_tb"
files = ["tb/tdr_tb_pkg.sv", "tb/tdr_tb_ingress.sv", "tb/tdr_tb_reset_track.sv", "tb/tdr_slice_tb.sv"]
plusargs = ["+test=cq_stall"]
