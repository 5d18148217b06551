include = "signoff/rtu_lane.limits.toml"
design = "designs/rtu_lane.json"

[files]
synth = "build/rtu_lane/1_synth.v"
odb = "build/rtu_lane/final.odb"
gds = "build/rtu_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_lane.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
