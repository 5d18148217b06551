# steps of the ECO stage on the input paths of a level that repairs inputs against a budget tighter than
# the constraints' (input_budget_margin), sourced by flow/eco.tcl. they read the stage's settings and
# parasitics as the stage has them

# repeaters on the input paths
# a level that repairs inputs against a tighter budget (input_budget_margin) loses the repeaters that the
# earlier setup repairs put on its input paths short of the setup margin, where that raises the worst
# setup slack at the repeater's driver and keeps its hold: the node cache's BIST command decode drives
# collars in two banks, and the repeater that isolated one of them cost its path more than the load it
# took away. a repeater whose removal does not pay is put back as it was. this runs before the
# incremental global route opens, since inside it remove_buffers stopped with GRT-0703, and a removal by
# hand left the joined net without parasitics, which read 34 ps too well, and the repairs after it
# stopped with EST-0104. a repeater that is put back goes in once the incremental global route is open
# (restore_input_repeaters), since one put back before it had no guides and its route ended open
proc input_path_repeaters {margin} {
    set names {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        if {![[get_property $path startpoint] is_top_level_port] || [[get_property $path endpoint] is_top_level_port]} {
            continue
        }
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[string match rebuffer* [get_full_name $cell]] && [get_full_name $cell] ni $names} {
                lappend names [get_full_name $cell]
            }
        }
    }
    return $names
}

proc unbuffer_input_paths {} {
    global eco_setup_repair_margin hold_margin
    set ::eco_repeaters_back {}
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set unbuffered 0
    foreach name [input_path_repeaters $eco_setup_repair_margin] {
        # remove_buffers strips every buffer when it is given none, so the name must match one cell
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1} {
            error "eco: repeater $name is not one cell"
        }
        set input_net [get_nets -of_objects [get_pins $name/A]]
        set driver [get_pins -of_objects $input_net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set setup_before [get_property $driver slack_max]
        set hold_before [get_property $driver slack_min]
        set master [get_property $cell ref_name]
        set output_net [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
        set loads [lmap pin [get_pins -of_objects [get_nets $output_net] -filter "direction == input"] {get_full_name $pin}]
        set location [[sta::sta_to_db_inst $cell] getLocation]
        # the joined net keeps the guides of the repeater's input net, since the incremental global route
        # is not open yet, so only a repeater whose loads lie within 5 um of it is taken out
        set far 0
        foreach load $loads {
            set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $load]]] getBBox]
            if {abs([$box xMin] - [lindex $location 0]) + abs([$box yMin] - [lindex $location 1]) > 5 * $dbu} {
                set far 1
            }
        }
        if {$far} {
            puts "eco: $name kept, a load lies over 5 um from it"
            continue
        }
        remove_buffers $cell
        set setup_after [get_property $driver slack_max]
        set hold_after [get_property $driver slack_min]
        if {$setup_after > $setup_before && $hold_after >= min($hold_before, $hold_margin)} {
            puts [format "eco: %s (%s, %d loads) removed, setup at %s from %.1f to %.1f ps, hold from %.1f to %.1f ps" \
                $name $master [llength $loads] [get_full_name $driver] $setup_before $setup_after $hold_before $hold_after]
            incr unbuffered
            continue
        }
        lappend ::eco_repeaters_back [list $name $master [get_full_name [get_nets -of_objects $driver]] $output_net $loads \
            [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
        puts [format "eco: %s kept, its removal would take setup at %s from %.1f to %.1f ps and hold from %.1f to %.1f ps" \
            $name [get_full_name $driver] $setup_before $setup_after $hold_before $hold_after]
    }
    puts "eco: $unbuffered repeaters removed from the input paths"
}

# clock skew at the input paths' registers
# such a level also delays the clock of the registers at which its input paths stay short of the setup
# margin after sizing, by a clock buffer in front of their clock pins on their leaf net. it pays where
# those registers launch paths with wide setup slack and take their data with hold to spare, as the node
# cache's BIST collars do, whose registers drive the memories' pins and are clocked ahead of the port
# budgets' reference. a leaf's registers get the buffer only if each keeps 20 ps beyond the hold margin
# at its data pin and beyond 25 ps of setup on the paths that it launches, and the stage stops if the
# buffer then breaks either margin. the level's clock window is not checked here
proc register_output_slack {cell} {
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    return $slack
}

proc skew_input_registers {} {
    global eco_setup_repair_margin hold_margin clock_buffers
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set eco_launch_margin 25
    set by_leaf [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_repair_margin -group_path_count 1000 \
        -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        if {![[get_property $path startpoint] is_top_level_port] || [$endpoint is_top_level_port]} {
            continue
        }
        set register [get_cells -of_objects $endpoint]
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {[llength $clock_pin] != 1 || [get_property $endpoint direction] ne "input"} {
            continue
        }
        dict lappend by_leaf [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $register]
    }
    set skewed 0
    dict for {leaf registers} $by_leaf {
        set registers [lsort -unique $registers]
        set data_setup [dict create]
        foreach name $registers {
            dict set data_setup $name [get_property [get_pins $name/D] slack_max]
        }
        set x_sum 0
        set y_sum 0
        foreach name $registers {
            set box [[sta::sta_to_db_inst [get_cells $name]] getBBox]
            set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
            set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set x [expr {$x_sum / [llength $registers] / $dbu}]
        set y [expr {$y_sum / [llength $registers] / $dbu}]
        # the buffer's delay is under 20 ps at every corner, so each register needs that much beyond the
        # margins. a buffer is not taken out again, since remove_buffers stops inside the incremental
        # global route
        set refused {}
        foreach name $registers {
            set hold [get_property [get_pins $name/D] slack_min]
            set launched [register_output_slack [get_cells $name]]
            if {$hold < $hold_margin + 20 || $launched < $eco_launch_margin + 20} {
                lappend refused [format "%s hold %.1f ps, launched %.1f ps" $name $hold $launched]
            }
        }
        if {[llength $refused]} {
            puts "eco: no clock buffer for [llength $registers] registers of $leaf: [join $refused {; }]"
            continue
        }
        set clock_pins [get_pins [lmap name $registers {string cat $name /CLK}]]
        insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [get_nets $leaf] -load_pins $clock_pins \
            -location [list $x $y] -buffer_name skew_eco_$skewed -net_name skew_eco_net_$skewed
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $clock_pins 0]] \
            -filter "direction == output"]]
        set figures {}
        set pays 1
        foreach name $registers {
            set data [get_pins $name/D]
            set setup [get_property $data slack_max]
            set hold [get_property $data slack_min]
            set launched [register_output_slack [get_cells $name]]
            lappend figures [format "%s setup %.1f to %.1f ps, hold %.1f ps, launched %.1f ps" $name \
                [dict get $data_setup $name] $setup $hold $launched]
            if {$setup <= [dict get $data_setup $name] || $hold < $hold_margin || $launched < $eco_launch_margin} {
                set pays 0
            }
        }
        puts "eco: [llength $registers] registers of $leaf behind [get_full_name $buffer] at [format {(%.1f, %.1f)} $x $y]: [join $figures {; }]"
        if {!$pays} {
            error "eco: the clock buffer [get_full_name $buffer] breaks a margin that its prediction kept"
        }
        incr skewed
    }
    puts "eco: $skewed clock buffers in front of the input paths' registers"
}

# the repeaters whose removal did not pay, each on its driver's net in front of the same loads, inside the
# incremental global route so that their nets get guides
proc restore_input_repeaters {} {
    foreach entry $::eco_repeaters_back {
        lassign $entry name master net output_net loads x y
        # without a name for the buffer, insert_buffer crashed (signal 11 in makeNewInstName)
        insert_buffer -buffer_cell $master -net [get_nets $net] -load_pins [get_pins $loads] -location [list $x $y] \
            -buffer_name $name -net_name $output_net
        puts [format "eco: %s (%s) put back in front of %d loads of %s" $name $master [llength $loads] $net]
    }
}
