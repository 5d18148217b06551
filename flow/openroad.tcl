source flow/setup.tcl
# eight threads unless FLOW_THREADS says otherwise; a run repeats exactly only at the same count
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
} else {
    set_thread_count 8
}
suppress_message STA 1212
file mkdir $build/reports

# the folder of the partitions' views that a stage of the top reads: their final views, or, up to the
# top's detailed route, their plan views (views of their clock-tree stage), so that the top is placed,
# treed and routed while the partitions are still routed
set partition_views views
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}

proc read_physical {} {
    global tech_lef cell_lefs macro_lefs partitions partition_views
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach name $partitions {
        read_lef build/$name/$partition_views/$name.lef
    }
}

# a partition's final abstract must be the plan's, on which the top was laid out: the top's database
# keeps the plan's, so another final abstract would be handed off under routes made for the plan's
proc check_plan_abstract {plan final} {
    foreach path [list $plan $final] {
        if {![file exists $path]} {
            error "abstract check: no $path"
        }
    }
    set files {}
    foreach path [list $plan $final] {
        set file [open $path]
        lappend files [read $file]
        close $file
    }
    if {[lindex $files 0] ne [lindex $files 1]} {
        error "abstract check: $final is not the abstract on which the top was laid out, $plan"
    }
    puts "abstract check: $final is the plan's"
}

# the kit's cells come first, so that the session's units are theirs (ps and fF)
proc read_libraries {corner} {
    global macro_libs partitions partition_views
    foreach lib [concat [kit_libs $corner] $macro_libs] {
        read_liberty $lib
    }
    foreach name $partitions {
        read_liberty build/$name/$partition_views/${name}_$corner.lib
    }
}

proc read_constraints {} {
    global level platform dont_use
    set_dont_use $dont_use
    read_sdc constraints/$level.sdc
    source $platform/setRC.tcl
}

proc set_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc load_stage {stage {corner SS}} {
    global build
    read_libraries $corner
    read_db $build/$stage.odb
    read_constraints
    set_layers
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
}

proc report_kind {report title args} {
    set file [open $report a]
    puts $file "\n$title"
    close $file
    report_checks -path_delay max {*}$args -fields {slew cap fanout} -digits 1 >> $report
}

proc report_stage {stage} {
    global build
    set report $build/reports/$stage.txt
    report_tns > $report
    report_wns >> $report
    report_worst_slack -max >> $report
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report

    # worst path of each kind, so that a few long nets such as the reset do not hide the rest
    report_kind $report "register to register" -from [all_registers -clock_pins] -to [all_registers -data_pins]
    report_kind $report "from inputs" -from [all_inputs]
    report_kind $report "to outputs" -to [all_outputs]
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "%s: worst slack %.1f ps, total negative slack %.1f ps" $stage $wns $tns]
}

# flops are counted at the area of the scan flop that replaces each of them
proc standard_cell_area {} {
    set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
    set scan_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight]}]
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set cell_area [expr {[$master getWidth] * [$master getHeight]}]
        if {[$master isSequential] && [string match DFF* [$master getName]]} {
            set cell_area $scan_area
        }
        set area [expr {$area + $cell_area}]
    }
    return [expr {$area / 1e6}]
}

proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

proc macro_area {} {
    set area 0
    foreach inst [block_instances] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return [expr {$area / 1e6}]
}

# instances of one master, in name order
proc instances_of {master_name} {
    set found {}
    foreach inst [block_instances] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

proc snap {value grid} {
    expr {round(ceil($value / $grid - 1e-9)) * $grid}
}

# a macro's lower-left corner, in um, goes on the site grid of the rows; the orientation is R0, MX, MY or R180
proc place_block {inst x y orientation} {
    set x [expr {round($x / 0.054) * 0.054}]
    set y [expr {floor($y / 0.27 + 1e-9) * 0.27}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# a partition goes exactly where it is put, on a grid of 1.728 um by 4.32 um, the least common multiple of
# the sites, rows and the M4 to M7 tracks, so that its pins stay on the top's tracks
proc place_partition {inst x y} {
    set x [expr {floor($x / 1.728 + 1e-9) * 1.728}]
    set y [expr {floor($y / 4.32 + 1e-9) * 4.32}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

# the lanes' south edges above the node cache's, lane 0 to 3, as the top places them. each lane faces the
# bank row of its number, 94.5 um apart above the cache's 1.08 um margin, the lanes stand 90.72 um apart
# with the 8.64 um middle channel between lanes 1 and 2, and the mean centres of the two meet
proc lane_offsets {lane_height} {
    set bank_height 94.5
    set margin 1.08
    set channel 8.64
    set first [expr {$margin + 2 * $bank_height - 2 * $lane_height - $channel / 2.0}]
    set offsets {}
    for {set lane 0} {$lane < 4} {incr lane} {
        set bottom [expr {$first + (3 - $lane) * $lane_height + ($lane <= 1 ? $channel : 0.0)}]
        lappend offsets [expr {round($bottom / 4.32) * 4.32}]
    }
    return $offsets
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

proc core_area {} {
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$core dx]) * [$core dy] / $dbu / $dbu}
}

proc report_utilization {} {
    set cells [standard_cell_area]
    set blocks [macro_area]
    set core [core_area]
    puts [format "utilization: cells %.0f um2 (flops at scan flop area), macros %.0f um2, core %.0f um2, %.1f%%" \
        $cells $blocks $core [expr {100.0 * ($cells + $blocks) / $core}]]
}

proc width_of {inst} {
    expr {[[$inst getMaster] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc height_of {inst} {
    expr {[[$inst getMaster] getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}
