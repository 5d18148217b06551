# west edge, towards the top's dispatch, leaf arbiter and distance broadcast
set west_ports [port_names {disp_valid disp_data* slot_release leaf_* dist_* busy}]
set_io_pin_constraint -region left:* -pin_names $west_ports

# east edge, towards the node cache and the central channel
# the root index comes from the registers in the south strip, so it enters beside the central channel
set east_ports [port_names {node_* disp_root* rst_n bist_* scan_* test_mode}]
set_io_pin_constraint -region right:* -pin_names $east_ports

# buses in bit order, so that the top's wires to them do not cross
foreach bus {disp_data disp_root leaf_data dist_data node_req_index node_rsp_data} {
    set_io_pin_constraint -group -order -pin_names [lsort -dictionary [port_names $bus*]]
}

# the clock pin sits at the middle of the east edge on M6, where the top's clock branch for the lane ends
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
place_pin -pin_name clk -layer M6 -location [list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / 2.0 / $dbu}]] -pin_size {0.064 0.032} -force_to_die_boundary

# scan inputs drive nothing until the chains are stitched, and the pin placer keeps such a port to its
# region only as part of a group
set_io_pin_constraint -group -order -pin_names [lsort -dictionary [port_names scan_in*]]

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
