# clock tree of a partition: an H-tree from the clock pin to the centre of every region of a grid, taps
# below each end, and below each tap the leaf buffers and clock gates of groups of registers. every
# register is reached through the same number of cells of one family over about the same wire, so its
# branch scales with the rest from SS to FF and no branch is padded. the level's hook sets the grid and
# the cells

proc micron {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc centre_of {object} {
    set box [$object getBBox]
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc mean_of {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        lassign $point point_x point_y
        set x [expr {$x + $point_x / [llength $points]}]
        set y [expr {$y + $point_y / [llength $points]}]
    }
    list $x $y
}

# a buffer inside a macro's halo is moved to the nearest edge of the halo, where the legalizer can take it
proc clear_of_macros {x y} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    if {![info exists ::htree_macros]} {
        set ::htree_macros {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend ::htree_macros [list [expr {[$box xMin] / $dbu - 2.0}] [expr {[$box yMin] / $dbu - 2.0}] \
                    [expr {[$box xMax] / $dbu + 2.0}] [expr {[$box yMax] / $dbu + 2.0}]]
            }
        }
    }
    foreach box $::htree_macros {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    set die [[ord::get_db_block] getDieArea]
    set x [expr {min(max($x, [$die xMin] / $dbu + 1.0), [$die xMax] / $dbu - 3.0)}]
    set y [expr {min(max($y, [$die yMin] / $dbu + 1.0), [$die yMax] / $dbu - 1.0)}]
    list $x $y
}

# a clock buffer of its own name, driving the net NAME_net
proc add_buffer {master name input x y} {
    set block [ord::get_db_block]
    lassign [clear_of_macros $x $y] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [micron $x] [micron $y]
    $inst setPlacementStatus PLACED
    return $output
}

# parts of a set of points, halved at the median of the longer side until each part holds at most
# SIZE points and spans at most REACH um in width and height together. ITEMS pairs each point with a
# value, and the parts come back as lists of values
proc bisect {items size reach} {
    set xs [lmap item $items {lindex $item 0 0}]
    set ys [lmap item $items {lindex $item 0 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= 1 || ([llength $items] <= $size && $width + $height <= $reach)} {
        return [list [lmap item $items {lindex $item 1}]]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index [list 0 $axis] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 $half-1] $size $reach] [bisect [lrange $sorted $half end] $size $reach]
}

proc region_of {x y} {
    set column [expr {min($::htree_columns - 1, max(0, int(($x - $::htree_x0) / $::htree_width)))}]
    set row [expr {min($::htree_rows - 1, max(0, int(($y - $::htree_y0) / $::htree_height)))}]
    list $column $row
}

# leaf buffers for a list of register clock pins, driven by a net, one at the centre of each cluster
proc add_leaves {input iterms} {
    set centres {}
    set items [lmap iterm $iterms {list [centre_of [$iterm getInst]] $iterm}]
    foreach cluster [bisect $items $::htree_leaf_size $::htree_leaf_reach] {
        lassign [mean_of [lmap iterm $cluster {centre_of [$iterm getInst]}]] x y
        set leaf [add_buffer $::htree_leaf clk_leaf_[incr ::htree_leaves] $input $x $y]
        foreach iterm $cluster {
            $iterm connect $leaf
        }
        lappend centres [list $x $y]
    }
    return $centres
}

# a copy of a clock gate with the same inputs, for some of its registers
proc copy_gate {gate name} {
    set block [ord::get_db_block]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    return $copy
}

# the H-tree over the regions from COLUMN0, ROW0 up to but not including COLUMN1, ROW1, from a buffer at
# their centre, reached from the parent's buffer at FROM. an arm longer than the hook's htree_arm gets
# repeaters at even steps along it; every arm of one level of the tree has the same length, so every
# branch gets the same number. a part of the grid that holds no sink gets no branch
proc htree_branch {input name column0 row0 column1 row1 ends {from {}}} {
    upvar $ends end_nets
    set occupied 0
    for {set column $column0} {$column < $column1} {incr column} {
        for {set row $row0} {$row < $row1} {incr row} {
            if {[dict exists $::htree_sinks [list $column $row]]} {
                set occupied 1
            }
        }
    }
    if {!$occupied} {
        return
    }
    set x [expr {$::htree_x0 + ($column0 + $column1) / 2.0 * $::htree_width}]
    set y [expr {$::htree_y0 + ($row0 + $row1) / 2.0 * $::htree_height}]
    set columns [expr {$column1 - $column0}]
    set rows [expr {$row1 - $row0}]
    set across [expr {$rows == 1 || ($columns > 1 && $columns * $::htree_width >= $rows * $::htree_height)}]
    set master [expr {$columns == 1 && $rows == 1 ? $::htree_end_buffer : $::htree_buffer}]
    if {[llength $from] && [info exists ::htree_arm]} {
        lassign $from from_x from_y
        set count [expr {int(ceil((abs($x - $from_x) + abs($y - $from_y)) / $::htree_arm)) - 1}]
        for {set step 1} {$step <= $count} {incr step} {
            set input [add_buffer $::htree_buffer ${name}_r$step $input \
                [expr {$from_x + ($x - $from_x) * $step / ($count + 1.0)}] \
                [expr {$from_y + ($y - $from_y) * $step / ($count + 1.0)}]]
            incr ::htree_buffers
        }
    }
    set net [add_buffer $master $name $input $x $y]
    incr ::htree_buffers
    if {$columns == 1 && $rows == 1} {
        dict set end_nets [list $column0 $row0] $net
        return
    }
    if {$across} {
        set middle [expr {$column0 + $columns / 2}]
        htree_branch $net ${name}_w $column0 $row0 $middle $row1 end_nets [list $x $y]
        htree_branch $net ${name}_e $middle $row0 $column1 $row1 end_nets [list $x $y]
    } else {
        set middle [expr {$row0 + $rows / 2}]
        htree_branch $net ${name}_s $column0 $row0 $column1 $middle end_nets [list $x $y]
        htree_branch $net ${name}_n $column0 $middle $column1 $row1 end_nets [list $x $y]
    }
}

proc build_htree {} {
    set block [ord::get_db_block]
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set x0 [expr {[$die xMin] / $dbu}]
    set y0 [expr {[$die yMin] / $dbu}]
    set width [expr {([$die xMax] - [$die xMin]) / $dbu}]
    set height [expr {([$die yMax] - [$die yMin]) / $dbu}]

    # sinks off the port
    set port [$block findBTerm clk]
    set clock_net [$port getNet]
    set registers {}
    set gates {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates $inst
        } elseif {[[$inst getMaster] isSequential]} {
            lappend registers $iterm
        } else {
            error "clk reaches [$inst getName], a $master"
        }
        $iterm disconnect
    }

    # H-tree: a root at the pin, repeaters to the centre of the die, and the branches
    lassign [centre_of $port] pin_x pin_y
    set net [add_buffer $::htree_root clk_root $clock_net $pin_x $pin_y]
    set centre_x [expr {$x0 + $width / 2.0}]
    set centre_y [expr {$y0 + $height / 2.0}]
    set length [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
    set count [expr {int(ceil($length / $::htree_step)) - 1}]
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$pin_x + ($centre_x - $pin_x) * $step / ($count + 1.0)}]
        set y [expr {$pin_y + ($centre_y - $pin_y) * $step / ($count + 1.0)}]
        set net [add_buffer $::htree_buffer clk_trunk_$step $net $x $y]
    }
    htree_over $net clk_h $x0 $y0 $width $height $::htree_columns $::htree_rows $registers $gates
}

# an H-tree from a net over a box of COLUMNS by ROWS regions, and below each end the taps, leaf buffers
# and gates of the registers and clock gates in that region
proc htree_over {input name x0 y0 width height columns rows registers gates} {
    set block [ord::get_db_block]
    set ::htree_x0 $x0
    set ::htree_y0 $y0
    set ::htree_columns $columns
    set ::htree_rows $rows
    set ::htree_width [expr {$width / $columns}]
    set ::htree_height [expr {$height / $rows}]
    foreach counter {htree_leaves htree_buffers htree_taps htree_copies} {
        if {![info exists ::$counter]} {
            set ::$counter 0
        }
    }
    set buffers $::htree_buffers
    set leaves $::htree_leaves
    set taps $::htree_taps
    set copies $::htree_copies

    # units below the taps: groups of free registers, each behind a leaf buffer, and groups of a gate's
    # registers, each behind the gate or a copy of it. a gate keeps its name for its first group
    set units {}
    if {[llength $registers]} {
        set items [lmap iterm $registers {list [centre_of [$iterm getInst]] $iterm}]
        foreach group [bisect $items $::htree_leaf_size $::htree_leaf_reach] {
            lappend units [list free "" $group]
        }
    }
    foreach gate $gates {
        set iterms {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] || [string match ICG* [$master getName]]} {
                error "[$gate getName] drives [[$iterm getInst] getName], a [$master getName]"
            }
            lappend iterms $iterm
            $iterm disconnect
        }
        if {![llength $iterms]} {
            error "[$gate getName] drives no register"
        }
        set items [lmap iterm $iterms {list [centre_of [$iterm getInst]] $iterm}]
        foreach group [bisect $items $::htree_leaf_size $::htree_leaf_reach] {
            lappend units [list gate $gate $group]
        }
    }
    set ::htree_sinks [dict create]
    foreach unit $units {
        set centre [mean_of [lmap iterm [lindex $unit 2] {centre_of [$iterm getInst]}]]
        dict lappend ::htree_sinks [region_of {*}$centre] [list $centre $unit]
    }

    set ends [dict create]
    htree_branch $input $name 0 0 $columns $rows ends

    # below each H-tree end: taps for at most a tap's fanout of units each, then the units' leaf buffers
    # and gates. a dense region's end gets copies on its own input for every further end's fanout of
    # taps: one end of the lane's east end drove 32 taps, 99.4 fF once routed, and its taps came 70 ps
    # later (run records, Partition H-trees)
    set gates_used [dict create]
    dict for {region items} $::htree_sinks {
        set chunks {}
        foreach chunk [bisect $items $::htree_tap_fanout inf] {
            set centre [mean_of [lmap unit $chunk {mean_of [lmap iterm [lindex $unit 2] {centre_of [$iterm getInst]}]}]]
            lappend chunks [list $centre [list $centre $chunk]]
        }
        set end [dict get $ends $region]
        set end_buffer [[driver_of $end] getInst]
        set feed [[$end_buffer findITerm A] getNet]
        set copy 0
        foreach group [bisect $chunks $::htree_end_fanout inf] {
            set source $end
            if {$copy} {
                lassign [mean_of [lmap entry $group {lindex $entry 0}]] x y
                set source [add_buffer [[$end_buffer getMaster] getName] [$end_buffer getName]_$copy $feed $x $y]
                incr ::htree_buffers
            }
            incr copy
            foreach entry $group {
                lassign $entry centre chunk
                lassign $centre x y
                set tap [add_buffer $::htree_buffer clk_tap_[incr ::htree_taps] $source $x $y]
                foreach unit $chunk {
                    lassign $unit kind gate iterms
                    if {$kind eq "free"} {
                        add_leaves $tap $iterms
                        continue
                    }
                    set gate_name [$gate getName]
                    if {[dict exists $gates_used $gate_name]} {
                        set instance [copy_gate $gate ${gate_name}_copy[incr ::htree_copies]]
                        set output [odb::dbNet_create $block [$instance getName]_clock]
                        $output setSigType CLOCK
                        [$instance findITerm GCLK] connect $output
                    } else {
                        set instance $gate
                        set output [[$gate findITerm GCLK] getNet]
                        dict set gates_used $gate_name 1
                    }
                    if {[[$instance getMaster] getName] ne $::htree_gate} {
                        $instance swapMaster [[ord::get_db] findMaster $::htree_gate]
                    }
                    [$instance findITerm CLK] connect $tap
                    foreach iterm $iterms {
                        $iterm connect $output
                    }
                    set centres [list [mean_of [lmap iterm $iterms {centre_of [$iterm getInst]}]]]
                    lassign [clear_of_macros {*}[mean_of $centres]] x y
                    $instance setLocation [micron $x] [micron $y]
                    $instance setPlacementStatus PLACED
                }
            }
        }
    }
    puts [format "cts: %s, H-tree of %d buffers to %d ends over %d by %d regions of %.1f by %.1f um" $name \
        [expr {$::htree_buffers - $buffers}] [dict size $ends] $columns $rows $::htree_width $::htree_height]
    puts [format "cts: %s, %d taps, %d leaf buffers and %d gates with %d copies below them" $name \
        [expr {$::htree_taps - $taps}] [expr {$::htree_leaves - $leaves}] [dict size $gates_used] \
        [expr {$::htree_copies - $copies}]]
}

