source flow/openroad.tcl

load_stage 5_global
source flow/$level/place.tcl
estimate_parasitics -placement

# buffers at the ports, then slew, capacitance and fanout
buffer_ports -inputs -outputs

# constants
# synthesis leaves one tie cell of each kind, which drove 35 of the lane's output buffers at up to 474 ps
# of slew, so each load gets a tie cell of its own beside it
repair_tie_fanout -separation 0.5 [join $tie_low /]
repair_tie_fanout -separation 0.5 [join $tie_high /]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# setup, with the clock still ideal
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_connect

save_stage 6_resize
report_stage 6_resize
