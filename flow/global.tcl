source flow/openroad.tcl

load_stage 4_pins
source flow/$level/place.tcl

# placement is driven by routability alone. the timing-driven mode spent over 30 minutes on the lane
# taking out and putting back buffers on every net, and the repair stage after it works on timing
global_placement -routability_driven -density $density -pad_left $padding -pad_right $padding {*}$global_args

# cells held for global placement, such as the node cache's port registers, may then be resized and
# legalized like the rest
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

save_stage 5_global
report_stage 5_global
