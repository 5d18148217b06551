source flow/openroad.tcl

load_stage 3_pdn

source flow/$level/pins.tcl

save_stage 4_pins
