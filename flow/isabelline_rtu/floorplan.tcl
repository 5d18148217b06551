# partitions
set lanes [instances_of rtu_lane]
set cache [instances_of rtu_node_cache]
set lane_width [width_of [lindex $lanes 0]]
set lane_height [height_of [lindex $lanes 0]]
set cache_width [width_of $cache]
set cache_height [height_of $cache]

# outline
# the lane column sets the height: four lanes and the middle channel, with one grid step of 4.32 um
# above and below. the die is then a 3:2 rectangle, and the west strip, the lanes, the central channel
# and the node cache must fit across it. partitions sit on a grid of 1.728 um by 4.32 um, so each
# channel is the widest multiple of the grid up to 12 um: 10.368 um across and 8.64 um between lanes 1 and 2
set margin 1.08
set keep_out 1.0
set channel_x [expr {floor(12.0 / 1.728) * 1.728}]
set channel_y [expr {floor(12.0 / 4.32) * 4.32}]
set north_strip 4.32
set height [expr {2 * 4.32 + 4 * $lane_height + $channel_y}]
set width [snap [expr {1.5 * $height}] 1.728]
set needed [expr {2 * $margin + 2 * $channel_x + $lane_width + $cache_width}]
set message [format "the partitions need %.1f um across a 3:2 die %.1f um wide (lane %.1f um, node cache %.1f um)" \
    $needed $width $lane_width $cache_width]
if {[info exists ::env(TOP_WIDTH)]} {
    set width $::env(TOP_WIDTH)
    puts "floorplan: $message; the die is set to $width um, an aspect of [format %.3f [expr {$width / $height}]]"
} elseif {$needed > $width} {
    error $message
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# lanes, stacked from north to south against the west strip, with the middle channel between lanes 1 and 2
set lane_west [expr {ceil(($margin + $channel_x) / 1.728) * 1.728}]
set lane_top [expr {$height - 4.32}]
foreach lane $lanes {
    regexp {(\d+)$} [$lane getName] -> number
    set bottom [expr {$lane_top - ($number + 1) * $lane_height}]
    if {$number >= 2} {
        set bottom [expr {$bottom - $channel_y}]
    }
    place_partition $lane $lane_west $bottom
}

# node cache, east of the central channel, its north edge under the L1 ports
set cache_west [expr {$lane_west + $lane_width + $channel_x}]
place_partition $cache $cache_west [expr {$lane_top - $north_strip - $cache_height}]
