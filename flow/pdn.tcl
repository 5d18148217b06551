source flow/openroad.tcl

load_stage 2_floorplan

source flow/$level/pdn.tcl
pdngen
global_connect

save_stage 3_pdn
