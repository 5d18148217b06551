include = ["signoff/isabelline_rtu.limits.toml", "signoff/isabelline_rtu.bumps.toml"]
design = "designs/isabelline_rtu.json"

[files]
synth = "build/isabelline_rtu/1_synth.v"
odb = "build/isabelline_rtu/final.odb"
gds = "build/isabelline_rtu/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database, so the RTL's scan outputs are tied low and the enable is held low for functional comparison"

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

# the hardened partitions, as their routed views
[[macro]]
name = "rtu_lane"
lef = "build/rtu_lane/views/rtu_lane.lef"
gds = "build/rtu_lane/final.gds"
lib = { SS = "build/rtu_lane/views/rtu_lane_SS.lib", TT = "build/rtu_lane/views/rtu_lane_TT.lib", FF = "build/rtu_lane/views/rtu_lane_FF.lib" }

[[macro]]
name = "rtu_node_cache"
lef = "build/rtu_node_cache/views/rtu_node_cache.lef"
gds = "build/rtu_node_cache/final.gds"
lib = { SS = "build/rtu_node_cache/views/rtu_node_cache_SS.lib", TT = "build/rtu_node_cache/views/rtu_node_cache_TT.lib", FF = "build/rtu_node_cache/views/rtu_node_cache_FF.lib" }

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register slave answers only OKAY or SLVERR, whose low bit is zero (Interface, AXI4-Lite port)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb[0]", "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "every register access is a whole word, so address bits 1:0 and the byte strobes are ignored (Interface, AXI4-Lite port)"

# the lanes' constant record bits have no clocked arc in the lane's timing view
[[crossing]]
scheme = "static"
from = ["u_lane*.leaf_data[9]", "u_lane*.leaf_data[10]", "u_lane*.leaf_data[11]", "u_lane*.leaf_data[16]", "u_lane*.leaf_data[17]", "u_lane*.leaf_data[18]", "u_lane*.leaf_data[19]", "u_lane*.leaf_data[20]", "u_lane*.leaf_data[21]", "u_lane*.leaf_data[22]", "u_lane*.leaf_data[23]", "u_lane*.leaf_data[24]", "u_lane*.leaf_data[25]", "u_lane*.leaf_data[26]", "u_lane*.leaf_data[27]", "u_lane*.leaf_data[28]", "u_lane*.leaf_data[29]", "u_lane*.leaf_data[30]", "u_lane*.leaf_data[31]"]
to = ["u_leaf.entry"]
reason = "zero bits of the leaf record, tied low inside the lane and listed there as constant outputs (Interface, Leaf port), so the leaf buffer stores constants"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in", "u_node_cache.scan_in"]
modes = ["func"]
reason = "scan data goes straight to the partitions' chains; the functional mode holds scan_en low, so it reaches no register there, and the shift mode times it against clk"
