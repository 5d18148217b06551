set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(CHECK_DIR)]} {
    set build $::env(CHECK_DIR)
}
set stage 7_place
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "CHECK FAIL: $message"
}

proc note {message} {
    puts "CHECK NOTE: $message"
}

proc um {value} {
    expr {$value / 1000.0}
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# targets from the requirements and the plan
# each pin rule is a list of port patterns and the edge that holds them. the corner rule of the top
# means the south edge within 100 um of the east edge
set edges(rtu_lane) {
    {disp_root* node_* clk rst_n bist_* scan_* test_mode} east
    {disp_* slot_release leaf_* dist_* busy} west
}
set edges(rtu_node_cache) {
    {lane* wake_* clk} west
    {l1_*} north
    {rst_n invalidate busy bist_* scan_* test_mode} south
}
set edges(isabelline_rtu) {
    {ray_* leaf_* dist_*} west
    {l1_*} north
    {clk axi_clk rst_n axi_rst_n s_axi_* scan_* test_mode} corner
}
# instance pattern, master and the side its pins must face
set macro_faces(rtu_lane) {
    {*} fakeram7_64x256 east
    {*} fakeregfile_64x64 east
    {*stack*0*} fakeregfile_128x64 west
    {*stack*1*} fakeregfile_128x64 east
}
set macro_faces(rtu_node_cache) {
    {*} fakeram7_64x256 west
    {*} fakeram_32x46 west
}
set macro_faces(isabelline_rtu) {
    {*} rtu_lane west
    {*} rtu_node_cache west
}
set starting_utilization(rtu_lane) 54.0
set starting_utilization(rtu_node_cache) 48.0
set keep_out(rtu_lane) 2.0
set keep_out(rtu_node_cache) 1.0
set keep_out(isabelline_rtu) 1.0
set top_signal_layer(rtu_lane) M6
set top_signal_layer(rtu_node_cache) M6
set top_signal_layer(isabelline_rtu) M7
set top_supply_layer(rtu_lane) M6
set top_supply_layer(rtu_node_cache) M6
set top_supply_layer(isabelline_rtu) M9
set longest_chain 800
set widest_channel 12.0
set placed_utilization_limit 70.0

# the placed database by default, or the stage that CI stops at
set stage 7_place
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
read_db $build/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# flow settings
# the floorplan's utilization setting and the signal layers must be the requirements'
set file [open flow/$level/floorplan.tcl]
set text [read $file]
close $file
if {[info exists starting_utilization($level)]} {
    if {![regexp -line {^set utilization ([0-9.]+)} $text -> setting]} {
        fail "flow/$level/floorplan.tcl sets no utilization"
    } elseif {abs(100.0 * $setting - $starting_utilization($level)) > 0.01} {
        fail "flow/$level/floorplan.tcl starts at [expr {100.0 * $setting}]% utilization, not $starting_utilization($level)%"
    }
}
set file [open flow/$level/setup.tcl]
set text [read $file]
close $file
if {![regexp -line {^set signal_layers M2-(M\d)} $text -> layer] || $layer ne $top_signal_layer($level)} {
    fail "flow/$level/setup.tcl does not route signals on M2 to $top_signal_layer($level)"
}

# utilization
# the starting figure counts every flop at the area of its scan flop, as the floorplan did
if {[info exists starting_utilization($level)]} {
    set start [odb::dbDatabase_create]
    odb::read_db $start $build/2_floorplan.odb
    set start_block [[$start getChip] getBlock]
    set scan_master [$start findMaster SDFHx1_ASAP7_75t_L]
    set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
    set area 0.0
    foreach inst [$start_block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
            continue
        }
        set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {[$master isSequential] && [string match DFF* [$master getName]]} {
            set cell_area $scan_area
        }
        set area [expr {$area + $cell_area}]
    }
    set start_core [$start_block getCoreArea]
    set percent [expr {100.0 * $area / ([$start_core dx] * double([$start_core dy]))}]
    if {abs($percent - $starting_utilization($level)) > 1.0} {
        fail [format "starting utilization %.1f%%, target %.1f%%" $percent $starting_utilization($level)]
    } else {
        note [format "starting utilization %.1f%%" $percent]
    }
}
# the top counts its own cells over the core outside the partitions
set area 0.0
set blocked 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {$level eq "isabelline_rtu" && [$master isBlock]} {
        set blocked [expr {$blocked + $cell_area}]
    } else {
        set area [expr {$area + $cell_area}]
    }
}
set percent [expr {100.0 * $area / ([$core dx] * double([$core dy]) - $blocked)}]
if {$percent > $placed_utilization_limit} {
    fail [format "placed utilization %.1f%% is over %.0f%%" $percent $placed_utilization_limit]
} else {
    note [format "placed utilization %.1f%%" $percent]
}

# macros: orientation, the side their pins face, and keep-outs
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks $inst
    }
}
if {![llength $blocks]} {
    fail "no macro or partition is placed"
}
foreach inst $blocks {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX MY R180}} {
        fail "$name is turned by 90 degrees ($orientation)"
        continue
    }
    set face [expr {$orientation in {R0 MX} ? "west" : "east"}]
    set wanted ""
    foreach {pattern kind side} $macro_faces($level) {
        if {$kind eq $master && [string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq ""} {
        fail "$name ($master) has no rule for the side its pins face"
    } elseif {$face ne $wanted} {
        fail "$name faces $face, not $wanted"
    }
}
# global placement is not legal yet and may stray into keep-outs, which detailed placement clears
set dbu [$tech getDbUnitsPerMicron]
set margin [expr {round(($keep_out($level) - 0.01) * $dbu)}]
if {$stage ne "7_place"} {
    note "keep-outs are judged on the placed database only"
    set blocks_to_check {}
} else {
    set blocks_to_check $blocks
}
foreach inst $blocks_to_check {
    set box [$inst getBBox]
    set zone [odb::Rect]
    $zone init [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    foreach other [$block getInsts] {
        if {$other eq $inst || [[$other getMaster] isBlock]} {
            continue
        }
        if {[overlaps [$other getBBox] $zone]} {
            fail "[$other getName] lies within $keep_out($level) um of [$inst getName]"
        }
    }
}

# channels of the top, and its 3:2 outline
if {$level eq "isabelline_rtu"} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    if {abs($aspect - 1.5) > 0.01} {
        fail [format "the die is %.1f by %.1f um, an aspect of %.3f and not 3:2" [um [$die dx]] [um [$die dy]] $aspect]
    }
    foreach inst $blocks {
        set box [$inst getBBox]
        set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}]]
        foreach other $blocks {
            set other_box [$other getBBox]
            if {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax] && [$other_box xMin] >= [$box xMax]} {
                lappend gaps [expr {[$other_box xMin] - [$box xMax]}]
            }
            if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] && [$other_box yMin] >= [$box yMax]} {
                lappend gaps [expr {[$other_box yMin] - [$box yMax]}]
            }
        }
        foreach gap $gaps {
            if {[um $gap] > $widest_channel + 0.001 && [um $gap] < 40.0} {
                fail [format "a channel beside %s is %.2f um wide" [$inst getName] [um $gap]]
            }
        }
    }
}

# pin sides and layers
set top_signal [[$tech findLayer $top_signal_layer($level)] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set routing_level [[$box getTechLayer] getRoutingLevel]
            if {$type in {POWER GROUND}} {
                if {$layer ne $top_supply_layer($level)} {
                    fail "supply pin $name is on $layer, not $top_supply_layer($level)"
                }
                continue
            }
            if {$routing_level > $top_signal} {
                fail "pin $name is on $layer, above $top_signal_layer($level)"
            }
            # the edge that the pin's shape touches
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set side ""
            if {[$box xMin] == [$die xMin]} {
                set side west
            } elseif {[$box xMax] == [$die xMax]} {
                set side east
            } elseif {[$box yMin] == [$die yMin]} {
                set side south
            } elseif {[$box yMax] == [$die yMax]} {
                set side north
            }
            if {$level eq "isabelline_rtu" && $side eq "south" && $x >= [$die xMax] - 100 * $dbu} {
                set side corner
            }
            set wanted ""
            foreach {patterns edge} $edges($level) {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set wanted $edge
                        break
                    }
                }
                if {$wanted ne ""} {
                    break
                }
            }
            if {$wanted eq ""} {
                fail "port $name has no rule for its edge"
            } elseif {$side ne $wanted} {
                fail "pin $name is [expr {$side eq {} ? {on no edge of the die} : \"on the $side edge\"}], not on the $wanted edge"
            }
        }
    }
}

# supply wires stay within their layers
set top_supply [[$tech findLayer $top_supply_layer($level)] getRoutingLevel]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_supply} {
                fail "supply wire of [$net getName] on [$layer getName], above $top_supply_layer($level)"
                break
            }
        }
    }
}

# scan chains, once they are stitched
# a chain runs from a scan_in port through the SI and QN pins of its scan flops to a scan_out port
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {!$scan_flops} {
    note "no scan flop yet, so no chain is checked"
} else {
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        set length 0
        set clocks {}
        set ended 0
        while {$net ne "NULL" && !$ended} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                    set flop [$iterm getInst]
                    incr length
                    lappend clocks [[[$flop findITerm CLK] getNet] getName]
                    set next [[$flop findITerm QN] getNet]
                    break
                }
            }
            if {$next eq "NULL"} {
                foreach other [$net getBTerms] {
                    if {[string match scan_out* [$other getName]]} {
                        set ended 1
                    }
                }
                break
            }
            set net $next
            if {$length > 100000} {
                break
            }
        }
        if {!$ended} {
            fail "the chain from [$bterm getName] reaches no scan_out port"
        }
        if {$length > $longest_chain} {
            fail "the chain from [$bterm getName] holds $length flops, over $longest_chain"
        }
        if {[llength [lsort -unique $clocks]] > 1} {
            note "the chain from [$bterm getName] passes [llength [lsort -unique $clocks]] clock nets"
        }
    }
}

if {$failures} {
    puts "CHECK FAIL: $failures problems in the floorplan of $level"
    exit 1
}
puts "CHECK PASS: floorplan of $level"
