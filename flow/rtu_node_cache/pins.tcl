set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_top [expr {[$die yMax] / double($dbu)}]

# west edge, each lane's ports level with the lane's own across the central channel
# a lane's node_X port meets laneI_X here, so each goes on the lane's layer at the height that the
# lane's pin has in the top, and every wire crosses the channel straight
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db build/rtu_lane/4_pins.odb
set lane_block [[$lane_db getChip] getBlock]
set lane_height [expr {[[$lane_block getDieArea] dy] / double($dbu)}]
set offsets [lane_offsets $lane_height]
set placed 0
foreach bterm [$lane_block getBTerms] {
    if {![regexp {^node_(.*)$} [$bterm getName] -> suffix] || [string match wake_* $suffix]} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set size [list [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach offset $offsets lane {0 1 2 3} {
        place_pin -pin_name lane${lane}_$suffix -layer $layer -location [list 0 [expr {$offset + $y}]] \
            -pin_size $size -force_to_die_boundary
        incr placed
    }
}
puts "pins: $placed lane pins level with the lanes'"

# port registers
# every flop that a lane port reaches through at most two gates of one or two inputs stands in a column at the
# west edge, in a free place of the row nearest its pin, and stays there through global placement. the
# port budget leaves 250 ps inside the partition, and the placer, driven by wire length, put lane 0's
# response registers midway to the banks (-70 ps at its output pins)
proc port_beyond {net from depth} {
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    if {$depth == 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$inst eq $from || [$master isSequential] || [$master isBlock]} {
            continue
        }
        set pins {}
        foreach other [$inst getITerms] {
            if {$other ne $iterm && [$other getNet] ne "NULL" \
                && (([$iterm isOutputSignal] && [$other isInputSignal]) || ([$iterm isInputSignal] && [$other isOutputSignal]))} {
                lappend pins $other
            }
        }
        if {[llength $pins] > 2} {
            continue
        }
        foreach other $pins {
            set found [port_beyond [$other getNet] $inst [expr {$depth - 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set column_width 8.64
set block [ord::get_db_block]
set core [$block getCoreArea]
set column_west [$core xMin]
set column_east [expr {$column_west + round($column_width * $dbu)}]
set row_height [expr {round(0.27 * $dbu)}]
set orients [dict create]
foreach row [$block getRows] {
    dict set orients [expr {([lindex [$row getOrigin] 1] - [$core yMin]) / $row_height}] [$row getOrient]
}
set taken [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box xMin] < $column_east} {
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend taken [expr {($y - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
        }
    }
}
set fixed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
    }
    set port ""
    foreach pin {D QN} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set port [port_beyond [$iterm getNet] $inst 2]
        }
        if {$port ne "" && [string match lane* [$port getName]]} {
            break
        }
        set port ""
    }
    if {$port eq ""} {
        continue
    }
    set box [$port getBBox]
    set row [expr {int((([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $row_height)}]
    set width [[$inst getMaster] getWidth]
    set done 0
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
        set candidate [expr {$row + $step}]
        set x $column_west
        set spans [expr {[dict exists $taken $candidate] ? [lsort -integer -index 0 [dict get $taken $candidate]] : {}}]
        foreach span $spans {
            lassign $span low high
            if {$x + $width <= $low} {
                break
            }
            set x [expr {max($x, $high)}]
        }
        if {$x + $width <= $column_east && [dict exists $orients $candidate]} {
            set y [expr {[$core yMin] + $candidate * $row_height}]
            $inst setOrient [dict get $orients $candidate]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend taken $candidate [list $x [expr {$x + $width}]]
            incr fixed
            set done 1
            break
        }
    }
    if {!$done} {
        error "no place in the port column for [$inst getName] by [$port getName]"
    }
}
puts "pins: $fixed port registers in the west column"

# the wake goes to every lane, so it leaves from the middle of the west edge, next to the clock
set middle [expr {$die_top / 2.0}]
set_io_pin_constraint -region left:[expr {$middle - 4.0}]-[expr {$middle + 4.0}] -pin_names [port_names wake_*]
place_pin -pin_name clk -layer M6 -location [list 0 $middle] -pin_size {0.064 0.032} -force_to_die_boundary

# north edge, under the tile's L1 ports
set_io_pin_constraint -region top:* -pin_names [port_names l1_*]
foreach bus {l1_req_addr l1_fill_data} {
    set_io_pin_constraint -group -order -pin_names [lsort -dictionary [port_names $bus*]]
}

# south edge, towards the registers, reset pipeline and BIST controllers in the top's south strip
set_io_pin_constraint -region bottom:* -pin_names [port_names {rst_n invalidate busy bist_* scan_* test_mode}]

# scan inputs drive nothing until the chains are stitched, and the pin placer keeps such a port to its
# region only as part of a group
set_io_pin_constraint -group -order -pin_names [lsort -dictionary [port_names scan_in*]]

place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks
