include = "signoff/rtu_lane.limits.toml"
design = "designs/rtu_lane.json"

[files]
synth = "build/rtu_lane/1_synth.v"
odb = "build/rtu_lane/final.odb"
gds = "build/rtu_lane/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database, so the RTL's scan outputs are tied low and the enable is held low for functional comparison"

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
