include = "signoff/tdr_slice.limits.toml"
design = "designs/tdr_slice.json"

[files]
synth = "build/flow/tdr_slice/1_synth.v"
odb = "build/flow/tdr_slice/6_final.odb"
gds = "build/flow/tdr_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdr_slice.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
