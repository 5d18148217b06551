include = "signoff/isabelline_rtu.limits.toml"
design = "designs/isabelline_rtu.json"

[files]
synth = "build/isabelline_rtu/1_synth.v"
odb = "build/isabelline_rtu/final.odb"
gds = "build/isabelline_rtu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isabelline_rtu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isabelline_rtu.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]
