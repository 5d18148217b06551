set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_right [expr {[$die xMax] / double($dbu)}]

# west edge, to the shader core
# they gather at the middle of the edge, by the middle channel, so that the dispatch register and the
# leaf and distance registers sit midway between the lanes that they serve
set die_top [expr {[$die yMax] / double($dbu)}]
set middle [expr {$die_top / 2.0}]
set_io_pin_constraint -region left:[expr {$middle - 100.0}]-[expr {$middle + 100.0}] -pin_names [port_names {ray_* leaf_* dist_*}]
# the ray data is ordered in groups of 64 bits, because the pin placer cannot fit one group of 264 into
# the region
foreach bus {leaf_data dist_data} {
    set_io_pin_constraint -group -order -pin_names [lsort -dictionary [port_names $bus*]]
}
for {set low 0} {$low < 264} {incr low 64} {
    set names {}
    for {set bit $low} {$bit < min($low + 64, 264)} {incr bit} {
        lappend names "ray_data\[$bit\]"
    }
    set_io_pin_constraint -group -order -pin_names $names
}

# north edge, above the node cache, to the L1
# each L1 pin stands straight above the node cache's pin of the same name, on its layer, so that the
# 291 wires cross the north strip without a turn
set cache [lindex [instances_of rtu_node_cache] 0]
set cache_x [lindex [$cache getLocation] 0]
set placed 0
foreach mterm [[$cache getMaster] getMTerms] {
    set name [$mterm getName]
    if {![string match l1_* $name] || [[ord::get_db_block] findBTerm $name] eq "NULL"} {
        continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [expr {($cache_x + ([$box xMin] + [$box xMax]) / 2.0) / $dbu}]
    set size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
    place_pin -pin_name $name -layer [[$box getTechLayer] getName] -location [list $x $die_top] -pin_size $size \
        -force_to_die_boundary
    incr placed
}
puts "pins: $placed L1 pins above the node cache's"

# southeast corner, where the GPU clock spine ends
# the clocks sit 20 um from the east edge on M5, and the resets, AXI4-Lite and test pins along the south
# edge below the node cache, the south strip's share of the plan (Floorplan, Outline). packed into the last
# 100 um, their 320 or so wires ran west under the node cache in the 8.64 um south strip, whose tiles
# overflowed at global routing (trial on the third build's tree: 462 tiles, 270 of them at x = 440 to
# 520 um); spread to the node cache's west edge, the scan wires meet the lanes' east-edge pins up the
# central channel, and 209 tiles were left, none of them under the node cache's east part
place_pin -pin_name clk -layer M5 -location [list [expr {$die_right - 20.0}] 0] -pin_size {0.024 0.048} -force_to_die_boundary
place_pin -pin_name axi_clk -layer M5 -location [list [expr {$die_right - 22.0}] 0] -pin_size {0.024 0.048} -force_to_die_boundary
set corner_ports [port_names {rst_n axi_rst_n s_axi_* scan_* test_mode}]
set_io_pin_constraint -region bottom:[expr {$cache_x / double($dbu)}]-$die_right -pin_names $corner_ports

# scan inputs drive nothing until the chains are stitched, and the pin placer keeps such a port to its
# region only as part of a group
set_io_pin_constraint -group -order -pin_names [lsort -dictionary [port_names scan_in*]]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
