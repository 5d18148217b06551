include = "signoff/rtu_node_cache.limits.toml"
design = "designs/rtu_node_cache.json"

[files]
synth = "build/rtu_node_cache/1_synth.v"
odb = "build/rtu_node_cache/final.odb"
gds = "build/rtu_node_cache/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_node_cache.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_node_cache.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]
