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
# the west strip holds the dispatch register, the leaf buffers and the distance broadcast, about 8,000
# cells and 1,100 flops, so it is no plain channel and takes the width that the die leaves over. at
# 10.4 um those cells spilled into the middle channel and across the die, and their wires crossed the
# lanes (Top through scan and clock tree). the node cache then stands at the east edge
set lane_west [expr {floor(($width - $margin - $cache_width - $channel_x - $lane_width) / 1.728) * 1.728}]
if {$lane_west < $margin + $channel_x} {
    error "the die leaves no west strip"
}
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

# starting places of the top's own logic
# the dispatch, leaf arbiter and distance broadcast feed the lanes' west edges from the west strip, the
# L1 request counter's first register and its reset copy sit in the north strip by the L1 ports, the
# registers, command unit and BIST controllers sit in the southeast region by their pins, and the rest,
# with the status registers beside the partitions' pins and their reset copy, in the central channel.
# global placement starts each of them within 2 um of its region's centre, because from the core's
# centre, which lies on a lane, it left 72% of the cells on the partitions. spread over the whole
# region, the start already lay under the placer's overflow target once the west strip was widened, and
# placement ended at iteration 0 with the cells where the spread had put them (-1,113 ps). the placer's
# own regions do not serve: it counts every partition as lying inside each region and gives up
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cache_box [$cache getBBox]
set start_regions {
    west {u_dispatch u_leaf u_distance u_reset/west_rst_n*}
    north {l1_request_near* u_reset/north_rst_n*}
    southeast {u_axi u_registers u_command g_lane_bist* u_node_cache_bist u_reset/core_* u_reset/axi_* u_reset/east_rst_n*}
}
set start_box(west) [list $margin $margin [expr {$lane_west - $keep_out}] [expr {$height - $margin}]]
set start_box(southeast) [list [expr {[$cache_box xMin] / double($dbu)}] $margin \
    [expr {$width - $margin}] [expr {[$cache_box yMin] / double($dbu) - $keep_out}]]
set start_box(north) [list [expr {[$cache_box xMin] / double($dbu)}] [expr {[$cache_box yMax] / double($dbu) + $keep_out}] \
    [expr {$width - $margin}] [expr {$height - $margin}]]
set start_box(channel) [list [expr {$lane_west + $lane_width + $keep_out}] $margin \
    [expr {[$cache_box xMin] / double($dbu) - $keep_out}] [expr {$height - $margin}]]
expr {srand(1)}
set seeded [dict create west 0 north 0 southeast 0 channel 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set region channel
    foreach {name patterns} $start_regions {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]] || [string match "$pattern/*" [$inst getName]]} {
                set region $name
                break
            }
        }
        if {$region ne "channel"} {
            break
        }
    }
    lassign $start_box($region) x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0 + 4.0 * (rand() - 0.5)}]
    set y [expr {($y0 + $y1) / 2.0 + 4.0 * (rand() - 0.5)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    dict incr seeded $region
}
puts "starting places: $seeded"
