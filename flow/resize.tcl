source flow/openroad.tcl

load_stage 5_global
source flow/$level/place.tcl
estimate_parasitics -placement

# buffers at the ports, then slew, capacitance and fanout
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# setup, with the clock still ideal
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_connect

save_stage 6_resize
report_stage 6_resize
