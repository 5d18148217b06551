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
# a level may cap the wire between repeaters
set wire_args {}
if {[info exists max_wire_length]} {
    set wire_args [list -max_wire_length $max_wire_length]
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$wire_args

# setup, with the clock still ideal
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
global_connect

save_stage 6_resize
report_stage 6_resize
