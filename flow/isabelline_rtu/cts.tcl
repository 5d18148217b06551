# tree below the trunk
# the partitions' clock pins hang on the trunk, so no block clock pin waits for the register tree. each
# tap of the top's own registers drives an H-tree over its registers, of the partitions' cells, so that
# the top's registers scale with the partitions' from SS to FF (Floorplan, Clocking)
source flow/htree.tcl
set clock_ports {}
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set htree_region 40.0
set htree_buffer BUFx12f_ASAP7_75t_SL
set htree_end_buffer BUFx24_ASAP7_75t_SL
set htree_tap_fanout 8
set htree_end_fanout 8
set htree_gate ICGx4_ASAP7_75t_SL
set htree_leaf BUFx16f_ASAP7_75t_SL
set htree_leaf_size 20
set htree_leaf_reach 25.0

# repair
set hold_margin 10

# the top runs on four threads
set_thread_count 4

# trunk
# repeaters stand at most 110 um apart. BUFx16f in SLVT reached the partition clock pins in 265 ps at the
# slow corner, where BUFx24 in LVT took 326 ps and BUFx24 in SLVT 290 ps. each stage drives only about
# 17 fF of wire and one input, which the smaller buffer drives faster
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 110.0

# balance
# a tap whose registers arrive early gets delay buffers in front of it, one at a time, until its mean
# arrival is within half a buffer of the partitions' mean register arrival. the first buffer is taken
# to add 15 ps at the slow corner, and each later one what the one before it added
set delay_buffer BUFx4_ASAP7_75t_SL
set delay_step 15.0
set padding_limit 40

# a placed view has no tree, and its clock pin carries the load of every register in the partition,
# where a routed view has one buffer's input. the leaf buffer of such a partition is given the 30 ps and
# the pin the 20 ps of slew that a routed view's root buffer would see, and the partition the 200 ps
# that the plan gives inside a partition (Floorplan, Clocking)
set untreed_leaf 30.0
set untreed_slew 20.0
set untreed_latency 200.0

# a clock buffer of its own name, driving the net NAME_net, as in the H-tree, and counted among the trunk's
# nets. a netlist cannot give a cell and a net one name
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
    lappend ::trunk_nets $output
    puts [format "cts: %s at (%.1f, %.1f)" $name $x $y]
    return $output
}

# repeaters from a driver at one point to a buffer at another, along x first, named NAME_1 and so on,
# with NAME at the far end
proc add_line {name input from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set across [expr {abs($x1 - $x0)}]
    set length [expr {$across + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $::trunk_step - 1e-9)))}]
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
        set label [expr {$step == $count ? $name : "${name}_$step"}]
        set net [add_buffer $::trunk_buffer $label $net $x $y]
    }
    return $net
}

# every register and block clock pin behind a port, through the buffers that the earlier stages put on
# the clock. those buffers are removed, since the trunk takes their place
proc take_sinks {port} {
    set block [ord::get_db_block]
    set sinks {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                lappend sinks $iterm
                $iterm disconnect
            } elseif {[string match BUF* [$master getName]]} {
                set output [[$inst findITerm Y] getNet]
                lappend nets $output
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
            } else {
                error "clock $port reaches [$inst getName], a [$master getName], which the trunk does not serve"
            }
        }
    }
    return $sinks
}

# inside latency of a partition, midway between its earliest and latest register, from its slow view
proc inside_latency {name} {
    set file [open build/$name/$::partition_views/${name}_SS.lib]
    set lines [split [read $file] \n]
    close $file
    set start [lsearch -regexp $lines {^\s*pin\("?clk"?\)}]
    set found {}
    set kind ""
    foreach line [lrange $lines $start end] {
        if {[regexp {timing_type : (min|max)_clock_tree_path} $line -> kind]} {
            continue
        }
        # the first table after the timing type is its rise
        if {$kind ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
            dict set found $kind $value
            set kind ""
        }
        if {[dict size $found] == 2} {
            break
        }
    }
    if {![dict exists $found min] || ![dict exists $found max] || [dict get $found min] <= 0} {
        return ""
    }
    expr {([dict get $found min] + [dict get $found max]) / 2.0}
}

proc stand_in_untreed {} {
    foreach inst [block_instances] {
        if {[inside_latency [[$inst getMaster] getName]] ne ""} {
            continue
        }
        set pin [$inst findITerm clk]
        set leaf [[driver_of [$pin getNet]] getInst]
        set name [$inst getName]
        foreach scene [sta::scenes] {
            set_assigned_delay -cell -scene $scene -from [get_pins [$leaf getName]/A] -to [get_pins [$leaf getName]/Y] $::untreed_leaf
            set_assigned_delay -net -scene $scene -from [get_pins [$leaf getName]/Y] -to [get_pins $name/clk] 0
            set_assigned_transition -scene $scene $::untreed_slew [get_pins $name/clk]
        }
        puts "cts: $name has a view without a tree, so its clock pin stands in for a routed one"
    }
}

proc centroid {iterms} {
    set x_sum 0.0
    set y_sum 0.0
    foreach iterm $iterms {
        lassign [centre_of [$iterm getInst]] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
    }
    list [expr {$x_sum / [llength $iterms]}] [expr {$y_sum / [llength $iterms]}]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

proc spread {pins} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# one more delay buffer in front of a tap, beside it
# the nets between the delay buffers are routed as signal nets, on any layer and with the plain rule:
# as clock nets each climbed to M6, and the south strip's 36 delay buffers left 709 Rect Only and 374
# end-of-line violations on M2 after the first routing pass (Top on the tall node cache)
proc pad {tap} {
    set block [ord::get_db_block]
    set inst [$block findInst $tap]
    set count [incr ::tap_delays($tap)]
    set name ${tap}_delay_$count
    lassign [centre_of $inst] x y
    insert_buffer -buffer_cell $::delay_buffer -load_pins [list $tap/A] -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
    [[$inst findITerm A] getNet] setSigType SIGNAL
    spread_chain $tap
}

# a tap's delay buffers, in order along the chain, spread evenly over the line from the chain's driver
# to the tap after each new one, so that the balance is measured as they stand. placed at the tap's
# centre, the legalizer abutted them, and each short net between two abutting buffers was patched on M2
# against the rectangles-only rule (Fourth build, lanes on M6's track period)
proc spread_chain {tap} {
    set block [ord::get_db_block]
    set inst [$block findInst $tap]
    set chain {}
    set net [[$inst findITerm A] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || $driver eq ""} {
            error "the delay chain of $tap has no driver"
        }
        set previous [$driver getInst]
        if {![string match ${tap}_delay_* [$previous getName]]} {
            break
        }
        set chain [linsert $chain 0 $previous]
        set net [[$previous findITerm A] getNet]
    }
    if {[llength $chain] != $::tap_delays($tap)} {
        error "$tap has $::tap_delays($tap) delay buffers, of which [llength $chain] lie on its chain"
    }
    if {![llength $chain]} {
        return
    }
    lassign [centre_of $previous] x0 y0
    lassign [centre_of $inst] x1 y1
    set ::chain_line($tap) [list $x0 $y0 $x1 $y1]
    set count [llength $chain]
    set index 0
    foreach buffer $chain {
        incr index
        set x [expr {$x0 + ($x1 - $x0) * $index / ($count + 1.0)}]
        set y [expr {$y0 + ($y1 - $y0) * $index / ($count + 1.0)}]
        $buffer setLocation [micron $x] [micron $y]
    }
    estimate_parasitics -placement
}

proc build_clock_tree {} {
    set block [ord::get_db_block]
    set ::trunk_nets {}
    array unset ::tap_delays
    array unset ::chain_line

    # partitions and channels
    set lanes [instances_of rtu_lane]
    set cache [lindex [instances_of rtu_node_cache] 0]
    set lane_box [[lindex $lanes 0] getBBox]
    set cache_box [$cache getBBox]
    set core [$block getCoreArea]
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set lane_east [expr {[$lane_box xMax] / $dbu}]
    set cache_west [expr {[$cache_box xMin] / $dbu}]
    set channel_x [expr {($lane_east + $cache_west) / 2.0}]
    set west_x [expr {([$core xMin] / $dbu + [$lane_box xMin] / $dbu) / 2.0}]
    set floor_y [expr {[$core yMin] / $dbu + 1.0}]

    # partition clock pins, lanes from north to south
    set sinks [take_sinks clk]
    set lane_pins {}
    set registers {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            if {$inst eq $cache} {
                set cache_pin $iterm
            } else {
                lappend lane_pins [list $iterm {*}[centre_of $iterm]]
            }
        } else {
            lappend registers $iterm
        }
    }
    set lane_pins [lsort -real -decreasing -index 2 $lane_pins]
    if {[llength $lane_pins] != 4 || ![info exists cache_pin]} {
        error "clk reaches [llength $lane_pins] lane clock pins and [expr {[info exists cache_pin]}] node cache pins"
    }
    set north_y [expr {([lindex $lane_pins 0 2] + [lindex $lane_pins 1 2]) / 2.0}]
    set south_y [expr {([lindex $lane_pins 2 2] + [lindex $lane_pins 3 2]) / 2.0}]
    set centre_y [expr {($north_y + $south_y) / 2.0}]

    # top registers by region: the west strip, the south strip below the lanes and the node cache, the
    # middle channel, the central channel with the north strip above its middle, and any east of the
    # node cache
    set lane_west [expr {[$lane_box xMin] / $dbu}]
    set lane_south inf
    foreach lane $lanes {
        set lane_south [expr {min($lane_south, [[$lane getBBox] yMin] / $dbu)}]
    }
    set cache_east [expr {[$cache_box xMax] / $dbu}]
    set groups [dict create west {} south {} middle {} channel_north {} channel_south {} east {}]
    foreach iterm $registers {
        lassign [centre_of [$iterm getInst]] x y
        if {$x < $lane_west} {
            dict lappend groups west $iterm
        } elseif {$y < $lane_south} {
            dict lappend groups south $iterm
        } elseif {$x < $lane_east} {
            dict lappend groups middle $iterm
        } elseif {$x >= $cache_east} {
            dict lappend groups east $iterm
        } elseif {$y >= $centre_y} {
            dict lappend groups channel_north $iterm
        } else {
            dict lappend groups channel_south $iterm
        }
    }

    # east of the lanes, each register then joins the group whose tap is nearest, since the regions' edges
    # split clusters of registers that serve one partition port
    set eastern {channel_north channel_south east}
    set points {}
    foreach group $eastern {
        set members [dict get $groups $group]
        if {[llength $members]} {
            lassign [centroid $members] x y
            if {[string match channel_* $group]} {
                set x $channel_x
            }
            dict set points $group [list $x $y]
        }
    }
    set moved [dict create]
    foreach group $eastern {
        foreach iterm [dict get $groups $group] {
            lassign [centre_of [$iterm getInst]] x y
            set nearest $group
            set best inf
            dict for {other point} $points {
                set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
                if {$distance < $best} {
                    set best $distance
                    set nearest $other
                }
            }
            dict lappend moved $nearest $iterm
        }
    }
    foreach group $eastern {
        dict set groups $group [expr {[dict exists $moved $group] ? [dict get $moved $group] : {}}]
    }

    # clk trunk, from the pin west along the south edge and up the central channel to its middle
    set port [$block findBTerm clk]
    lassign [centre_of $port] pin_x pin_y
    set root [add_buffer $::trunk_buffer clk_trunk_root [$port getNet] $pin_x $floor_y]
    lappend ::trunk_nets [$port getNet]
    set centre [add_line clk_trunk_centre $root [list $pin_x $floor_y] [list $channel_x $centre_y]]

    # north and south branches, a leaf buffer beside every partition clock pin
    set north [add_line clk_trunk_north $centre [list $channel_x $centre_y] [list $channel_x $north_y]]
    set south [add_line clk_trunk_south $centre [list $channel_x $centre_y] [list $channel_x $south_y]]
    set partitions {}
    foreach entry $lane_pins branch {north north south south} {
        lassign $entry iterm x y
        set name [[$iterm getInst] getName]
        set leaf [add_buffer $::trunk_buffer clk_leaf_$name [set $branch] [expr {$x + 2.0}] $y]
        $iterm connect $leaf
        lappend partitions $name
    }
    # the node cache's clock pin is level with the centre. it gets a branch of its own, with the lanes'
    # number of stages, whose buffer stands 60 um north of the centre, so that its wire there and back is
    # about as long as a lane's branch. hung on the north branch's end it came 14.7 ps after the lanes,
    # and with its branch buffer at the centre 26.4 ps before them
    lassign [centre_of $cache_pin] x y
    set name [$cache getName]
    set cache_branch [add_buffer $::trunk_buffer clk_trunk_cache $centre $channel_x [expr {$centre_y + 60.0}]]
    set leaf [add_buffer $::trunk_buffer clk_leaf_$name $cache_branch [expr {$x - 2.0}] $y]
    $cache_pin connect $leaf
    lappend partitions $name

    # taps of the top's own registers
    # the west strip and the middle channel hang from the centre, along the middle channel, the central
    # channel from the north and south branches, and the south strip and anything east of the node cache
    # from the root
    set taps {}
    set tap_sources [dict create west [list $centre $channel_x $centre_y] middle [list $centre $channel_x $centre_y] \
        channel_north [list $north $channel_x $north_y] channel_south [list $south $channel_x $south_y] \
        south [list $root $pin_x $floor_y] east [list $root $pin_x $floor_y]]
    dict for {group members} $groups {
        if {![llength $members]} {
            continue
        }
        lassign [centroid $members] x y
        switch -glob $group {
            west {set x $west_x}
            middle {set y $centre_y}
            channel_* {set x $channel_x}
        }
        lassign [dict get $tap_sources $group] source source_x source_y
        set tap [add_line clk_tap_$group $source [list $source_x $source_y] [list $x $y]]
        foreach iterm $members {
            $iterm connect $tap
        }
        dict set taps clk_tap_$group $members
        puts "cts: clk_tap_$group feeds [llength $members] registers"
    }

    # axi_clk, from its pin to a tap among its registers
    set registers [take_sinks axi_clk]
    set port [$block findBTerm axi_clk]
    lassign [centre_of $port] pin_x pin_y
    set root [add_buffer $::trunk_buffer axi_clk_trunk_root [$port getNet] $pin_x $floor_y]
    lappend ::trunk_nets [$port getNet]
    foreach iterm $registers {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            error "axi_clk reaches the partition [[$iterm getInst] getName]"
        }
    }
    set tap [add_line axi_clk_tap $root [list $pin_x $floor_y] [centroid $registers]]
    foreach iterm $registers {
        $iterm connect $tap
    }
    dict set taps axi_clk_tap $registers
    puts "cts: axi_clk_tap feeds [llength $registers] registers"

    # the trunk's nets route at double spacing and the plain width
    # at double width on every layer, joints between a wide wire and a plain via enclosure or pin broke
    # the rectangles-only rule: 36 Rect Only violations on the trunk after five passes of the fourth
    # build, 6 on M2, 12 on M4 and 18 on M5, none on M6 or M7. that build's trunk reached the partition
    # clock pins about 28 ps sooner than one at the plain width on every layer. at double width on M6
    # and M7 alone, a short M6 piece of the sixth build broke M6.W.3, under which a wire's width there
    # may not be an even multiple of the minimum; the deck also wants each via on M5 to M7 as wide as
    # the wire across it (V5.M6.AUX.2, V6.M7.AUX.2), which only the plain width gives
    # the last hop to a partition clock pin is routed as a signal net, on any layer and with the plain
    # rule, because the M6 pins of lanes 1 and 3 lie half a track off the top's first M6 tracks
    set tap_nets [lmap tap [dict keys $taps] {string cat $tap _net}]
    create_ndr -name clock_trunk -width *1 -spacing *2
    foreach net $::trunk_nets {
        if {[string match clk_leaf_* [$net getName]]} {
            $net setSigType SIGNAL
        } elseif {[$net getName] ni $tap_nets} {
            assign_ndr -ndr clock_trunk -net [$net getName]
        }
    }

    # H-trees below the taps, over regions of at most 40 um a side, whose nets keep the plain rule
    set trunk_count [llength $::trunk_nets]
    dict for {tap members} $taps {
        set xs [lmap iterm $members {lindex [centre_of [$iterm getInst]] 0}]
        set ys [lmap iterm $members {lindex [centre_of [$iterm getInst]] 1}]
        set x0 [tcl::mathfunc::min {*}$xs]
        set y0 [tcl::mathfunc::min {*}$ys]
        set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - $x0)}]
        set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - $y0)}]
        set columns [expr {2 ** int(ceil(log(max(1.0, $width / $::htree_region)) / log(2)))}]
        set rows [expr {2 ** int(ceil(log(max(1.0, $height / $::htree_region)) / log(2)))}]
        set net [$block findNet ${tap}_net]
        foreach iterm $members {
            $iterm disconnect
        }
        htree_over $net ${tap}_h $x0 $y0 $width $height $columns $rows $members {}
    }
    set ::trunk_nets [lrange $::trunk_nets 0 $trunk_count-1]

    # partitions' mean register arrival
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    stand_in_untreed
    set pin_arrivals {}
    set register_arrivals {}
    foreach name $partitions {
        set inst [$block findInst $name]
        set latency [inside_latency [[$inst getMaster] getName]]
        if {$latency eq ""} {
            set latency $::untreed_latency
        }
        set pin_arrival [get_property [get_pins $name/clk] arrival_max_rise]
        lappend pin_arrivals $pin_arrival
        lappend register_arrivals [expr {$pin_arrival + $latency}]
        puts [format "cts: %s clock pin at %.1f ps, registers at %.1f ps" $name $pin_arrival [expr {$pin_arrival + $latency}]]
    }
    set target [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
    puts [format "cts: partition clock pins from %.1f to %.1f ps, mean register arrival %.1f ps" \
        [tcl::mathfunc::min {*}$pin_arrivals] [tcl::mathfunc::max {*}$pin_arrivals] $target]

    # taps padded to the partitions
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
    }
    dict for {tap iterms} $taps {
        set members {}
        foreach iterm $iterms {
            lappend members [dict get $clock_pins [[$iterm getInst] getName]]
        }
        set ::tap_delays($tap) 0
        set mean [mean_arrival $members]
        set step $::delay_step
        while {$::tap_delays($tap) < $::padding_limit && $target - $mean > $step / 2.0} {
            pad $tap
            set later [mean_arrival $members]
            set step [expr {$later - $mean}]
            set mean $later
        }
        lassign [spread $members] early late
        if {$::tap_delays($tap)} {
            lassign $::chain_line($tap) x0 y0 x1 y1
            puts [format "cts: %s's delay buffers spread from (%.1f, %.1f) to (%.1f, %.1f)" $tap $x0 $y0 $x1 $y1]
        }
        puts [format "cts: %s after %d delay buffers, registers from %.1f to %.1f ps, mean %.1f ps, %.1f ps from the partitions" \
            $tap $::tap_delays($tap) $early $late $mean [expr {$mean - $target}]]
        set arrivals {}
        foreach pin $members {
            lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
        }
        foreach entry [lrange [lsort -real -decreasing -index 1 $arrivals] 0 2] {
            lassign $entry pin arrival
            lassign [centre_of [sta::sta_to_db_pin $pin]] x y
            puts [format "cts:   latest %s at (%.1f, %.1f), %.1f ps" [get_full_name $pin] $x $y $arrival]
        }
    }
}

# views without a tree, once the tree is built
if {[info exists ::clock_tree_built]} {
    stand_in_untreed
}
