# west edge, each lane's request and response ports beside the bank row of its number
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set bank_height 49.14
set margin 1.08
for {set lane 0} {$lane < 4} {incr lane} {
    set top [expr {$die_top - $margin - $lane * $bank_height}]
    set bottom [expr {$top - $bank_height}]
    set_io_pin_constraint -region left:$bottom-$top -pin_names [port_names lane${lane}_*]
    set_io_pin_constraint -group -order -pin_names [lsort -dictionary [port_names lane${lane}_req_index*]]
}

# each lane's response is ordered in groups of 64 bits, because one group of 512 would need a single
# layer's tracks over more than the bank row
for {set lane 0} {$lane < 4} {incr lane} {
    for {set low 0} {$low < 512} {incr low 64} {
        set names {}
        for {set bit $low} {$bit < $low + 64} {incr bit} {
            lappend names "lane${lane}_rsp_data\[$bit\]"
        }
        set_io_pin_constraint -group -order -pin_names $names
    }
}

# the wake goes to every lane, so it leaves from the middle of the west edge, next to the clock
set middle [expr {$die_top / 2.0}]
set_io_pin_constraint -region left:[expr {$middle - 4.0}]-[expr {$middle + 4.0}] -pin_names [port_names wake_*]
place_pin -pin_name clk -layer M6 -location [list 0 $middle] -pin_size {0.064 0.032} -force_to_die_boundary

# north edge, under the tile's L1 ports
set_io_pin_constraint -region top:* -pin_names [port_names l1_*]
foreach bus {l1_req_addr l1_fill_data} {
    set_io_pin_constraint -group -order -pin_names [lsort -dictionary [port_names $bus*]]
}

# south edge, towards the registers, reset pipeline and BIST controllers in the southeast region
set_io_pin_constraint -region bottom:* -pin_names [port_names {rst_n invalidate busy bist_* scan_* test_mode}]

# scan inputs drive nothing until the chains are stitched, and the pin placer keeps such a port to its
# region only as part of a group
set_io_pin_constraint -group -order -pin_names [lsort -dictionary [port_names scan_in*]]

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
