include = "signoff/rtu_node_cache.limits.toml"
design = "designs/rtu_node_cache.json"

[files]
synth = "build/rtu_node_cache/1_synth.v"
odb = "build/rtu_node_cache/final.odb"
gds = "build/rtu_node_cache/final.gds"

# partition budgets, derived in Floorplan, Port budgets
[[timing.port]]
name = "l1_*"
modes = ["func"]
input_ns = [0.0, 0.74]
output_ns = [0.0, 0.74]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.96]
output_ns = [0.0, 0.96]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database, so the RTL's scan outputs are tied low and the enable is held low for functional comparison"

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

[[allow]]
what = "constant_output"
names = ["l1_req_addr[0]", "l1_req_addr[1]", "l1_req_addr[2]", "l1_req_addr[3]", "l1_req_addr[4]", "l1_req_addr[5]"]
reason = "the L1 request carries the byte address of a 64-byte line, so bits 5:0 are zero (Interface, L1 ports)"
