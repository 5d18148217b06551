# clock tree
# the lane is 270 um long from its east clock pin, and super-low-threshold buffers took about 40 ps off
# every sink against low-threshold ones (Lane clock tree trial). leaf clusters of 20 registers within
# 25 um keep the leaf nets short, since a long leaf net is mostly wire and arrives relatively later at FF
# than at SS
set clock_ports {clk}
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set cluster_size 20
set cluster_diameter 25
set buffer_distance 80

# repair
# the hold margin covers the few picoseconds by which hold inside a block reads worse in flat timing
set hold_margin 10

# balance
# every group of registers, the registers of a gate or of a leaf buffer, gets delay buffers in front of
# it until it reaches one target arrival at the slow corner. a delay buffer adds about 27 ps there
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 27.0

# a gate whose registers lie in two groups further apart than this gets a copy for the far group
set gate_split 50.0

# a gate of at most this many registers drives them through leaf buffers of its own, one for each cluster
# of its registers within the reach. one leaf buffer for the 26 registers of a slot-table entry, spread
# over up to 49 by 29 um, gave 89.4 ps of clock-pin slew at SS once routed, against the limit of 60 ps
# at TT (Lane on the frozen RTL)
# at 35 um the 195 small gates take 400 leaf buffers. a gate with more than one drives them as a
# stronger cell of its kind: as the RTL's ICGx1, the slowest small gate's registers arrived at 435.5 ps
# at SS at the clock tree stage, against 288.3 ps with one leaf buffer each, and as ICGx4 at 320.4 ps
set small_gate 30
set leaf_buffer BUFx16f_ASAP7_75t_SL
set leaf_reach 35.0
set strong_gate ICGx4_ASAP7_75t_R

# dispatch column
# the dispatch input registers fill a column at the west edge, 270 um from the clock pin. on the tree
# builder's long leaf nets they arrived late at FF, and hold repair then gave each input a delay cell of
# 110 ps at SS, more than its setup slack. the column gets a branch of its own, with short leaf nets and
# regular-threshold cells, which slow down more from FF to SS than wire does, so that it arrives well
# before the mean at FF and less so at SS. its inputs then keep the repair's 10 ps hold margin without a
# delay cell, which against the reference register of the flow's two corners took a lead of 27 ps at
# FF. the first candidate (repeaters, drivers, driver cell, leaf cell) that gives the lead is kept
set column_reach 30.0
set column_leaf_size 14
set column_lead 30.0
set column_candidates {
    {{BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} 3 BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_R}
    {{BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} 2 BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R}
    {{BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} 2 BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
    {{BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} 2 BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
    {{BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} 2 BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R}
}

# the feed buffers and repeaters of the larger gates
set feed_buffer BUFx24_ASAP7_75t_SL
set repeater_step 80.0
set cluster_reach 30.0

proc micron {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc centre_of {object} {
    set box [$object getBBox]
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc late {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
}

proc mean_arrival {names} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [late $name/CLK]}]
    }
    expr {$total / [llength $names]}
}

# a clock buffer of its own name, driving the net NAME_net
proc add_buffer {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [micron $x] [micron $y]
    $inst setPlacementStatus PLACED
    return $output
}

# repeaters from a net at one point to a buffer at another, along x first, at most a repeater step apart,
# named NAME_1 and so on, with NAME at the far end
proc add_line {name input from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set across [expr {abs($x1 - $x0)}]
    set length [expr {$across + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $::repeater_step - 1e-9)))}]
    set net $input
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {$length * $step / $count}]
        if {$along <= $across} {
            set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? $along - $across : $across - $along)}]
        }
        set net [add_buffer $::feed_buffer [expr {$step == $count ? $name : "${name}_$step"}] $net $x $y]
    }
    return $net
}

# a copy of a clock gate for some of its registers, with the same inputs
proc split_gate {gate iterms suffix} {
    set block [ord::get_db_block]
    set name [$gate getName]_$suffix
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
        lassign [centre_of [$iterm getInst]] register_x register_y
        set x [expr {$x + $register_x / [llength $iterms]}]
        set y [expr {$y + $register_y / [llength $iterms]}]
    }
    $copy setLocation [micron $x] [micron $y]
    $copy setPlacementStatus PLACED
    puts [format "cts: %s takes %d registers near (%.1f, %.1f)" $name [llength $iterms] $x $y]
    return $copy
}

proc compare_x {a b} {
    expr {[lindex [centre_of $a] 0] < [lindex [centre_of $b] 0] ? -1 : 1}
}

# delay buffers in front of an input pin, counted from the pin back
proc delay_count {iterm} {
    set count 0
    set net [$iterm getNet]
    while {[string match clk_delay_* [[[driver_of $net] getInst] getName]]} {
        incr count
        set net [[[[driver_of $net] getInst] findITerm A] getNet]
    }
    return $count
}

proc add_delay {iterm} {
    set input [$iterm getNet]
    lassign [centre_of [$iterm getInst]] x y
    $iterm disconnect
    $iterm connect [add_buffer $::delay_buffer clk_delay_[incr ::delay_buffers] $input $x $y]
}

proc remove_delay {iterm} {
    set buffer [[driver_of [$iterm getNet]] getInst]
    set input [[$buffer findITerm A] getNet]
    set output [$iterm getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $iterm connect $input
}

proc set_delays {iterm count} {
    while {[delay_count $iterm] < $count} {
        add_delay $iterm
    }
    while {[delay_count $iterm] > $count} {
        remove_delay $iterm
    }
}

# the input of a group's delay buffers: a gate's clock pin, a leaf buffer's input, or the input of the
# buffer in front of a leaf that feeds macro clock buffers
proc group_input {name} {
    set inst [[ord::get_db_block] findInst $name]
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL"} {
        return $pin
    }
    set pin [$inst findITerm A]
    set driver [[driver_of [$pin getNet]] getInst]
    expr {[string match clk_macro_feed_* [$driver getName]] ? [$driver findITerm A] : $pin}
}

proc build_clock_tree {} {
    set block [ord::get_db_block]

    # sinks off the port
    set port [$block findBTerm clk]
    set clock_net [$port getNet]
    set registers {}
    set gates {}
    set ::column_registers {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates $inst
        } elseif {[string match disp_q* [$inst getName]] && [lindex [centre_of $inst] 0] < $::column_reach} {
            lappend ::column_registers $inst
        } elseif {[[$inst getMaster] isSequential]} {
            lappend registers $iterm
        } else {
            error "clk reaches [$inst getName], a $master"
        }
        $iterm disconnect
    }

    # gates split where their registers lie far apart along the lane
    foreach gate $gates {
        set sinks {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks [list $iterm {*}[centre_of [$iterm getInst]]]
            }
        }
        set sinks [lsort -real -index 1 $sinks]
        set gap 0.0
        for {set index 1} {$index < [llength $sinks]} {incr index} {
            set step [expr {[lindex $sinks $index 1] - [lindex $sinks $index-1 1]}]
            if {$step > $gap} {
                set gap $step
                set cut $index
            }
        }
        if {$gap > $::gate_split} {
            lassign [centre_of $gate] gate_x
            set west [lrange $sinks 0 $cut-1]
            set east [lrange $sinks $cut end]
            if {$gate_x > [lindex $sinks $cut 1]} {
                lappend gates [split_gate $gate [lmap sink $west {lindex $sink 0}] west]
            } else {
                lappend gates [split_gate $gate [lmap sink $east {lindex $sink 0}] east]
            }
        }
    }

    # a small gate drives a leaf buffer at the centre of each cluster of its registers and stands at the
    # centre of its leaf buffers, a larger one gets a tree
    set gated_nets {}
    set small_leaves 0
    set small_gates 0
    foreach gate $gates {
        set net [[$gate findITerm GCLK] getNet]
        set iterms {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend iterms $iterm
            }
        }
        if {[llength $iterms] > $::small_gate} {
            lappend gated_nets [$net getName]
            continue
        }
        incr small_gates
        set centres {}
        foreach cluster [leaf_clusters $iterms] {
            lassign [mean_of [lmap iterm $cluster {centre_of [$iterm getInst]}]] x y
            foreach iterm $cluster {
                $iterm disconnect
            }
            set leaf [add_buffer $::leaf_buffer clk_gated_leaf_[incr leaves] $net $x $y]
            foreach iterm $cluster {
                $iterm connect $leaf
            }
            lappend centres [list $x $y]
            incr small_leaves
        }
        if {[llength $centres] > 1} {
            $gate swapMaster [[ord::get_db] findMaster $::strong_gate]
        }
        lassign [mean_of $centres] x y
        $gate setLocation [micron [expr {$x - 2.0}]] [micron $y]
    }
    puts "cts: $small_gates small gates drive $small_leaves leaf buffers"

    # root at the pin, fixed so that the tree builder leaves it there
    lassign [centre_of $port] pin_x pin_y
    set root [add_buffer $::clock_root_buffer clk_root $clock_net [expr {$pin_x - 3.0}] $pin_y]
    [$block findInst clk_root] setPlacementStatus FIRM
    foreach iterm $registers {
        $iterm connect $root
    }
    set gate_root [add_buffer $::clock_root_buffer clk_gate_root $clock_net [expr {$pin_x - 3.0}] [expr {$pin_y - 2.0}]]
    [$block findInst clk_gate_root] setPlacementStatus FIRM
    foreach gate $gates {
        if {[llength [registers_below [[$gate findITerm GCLK] getNet]]] <= $::small_gate} {
            [$gate findITerm CLK] connect $gate_root
        }
    }

    # trees below the root and below the larger gates
    # the tree builder splits its net list at spaces, so the names go in raw, not as a Tcl list
    set roots [concat [$root getName] [$gate_root getName] $gated_nets]
    clock_tree_synthesis -clk_nets [join $roots] -buf_list $::clock_buffers -root_buf $::clock_root_buffer \
        -sink_clustering_enable -sink_clustering_size $::cluster_size -sink_clustering_max_diameter $::cluster_diameter \
        -distance_between_buffers $::buffer_distance -apply_ndr none
    [$block findInst clk_root] setPlacementStatus PLACED
    [$block findInst clk_gate_root] setPlacementStatus PLACED
    balance_clock_tree
    build_column_branch
}

# clusters of registers, each within the leaf reach (width and height of its bounding box together).
# the clusters come from k-means with Manhattan distance, for the fewest clusters that keep the reach,
# seeded at even steps along the longer side of the registers' box
proc leaf_clusters {iterms} {
    set points [lmap iterm $iterms {centre_of [$iterm getInst]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -real -indices [lmap point $points {lindex $point $axis}]]
    set count [llength $points]
    for {set k 1} {$k <= $count} {incr k} {
        set centres {}
        for {set index 0} {$index < $k} {incr index} {
            lappend centres [lindex $points [lindex $order [expr {int(($index + 0.5) * $count / $k)}]]]
        }
        for {set round 0} {$round < 20} {incr round} {
            set members [lrepeat [llength $centres] {}]
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $points $index] x y
                set nearest inf
                set chosen 0
                for {set centre 0} {$centre < [llength $centres]} {incr centre} {
                    lassign [lindex $centres $centre] centre_x centre_y
                    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                    if {$distance < $nearest} {
                        set nearest $distance
                        set chosen $centre
                    }
                }
                lset members $chosen [concat [lindex $members $chosen] $index]
            }
            set members [lsearch -all -inline -not -exact $members {}]
            set moved [lmap indices $members {mean_of [lmap index $indices {lindex $points $index}]}]
            if {$moved eq $centres} {
                break
            }
            set centres $moved
        }
        set within 1
        foreach indices $members {
            set cluster_xs [lmap index $indices {lindex $xs $index}]
            set cluster_ys [lmap index $indices {lindex $ys $index}]
            if {[tcl::mathfunc::max {*}$cluster_xs] - [tcl::mathfunc::min {*}$cluster_xs] + \
                [tcl::mathfunc::max {*}$cluster_ys] - [tcl::mathfunc::min {*}$cluster_ys] > $::leaf_reach} {
                set within 0
                break
            }
        }
        if {$within} {
            break
        }
    }
    lmap indices $members {lmap index $indices {lindex $iterms $index}}
}

proc compare_y {a b} {
    expr {[lindex [centre_of $a] 1] < [lindex [centre_of $b] 1] ? -1 : 1}
}

# the dispatch column's branch: bands of the column by height, each behind a leaf buffer at its centre,
# groups of bands behind a driver each, and a line of repeaters from a root of its own at the pin
proc build_column_branch {} {
    set registers [lsort -command compare_y $::column_registers]
    set count [expr {int(ceil([llength $registers] / double($::column_leaf_size)))}]
    set bands {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {int(round($index * [llength $registers] / double($count)))}]
        set last [expr {int(round(($index + 1) * [llength $registers] / double($count))) - 1}]
        lappend bands [lrange $registers $first $last]
    }
    set number 0
    foreach candidate $::column_candidates {
        incr number
        set buffers [add_column_branch $bands {*}$candidate]
        estimate_parasitics -placement
        lassign [::clock_arrival::measure clk] name pins means
        set latest {}
        dict for {corner mean} $means {
            set offsets [lmap inst $registers {expr {([dict get $pins [get_pins [$inst getName]/CLK] $corner] - $mean) * 1e12}}]
            dict set latest $corner [tcl::mathfunc::max {*}$offsets]
            puts [format "cts: dispatch column, candidate %d, %s %.1f to %+.1f ps from the mean of %.1f ps" $number $corner \
                [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [expr {$mean * 1e12}]]
        }
        if {[dict get $latest FF] <= -$::column_lead || $candidate eq [lindex $::column_candidates end]} {
            break
        }
        remove_column_branch $buffers $registers
    }
}

proc add_column_branch {bands repeaters drivers driver leaf} {
    set block [ord::get_db_block]
    set port [$block findBTerm clk]
    lassign [centre_of $port] pin_x pin_y
    set root [add_buffer $::clock_root_buffer clk_column_root [$port getNet] [expr {$pin_x - 3.0}] [expr {$pin_y - 4.0}]]
    set buffers [list clk_column_root]

    # line
    set centres [lmap band $bands {mean_centre $band}]
    lassign [mean_of $centres] column_x column_y
    set x0 [expr {$pin_x - 3.0}]
    set across [expr {$x0 - $column_x}]
    set length [expr {$across + abs($pin_y - $column_y)}]
    set net $root
    set count [llength $repeaters]
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {$length * $step / ($count + 1)}]
        if {$along <= $across} {
            set x [expr {$x0 - $along}]
            set y $pin_y
        } else {
            set x $column_x
            set y [expr {$pin_y + ($column_y > $pin_y ? $along - $across : $across - $along)}]
        }
        set net [add_buffer [lindex $repeaters $step-1] clk_column_line_$step $net $x $y]
        lappend buffers clk_column_line_$step
    }

    # drivers and leaves
    set count [llength $bands]
    set per [expr {int(ceil($count / double($drivers)))}]
    for {set part 0} {$part < $drivers} {incr part} {
        set first [expr {$part * $per}]
        set last [expr {min($count, ($part + 1) * $per) - 1}]
        lassign [mean_of [lrange $centres $first $last]] x y
        set name clk_column_driver_[expr {$part + 1}]
        set driver_net [add_buffer $driver $name $net $x $y]
        lappend buffers $name
        for {set index $first} {$index <= $last} {incr index} {
            lassign [lindex $centres $index] x y
            set name clk_column_leaf_[expr {$index + 1}]
            set leaf_net [add_buffer $leaf $name $driver_net $x $y]
            lappend buffers $name
            foreach inst [lindex $bands $index] {
                [$inst findITerm CLK] connect $leaf_net
            }
        }
    }
    return $buffers
}

proc remove_column_branch {buffers registers} {
    set block [ord::get_db_block]
    foreach inst $registers {
        [$inst findITerm CLK] disconnect
    }
    foreach name [lreverse $buffers] {
        set inst [$block findInst $name]
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

proc mean_centre {insts} {
    mean_of [lmap inst $insts {centre_of $inst}]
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

# registers behind a clock net, through the clock buffers below it
proc registers_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        # the tree builder's dummy loads drive nothing
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend found [$inst getName]
            }
        }
    }
    return $found
}

# the larger clock gates get feed buffers of their own, and every group of registers gets delay buffers
# in front of it, so that all groups reach one target arrival at the slow corner
proc balance_clock_tree {} {
    set block [ord::get_db_block]
    set ::delay_buffers 0
    set root [$block findNet clk_root_net]
    set gates {}
    set gate_registers [dict create]
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
            dict set gate_registers [$inst getName] [registers_below [[$inst findITerm GCLK] getNet]]
        }
    }
    set free_registers [registers_below $root]

    # groups: each gate with its registers, and each leaf buffer of the register tree with its registers
    set groups $gate_registers
    foreach name $free_registers {
        set leaf [[[driver_of [[[$block findInst $name] findITerm CLK] getNet]] getInst] getName]
        dict lappend groups $leaf $name
    }

    # the flow gives each macro clock pin a copy of the leaf buffer of the nearest free register, on that
    # leaf's input net. such a leaf gets a buffer of the leaf's kind in front of it, so that no delay
    # buffer drives the copies, and its delay buffers go in front of that buffer
    set macro_leaves {}
    foreach iterm $::macro_clocks {
        lassign [centre_of $iterm] x y
        set nearest inf
        foreach name $free_registers {
            lassign [centre_of [$block findInst $name]] register_x register_y
            set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set closest $name
            }
        }
        set leaf [[driver_of [[[$block findInst $closest] findITerm CLK] getNet]] getInst]
        if {[$leaf getName] in $macro_leaves} {
            continue
        }
        lappend macro_leaves [$leaf getName]
        set input [$leaf findITerm A]
        set net [$input getNet]
        lassign [centre_of $leaf] x y
        $input disconnect
        $input connect [add_buffer [[$leaf getMaster] getName] clk_macro_feed_[llength $macro_leaves] $net $x $y]
    }

    # larger gates
    # their trees make them the slowest groups. they are taken in clusters of nearby gates, each behind a
    # feed buffer among them. the feed buffers load neither of the trees: those east of the middle of the
    # lane hang on a root of their own at the pin, the rest on a line of repeaters from another root along
    # the middle of the lane, which reaches the clusters from east to west
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set die [$block getDieArea]
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    set line_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
    set clusters {}
    foreach gate [lsort -command compare_x $gates] {
        if {[[$gate findITerm CLK] getNet] ne "NULL"} {
            continue
        }
        lassign [centre_of $gate] x y
        set found -1
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            lassign [lindex $clusters $index 0] seed_x seed_y
            if {abs($seed_x - $x) + abs($seed_y - $y) <= $::cluster_reach} {
                set found $index
                break
            }
        }
        if {$found < 0} {
            lappend clusters [list [list $x $y] [list $gate]]
        } else {
            lset clusters $found 1 [concat [lindex $clusters $found 1] [list $gate]]
        }
    }
    set attached [dict create]
    set port [$block findBTerm clk]
    lassign [centre_of $port] pin_x pin_y
    set feed_root [add_buffer $::clock_root_buffer clk_feed_root [$port getNet] [expr {$pin_x - 3.0}] [expr {$pin_y + 2.0}]]
    set line [add_buffer $::clock_root_buffer clk_line_root [$port getNet] [expr {$pin_x - 3.0}] [expr {$pin_y + 4.0}]]
    set line_x [expr {$pin_x - 3.0}]
    set feeds 0
    foreach cluster [lreverse $clusters] {
        set members [lindex $cluster 1]
        set x 0.0
        set y 0.0
        foreach gate $members {
            lassign [centre_of $gate] gate_x gate_y
            set x [expr {$x + $gate_x / [llength $members]}]
            set y [expr {$y + $gate_y / [llength $members]}]
        }
        set source $feed_root
        if {$x < $middle} {
            if {$line_x - $x > $::repeater_step / 2.0} {
                set line [add_line clk_gate_line_[incr lines] $line [list $line_x $line_y] [list $x $line_y]]
                set line_x $x
            }
            set source $line
        }
        set feed [add_buffer $::feed_buffer clk_gate_feed_[incr feeds] $source $x $y]
        foreach gate $members {
            [$gate findITerm CLK] connect $feed
            dict set attached [$gate getName] 1
        }
    }
    puts "cts: [dict size $attached] larger gates behind $feeds feed buffers"

    # target
    # no group arrives earlier than it does without delay buffers. the target is the latest of these, but
    # for the leaf groups their 95th percentile, so that a few slow leaves do not delay the whole tree
    estimate_parasitics -placement
    set means [dict create]
    set leaf_means {}
    set small_means {}
    set target 0.0
    set slowest ""
    dict for {name registers} $groups {
        set mean [mean_arrival $registers]
        dict set means $name $mean
        if {![dict exists $gate_registers $name]} {
            lappend leaf_means $mean
            continue
        }
        if {![dict exists $attached $name]} {
            lappend small_means $mean
        }
        if {$mean > $target} {
            set target $mean
            set slowest $name
        }
    }
    set leaf_means [lsort -real $leaf_means]
    set small_means [lsort -real $small_means]
    set percentile [lindex $leaf_means [expr {int(0.95 * ([llength $leaf_means] - 1))}]]
    puts [format "cts: leaf groups from %.1f to %.1f ps (95th percentile %.1f ps), small gates from %.1f to %.1f ps, gates up to %.1f ps (%s)" \
        [lindex $leaf_means 0] [lindex $leaf_means end] $percentile [lindex $small_means 0] [lindex $small_means end] \
        $target $slowest]
    set target [expr {max($target, $percentile)}]

    # delay buffers
    # in front of the register tree, so that the leaf groups' 95th percentile reaches the target, and in
    # front of the gates' tree, so that the slowest small gate does, then in front of every group for the
    # rest
    set coarse [expr {max(0, round(($target - $percentile) / $::delay_step))}]
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && ![string match clk_gate_feed_* [[$iterm getInst] getName]]} {
            set_delays $iterm $coarse
        }
    }
    set gate_coarse [expr {max(0, round(($target - [lindex $small_means end]) / $::delay_step))}]
    foreach iterm [[$block findNet clk_gate_root_net] getITerms] {
        if {[$iterm isInputSignal]} {
            set_delays $iterm $gate_coarse
        }
    }
    dict for {name registers} $groups {
        set mean [dict get $means $name]
        if {[dict exists $attached $name]} {
            set count [expr {max(0, round(($target - $mean) / $::delay_step))}]
        } elseif {[dict exists $gate_registers $name]} {
            set count [expr {max(0, round(($target - $mean) / $::delay_step) - $gate_coarse)}]
        } else {
            set count [expr {max(0, round(($target - $mean) / $::delay_step) - $coarse)}]
        }
        set_delays [group_input $name] $count
    }
    puts [format "cts: target %.1f ps, %d delay buffers in front of the register tree, %d in front of the gates' tree" \
        $target $coarse $gate_coarse]

    # rounds on the measured arrivals
    set step $::delay_step
    for {set round 1} {$round <= 3} {incr round} {
        estimate_parasitics -placement
        set late_groups 0
        dict for {name registers} $groups {
            set input [group_input $name]
            set mean [mean_arrival $registers]
            set count [expr {max(0, [delay_count $input] + round(($target - $mean) / $step))}]
            if {$count == 0 && $mean > $target + $step / 2.0} {
                incr late_groups
            }
            set_delays $input $count
        }
        puts [format "cts: round %d, %d groups late at their fewest delay buffers" $round $late_groups]
    }
    estimate_parasitics -placement
    set means [lsort -real [lmap {name registers} $groups {mean_arrival $registers}]]
    puts [format "cts: %d groups from %.1f to %.1f ps, %d delay buffers" [dict size $groups] [lindex $means 0] \
        [lindex $means end] $::delay_buffers]
}
