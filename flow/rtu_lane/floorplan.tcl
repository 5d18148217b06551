# outline
# the outline is the one fixed at RTL freeze, 271.296 um by 90.72 um, which the specification's goal on the
# lane's die area holds (Floorplan, Outline). the height is the least, on the top's grid, at which four
# lanes, the node cache and the channels fit a 3:2 die, with one grid step to spare. both are multiples of
# the top's placement grid of 1.728 um by 4.32 um. a width that followed the cell count grew past the goal
# when the slot table's hand-over queue came in (Third release build)
set height 90.72
if {[info exists ::env(LANE_HEIGHT)]} {
    set height $::env(LANE_HEIGHT)
}
set width 271.296
if {[info exists ::env(LANE_WIDTH)]} {
    set width $::env(LANE_WIDTH)
}
set margin 1.08
set keep_out 2.0

# the specification's starting utilization, against which the outline is reported
set utilization 0.54
set needed [expr {([standard_cell_area] + [macro_area]) / $utilization / ($height - 2 * $margin) + 2 * $margin}]
puts [format "floorplan: a starting utilization of %.0f%% asks for a lane %.3f um wide; the outline is %.3f um" \
    [expr {100.0 * $utilization}] [snap $needed 1.728] $width]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set west $margin
set east [expr {$width - $margin}]
set south $margin
set north [expr {$height - $margin}]

# ray records
# the macro sits at the west end on the south edge, mirrored so that its pins face east into the lane
# the 16 um column in front of it holds the registers and buffers of the west ports, and there the M4
# pins climb to M5 and M6 before the macro's M4 blockage. at 8 um, 290 dispatch registers and their hold
# buffers did not fit, and the clock tree's legalization failed (DPL-0036)
set ray_record [instances_of fakeram7_64x256]
place_block $ray_record [expr {$west + 16.0}] $south MY

# traversal state and ring stacks
# all three stand on the north edge. the stacks are back to back, 0.5 um apart so that snapping their pins
# to the tracks cannot make them overlap, with their pins on the outer sides. the traversal state faces
# east towards them
set state [instances_of fakeregfile_64x64]
set stacks [instances_of fakeregfile_128x64]
set stack_width [width_of [lindex $stacks 0]]
set state_top [expr {$north - [height_of $state]}]
set stack_top [expr {$north - [height_of [lindex $stacks 0]]}]
# each register file stands where two pairs of the core's M5 straps cross it (Power grid): a pair spans
# 0.312 um from 0.24 um past the core's west edge, every 5.4 um (flow/rtu_lane/pdn.tcl). from its nominal
# column, each file moves east on the site grid to the first place where two pairs lie within it
proc pairs_within {x width} {
    global west
    set count 0
    for {set k 0} {$west + 0.24 + 5.4 * $k < $x + $width} {incr k} {
        set low [expr {$west + 0.24 + 5.4 * $k}]
        if {$low >= $x && $low + 0.312 <= $x + $width} {
            incr count
        }
    }
    return $count
}
proc strap_column {nominal widths gap} {
    for {set x [expr {round($nominal / 0.054) * 0.054}]} {$x < $nominal + 5.4} {set x [expr {$x + 0.054}]} {
        set left $x
        set fits 1
        foreach width $widths {
            if {[pairs_within $left $width] < 2} {
                set fits 0
            }
            set left [expr {$left + $width + $gap}]
        }
        if {$fits} {
            return $x
        }
    }
    error "no place within 5.4 um of $nominal um where two strap pairs cross each register file"
}
set column [strap_column [expr {$west + 0.40 * ($east - $west)}] [list [width_of $state]] 0.0]
place_block $state $column $state_top MY
set column [strap_column [expr {$west + 0.55 * ($east - $west)}] [list $stack_width $stack_width] 0.5]
place_block [lindex $stacks 0] $column $stack_top R0
place_block [lindex $stacks 1] [expr {$column + $stack_width + 0.5}] $stack_top MY
