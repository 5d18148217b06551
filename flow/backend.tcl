source flow/openroad.tcl

# filler of every threshold flavour, since each must abut cells of its own implant
set filler_cells {}
foreach flavour $flavours {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# the slow corner for setup and the fast one for hold, each with its own kit views. the macros have a
# typical view only, which stands in at every corner
proc read_corner_libraries {corners} {
    global macro_libs partitions partition_views
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [kit_libs $corner] $macro_libs] {
            read_liberty -corner $corner $lib
        }
        foreach name $partitions {
            read_liberty -corner $corner build/$name/$partition_views/${name}_$corner.lib
        }
    }
}

# after the tree, the constraints are read with the clock propagated, so that port budgets count from
# the mean clock arrival at the registers, and clock wires are estimated on the level's clock layer
proc load_clocked_stage {stage corners} {
    global build
    read_corner_libraries $corners
    read_db $build/$stage.odb
    set ::clock_tree_built 1
    read_constraints
    set_wire_rc -clock -layer $::clock_wire_layer
    set_layers
}

# repair against a tighter input budget
# a level may name input ports whose paths the routes after the repair are known to slow (a dict of port
# pattern and margin in ps, input_budget_margin). their budget is the constraints' own plus the margin,
# in this session only, so that the repair leaves that much slack to the routes; the final stage and
# sign-off read the constraints unchanged. the constraints set the budget and its reference at the
# global level, where this reads them
proc tighten_input_budgets {} {
    global input_budget_margin
    if {![info exists input_budget_margin]} {
        return
    }
    foreach name {budget outside} {
        if {![info exists ::$name]} {
            error "tighten_input_budgets: the constraints set no $name"
        }
    }
    dict for {pattern margin} $input_budget_margin {
        set ports [get_ports $pattern]
        if {![llength $ports]} {
            error "tighten_input_budgets: no port matches $pattern"
        }
        set_input_delay {*}$::outside -max [expr {$::budget + $margin}] $ports
        puts "input budget: [llength $ports] ports $pattern repaired against [expr {$::budget + $margin}] ps, $margin ps over the constraints"
    }
}

# hold repair may use the kit's delay cells, which the flow's list of weak cells otherwise bars. they
# take about half as many cells as plain buffers. a hold buffer goes in at the driver, ahead of
# functional loads too: one ahead of a scan input, put in after global routing, took a box-tester path
# in the lane to -87 ps. the stages after global routing therefore keep a setup margin and leave the
# rest to the ECO stage, which puts delay cells in front of the failing loads alone
proc repair_hold {margin {setup_margin 0}} {
    set delay_cells [get_lib_cells */HB*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
    set_dont_use $delay_cells
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# hold and the clock tree, once the tree is built
proc report_clocked_stage {stage} {
    global build
    report_stage $stage
    set report $build/reports/$stage.txt
    set file [open $report a]
    puts $file "\nhold"
    close $file
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 >> $report
    report_clock_skew >> $report
    report_clock_latency >> $report
    foreach scene [sta::scenes] {
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "%s: %s worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $scene $setup $hold]
    }
}

# overflowed tiles over each macro and within 5 um of it, by direction, from the global router's congestion report
proc report_congestion_near_macros {report} {
    set markers {}
    if {[file exists $report]} {
        set file [open $report]
        foreach line [split [read $file] \n] {
            regexp {^violation type: (\S+)} $line -> direction
            if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
                lappend markers [list $x0 $y0 $x1 $y1 [string tolower $direction]]
            }
        }
        close $file
    }
    puts "congestion: [llength $markers] overflowed tiles in all"
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [block_instances] {
        set box [$inst getBBox]
        set left [expr {[$box xMin] / double($dbu) - 5.0}]
        set bottom [expr {[$box yMin] / double($dbu) - 5.0}]
        set right [expr {[$box xMax] / double($dbu) + 5.0}]
        set top [expr {[$box yMax] / double($dbu) + 5.0}]
        set directions {}
        foreach marker $markers {
            lassign $marker x0 y0 x1 y1 direction
            if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
                dict incr directions $direction
            }
        }
        set total [tcl::mathop::+ 0 {*}[dict values $directions]]
        puts "congestion: [$inst getName] ([[$inst getMaster] getName]) $total tiles $directions"
    }
}

# the worst slew at the register and macro clock pins, over the corners loaded, against the
# specification's 60 ps at the typical corner
proc report_clock_slew {} {
    set worst 0.0
    set where ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    puts [format "clock slew: worst %.1f ps over the corners loaded, at %s" $worst $where]
}
