source flow/backend.tcl
foreach name $partitions {
    check_plan_abstract build/$name/plan_views/$name.lef build/$name/views/$name.lef
}

# parasitics of the routed level
# extraction rewrites every net's wiring as ordered paths and drops the router's patches, after which the
# detailed router met 2.6 million violations and routed every net again. it therefore runs in a session
# of its own, and this session keeps the routed wires as the router wrote them
file mkdir $build/parasitics
set spef $build/parasitics/11_route.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $build/11_route.odb]} {
    exec [info nameofexecutable] -no_init -exit << [join [list \
        "source flow/backend.tcl" \
        "load_stage 11_route" \
        "extract_parasitics -ext_model_file \$platform/rcx_patterns.rules" \
        "write_spef $spef"] \n] >@ stdout 2>@ stderr
}

# the extracted parasitics stand on every net that the router made. nets that the stage makes get the
# placement's estimate, read first and then overwritten by the extraction on every other net: with no
# estimate at all, repair_design and repair_timing took a new net for one without wire (EST-0027), so a
# repeater put on the node cache's bist_cmd_data made a path with 82.5 ps of hold read short of it, and
# a BUFx2 at the top drove 167 um alone, 447.7 ps at its load (design review, DR28)
load_clocked_stage 11_route {SS TT FF}
estimate_parasitics -placement
foreach corner {SS TT FF} {
    read_spef -corner $corner $spef
}

# the port budgets' reference register is picked again from the extracted arrivals (final stage)
read_constraints
source flow/$level/place.tcl
source flow/$level/cts.tcl
source flow/$level/route.tcl
report_clocked_stage 12_before_eco
report_clock_slew
tighten_input_budgets

# cells before repair, by name, with their master and place
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# signal wires
# the ECO route routes every signal net again from its guides, so their wires go here already. with
# them kept, repair_design stopped with RSZ-0074 (a global route that reaches only some pins of a net)
# on a new net of the lane with clock clusters each time that the last was left out; without them it
# repaired 17 nets. why the wires spoil those routes was not traced. the timing keeps the extracted parasitics read above. clock nets keep their wires
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco: wires of $cleared signal nets cleared"

# repeaters on the input paths, for a level that repairs inputs against a tighter budget (flow/eco_inputs.tcl)
if {[info exists input_budget_margin]} {
    source flow/eco_inputs.tcl
    unbuffer_input_paths
}

global_route -start_incremental
if {[info exists input_budget_margin]} {
    restore_input_repeaters
}

# clock pin slew
# a leaf net whose far registers are over the specification's 60 ps gets a second buffer for the loads
# within 15 um of them, placed at their centre. the limit applies at the typical corner, and it is
# met here at the slowest one loaded, about 5 ps worse. where those loads are three quarters of the net
# or more, a buffer in front of them only adds a stage: 30 of the 31 loads of a node-cache leaf net
# 94 um tall behind a BUFx12f came out at 107.3 ps (Node cache at the crossbar's width). such a net
# driven by a buffer is cut into parts within the leaf reach instead, and each part but the one nearest
# the buffer gets a copy of it, on the same input net
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set leaf_reach 40.0

# a leaf net's loads in parts whose box is at most the reach in width and height together, by halving
# the longer side of the box at the median load
proc leaf_parts {iterms reach} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] < 2 || $width + $height <= $reach} {
        return [list $iterms]
    }
    set order [lsort -integer -indices [expr {$width >= $height ? $xs : $ys}]]
    set half [expr {[llength $iterms] / 2}]
    set low [lmap index [lrange $order 0 $half-1] {lindex $iterms $index}]
    set high [lmap index [lrange $order $half end] {lindex $iterms $index}]
    concat [leaf_parts $low $reach] [leaf_parts $high $reach]
}

proc centre_of_part {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        set x [expr {$x + $inst_x / double([llength $iterms])}]
        set y [expr {$y + $inst_y / double([llength $iterms])}]
    }
    list $x $y
}

set cut_nets {}
set slow_nets [dict create]
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 60.0} {
        dict lappend slow_nets [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
set split 0
dict for {name slow} $slow_nets {
    set net [get_nets -of_objects [lindex $slow 0]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set group {}
    set x_sum 0
    set y_sum 0
    foreach load $loads {
        lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
        foreach far $slow {
            lassign [[[sta::sta_to_db_pin $far] getInst] getLocation] far_x far_y
            if {abs($x - $far_x) + abs($y - $far_y) <= 15 * $dbu} {
                lappend group $load
                incr x_sum $x
                incr y_sum $y
                break
            }
        }
    }
    set leaf [[sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction == output"]] getInst]
    if {4 * [llength $group] >= 3 * [llength $loads] && [string match BUF* [[$leaf getMaster] getName]]} {
        set leaf_net [[$leaf findITerm Y] getNet]
        set input_net [[$leaf findITerm A] getNet]
        set parts [leaf_parts [lmap load $loads {sta::sta_to_db_pin $load}] [expr {$leaf_reach * $dbu}]]
        lassign [$leaf getLocation] leaf_x leaf_y
        set nearest inf
        foreach part $parts {
            lassign [centre_of_part $part] x y
            set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$distance < $nearest} {
                set nearest $distance
                set kept $part
            }
        }
        foreach part $parts {
            if {$part eq $kept} {
                continue
            }
            set copy [odb::dbInst_create $block [$leaf getMaster] clkbuf_eco_$split]
            set copy_net [odb::dbNet_create $block clknet_eco_$split]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect $input_net
            [$copy findITerm Y] connect $copy_net
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $copy_net
            }
            lassign [centre_of_part $part] x y
            $copy setLocation [expr {round($x)}] [expr {round($y)}]
            $copy setPlacementStatus PLACED
            puts [format "eco: %d of the %d loads of %s behind clkbuf_eco_%d, a copy of its buffer, at (%.1f, %.1f)" \
                [llength $part] [llength $loads] $name $split [expr {$x / $dbu}] [expr {$y / $dbu}]]
            incr split
        }
        lappend cut_nets $leaf_net
        continue
    }
    if {[llength $group] == [llength $loads]} {
        puts "eco: every load of $name is near one over the clock slew limit, so the net is left as it is"
        continue
    }
    set x [expr {$x_sum / [llength $group] / double($dbu)}]
    set y [expr {$y_sum / [llength $group] / double($dbu)}]
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -net $net -load_pins $group \
        -location [list $x $y] -buffer_name clkbuf_eco_$split -net_name clknet_eco_$split
    puts [format "eco: %d of the %d loads of %s behind clkbuf_eco_%d at (%.1f, %.1f)" \
        [llength $group] [llength $loads] $name $split $x $y]
    incr split
}

# setup inside the level
# a level that asks for it gets setup repair by sizing and threshold swaps. new buffers need guides that
# the routed nets lack (RSZ-0075), so rebuffering is left out
if {[info exists eco_setup_repair] && $eco_setup_repair} {
    repair_timing -setup -setup_margin $eco_setup_repair_margin -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -repair_tns 100
}

# clock skew at the input paths' registers, for the same levels (flow/eco_inputs.tcl)
if {[info exists input_budget_margin]} {
    skew_input_registers
}

# setup at the output ports
# repair_timing stops here with RSZ-0074 on an output port's net, whose guides do not reach the port. an
# output port is driven through an inverter and a buffer from a scan flop's QN, which alone drives the
# wire across, so a flop on a failing output path grows a size at a time while that helps. the route that
# follows moves these paths too: the node cache's busy output read no miss here on the first release
# build and came out at -0.4 ps, so every output path under a margin counts
set eco_output_margin 10
set output_paths {}
foreach path [find_timing_paths -path_delay max -slack_max $eco_output_margin -group_path_count 1000 \
    -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set startpoint [get_property $path startpoint]
    if {[$endpoint is_top_level_port] && ![$startpoint is_top_level_port]} {
        lappend output_paths [list $endpoint [get_cells -of_objects $startpoint] [get_property $path slack]]
    }
}
foreach entry $output_paths {
    lassign $entry endpoint flop slack
    foreach strength {2 3 4} {
        set previous [get_property $flop ref_name]
        if {![regexp {^SDFHx[123]_ASAP7_75t_(\w+)$} $previous -> flavour]} {
            break
        }
        replace_cell $flop SDFHx${strength}_ASAP7_75t_$flavour
        set now [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
        if {$now <= $slack} {
            replace_cell $flop $previous
            break
        }
        set slack $now
        if {$slack >= $eco_output_margin} {
            break
        }
    }
    puts [format "eco: %s at %s, %.1f ps" [get_full_name $flop] [get_property $flop ref_name] $slack]
}

# slew, capacitance and hold
# the hold margin is the flow's own, and every corner loaded is repaired. a partition's functional mode
# holds the test ports by case analysis, under which repair_design leaves their nets alone, so the case
# is lifted for this repair and the slew repair after it: the clock-gate clones on scan_en had slews of 408 ps
# a level that bounds its wires between repeaters keeps the bound here: on the top's first release build,
# with estimates for its new nets, the stage put a BUFx16f beside the BUFx12f or BUFx16f that drove each
# of four nets of 157 to 169 um, which left the wire as long as it was
unset_case_analysis [get_ports {scan_en test_mode}]
set wire_args {}
if {[info exists max_wire_length]} {
    set wire_args [list -max_wire_length $max_wire_length]
}
repair_design -slew_margin 10 -cap_margin 10 {*}$wire_args

# slew on the extracted wires
# repair_design leaves pins between the limit less its margin and the limit: in the lane's ECO stage of
# the build with clock clusters, the loads of eight drivers were still at up to 305 ps after it. the driver
# of each such pin grows a size at a time within its family, while that lowers the pin's slew. the net
# is unchanged, so it keeps its extracted parasitics. only the kit's cells count: a partition's view
# gives its pins no slew limit, and the top's dispatch nets reach the lanes' pins at up to 555 ps on
# its seventh build, where a larger driver gained 10 ps. nets that repair_design has just made have no
# parasitics here (EST-0027), so a weak buffer that it puts far from its load is not seen: on the
# seventh build, wire3063 (BUFx2) drove a repeater 160 um away, whose input then read 369 ps at SS
set eco_slew_target [expr {320.0 * 0.9}]
set slow_pins [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $eco_slew_target && [string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 1} {
            dict lappend slow_pins [get_full_name [get_cells -of_objects $driver]] $pin
        }
    }
}
set unsized {}
proc worst_slew {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]
}
dict for {name pins} $slow_pins {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    # the kit's delay cells are left as they are, since each of them is a family of one size
    if {![regexp {^([A-Z0-9]+)x([0-9p]+f?)_ASAP7_75t_(\w+)$} $master -> family size flavour] || [string match HB* $family]} {
        puts [format "eco: %s (%s) drives pins at %.1f ps and has no larger size" $name $master [worst_slew $pins]]
        continue
    }
    # each corner's library has the cell, so sizes are kept by name
    set sizes [dict create]
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    foreach lib_cell [get_lib_cells */${family}x*_ASAP7_75t_$flavour] {
        if {![get_property $lib_cell dont_use] && [get_property $lib_cell area] > $area} {
            dict set sizes [get_property $lib_cell name] [get_property $lib_cell area]
        }
    }
    # the driver's own inputs count too, since a larger driver loads its fan-in more
    set judged [concat $pins [get_pins -of_objects $cell -filter "direction == input"]]
    set slew [worst_slew $judged]
    set first [worst_slew $pins]
    foreach entry [lsort -real -index 1 [lmap {size_name size_area} $sizes {list $size_name $size_area}]] {
        set previous [get_property $cell ref_name]
        replace_cell $cell [lindex $entry 0]
        set now [worst_slew $judged]
        if {$now >= $slew} {
            replace_cell $cell $previous
            break
        }
        set slew $now
        if {$slew <= $eco_slew_target} {
            break
        }
    }
    puts [format "eco: %s from %s to %s, its loads' worst slew from %.1f to %.1f ps" $name $master \
        [get_property $cell ref_name] $first [worst_slew $pins]]
    if {[worst_slew $pins] > $eco_slew_target} {
        lappend unsized [list $name $pins]
    }
}

# loads that no size of their driver brings under the target
# such loads are cut into parts within the reach of a leaf net, each behind a new buffer at its centre on
# the driver's net, so that the driver sees one pin in place of each part. on the node cache's fifth
# release build, the 19 scan-enable loads of 12 clock-gate copies lay up to 116 um from one BUFx16f,
# which had no better size, and read up to 365.5 ps at SS on the routed wires. a part of one load is
# left as it is, since a buffer beside the load would leave the long wire ahead of it
set eco_split_buffer BUFx6f_ASAP7_75t_R
set eco_split_reach 40.0
set split_loads 0
foreach entry $unsized {
    lassign $entry name pins
    set net [get_nets -of_objects [lindex $pins 0]]
    set by_iterm [dict create]
    foreach pin $pins {
        dict set by_iterm [sta::sta_to_db_pin $pin] $pin
    }
    foreach part [leaf_parts [dict keys $by_iterm] [expr {$eco_split_reach * $dbu}]] {
        if {[llength $part] < 2} {
            puts "eco: [get_full_name [dict get $by_iterm $part]] is the only slow load in its part, left as it is"
            continue
        }
        lassign [centre_of_part $part] x y
        set x [expr {$x / $dbu}]
        set y [expr {$y / $dbu}]
        insert_buffer -buffer_cell $eco_split_buffer -net $net \
            -load_pins [lmap iterm $part {dict get $by_iterm $iterm}] -location [list $x $y] \
            -buffer_name slew_eco_$split_loads -net_name slew_eco_net_$split_loads
        puts [format "eco: %d of the slow loads of %s behind slew_eco_%d at (%.1f, %.1f)" [llength $part] \
            $name $split_loads $x $y]
        incr split_loads
    }
}
puts "eco: $split_loads buffers for loads that no size of their driver brought under [format %.1f $eco_slew_target] ps"
if {$test_ports_held} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}
# a level may ask for a wider hold margin here (eco_hold_margin), where the routes that follow move
# its hold
if {[info exists eco_hold_margin]} {
    set hold_margin $eco_hold_margin
}
# hold repair keeps 25 ps of setup slack on every path that it delays, for the route of every signal
# net that follows
set eco_setup_margin 25
repair_hold $hold_margin $eco_setup_margin

# hold short of the margin
# repair_timing stops at the node buffer's inputs with RSZ-0064, though their setup slack is over 100 ps,
# and leaves paths between zero and the margin, which the route of every signal net then takes below
# zero: the lane's dispatch inputs came out at -1.3 ps at FF. each net with loads short of the margin
# gets a buffer in front of them, which grows a size at a time while hold is short of the margin, as
# long as setup keeps the setup margin below. the new nets have no wires here, and with a positive
# slack as the bound the routed wires took the rest of it at 2,182 endpoints (ECO stage on the routed
# lane)
set delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
    HB4xp67_ASAP7_75t_R}
set misses [dict create]
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
    -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} {
        dict lappend misses [get_full_name [get_nets -of_objects $pin]] $pin
    }
}
# a delay cell that would leave a path under the setup margin comes out again, and its hold miss stays
# for the stage that caused it
proc setup_slack {pins} {
    tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]
}

proc remove_delay_cell {pins} {
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

unset_dont_use [get_lib_cells */HB*]
set mended {}
set refused 0
dict for {name pins} $misses {
    set index [llength $mended]
    if {[setup_slack $pins] < $eco_setup_margin} {
        incr refused
        continue
    }
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pins -buffer_name hold_eco_$index \
        -net_name hold_eco_net_$index
    if {[setup_slack $pins] < $eco_setup_margin} {
        remove_delay_cell $pins
        incr refused
        continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
    lappend mended [list [get_full_name [get_cells -of_objects $driver]] $pins]
}
foreach size [lrange $delay_cells 1 end] {
    set grown {}
    foreach entry $mended {
        lassign $entry cell pins
        if {[tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]] < $hold_margin} {
            lappend grown $entry [get_property [get_cells $cell] ref_name]
            replace_cell $cell $size
        }
    }
    foreach {entry previous} $grown {
        lassign $entry cell pins
        if {[tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]] < $eco_setup_margin} {
            replace_cell $cell $previous
        }
    }
}
set_dont_use [get_lib_cells */HB*]
puts "eco: [llength $mended] delay cells for the paths that repair_timing left short of the hold margin at [dict size $misses] nets, none at $refused nets whose setup slack is under $eco_setup_margin ps"

# legalize
# only new and resized cells move, so that the other cells keep their wires
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && \
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# nets whose pins changed or moved lose their wires, and only they are routed again
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
# a cut leaf net keeps its buffer and some of its loads, and the loads that left it are unchanged cells
foreach net $cut_nets {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts [format "eco: %d cells new or changed, %d nets routed again" $changed [dict size $touched]]
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_eco.rpt
global_connect

save_stage 12_eco
