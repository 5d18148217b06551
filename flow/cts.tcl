source flow/backend.tcl

read_corner_libraries {SS FF}
read_db $build/8_scan.odb
read_constraints
set_layers
source flow/$level/place.tcl
source flow/$level/cts.tcl
set block [ord::get_db_block]
set_wire_rc -clock -layer $clock_wire_layer

# macro clock pins
# the tree builder puts macros on a tree of their own, balanced apart from the registers. they are
# taken off the clock before the tree is built and hung on the register tree after
set macro_clocks {}
foreach inst [block_instances] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [llength [$net getBTerms]] && \
            [[lindex [$net getBTerms] 0] getName] in $clock_ports} {
            lappend macro_clocks $iterm
            $iterm disconnect
        }
    }
}

# tree
# a level with a trunk of its own builds it in its hook's build_clock_tree
if {[llength [info procs build_clock_tree]]} {
    build_clock_tree
} else {
    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
        -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
        -distance_between_buffers $buffer_distance -apply_ndr none -repair_clock_nets
}

# macro clock buffers
# each macro clock pin gets a buffer of its own beside it, a copy of the leaf buffer of the nearest
# register that no clock gate drives, on that buffer's input net. a macro clock pin loads as much as
# 50 registers, which on the leaf net itself made the macros 80 ps late
proc gated {net} {
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return 1
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] && ![gated $net]} {
        lappend leaves [list {*}[centre [$inst getBBox]] [$driver getInst]]
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach iterm $macro_clocks {
    lassign [centre [$iterm getBBox]] x y
    set best ""
    set nearest 0
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y buffer
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $nearest} {
            set best $buffer
            set nearest $distance
        }
    }
    # a two-port macro has two clock pins, so the pin's name is part of the buffer's
    set name [string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$name]
    set net [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] beside a copy of [$best getName], %.1f um from it" \
        [expr {$nearest / double($dbu)}]]
}

# legalize the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# timing repair with the clock propagated
# the constraints are read again, so that the port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
# a partition's flow constraints hold the test ports by case analysis, and repair_design leaves nets
# under a case alone, so the case is lifted while it runs
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {$test_ports_held} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_hold $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
save_stage 9_cts
report_clocked_stage 9_cts
