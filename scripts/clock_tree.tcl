source scripts/load_levels.tcl

# targets of the requirements
set insertion_limit 595.0
set skew_limit 100.0
set slvt_limit 35.0

# a partition read alone is held to its share of the clock budget (Floorplan, Clocking): every sink
# inside one window after its clock pin, the same window for both partitions
set window {}
if {$level ne "isabelline_rtu"} {
    set window [dict get {SS {250.0 315.0} FF {170.0 215.0}} $corner]
}

set failures 0
proc over {message} {
    global failures
    incr failures
    if {$failures <= 20} {
        puts "over: $message"
    }
}

# insertion and skew from the late arrival at every register and macro clock pin, in the level's
# partitions too when it is read flat
set listing [open $build/clock_tree_${level}_${stage}_${mode}_$corner.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [all_registers -clock $name -clock_pins]
    if {![llength $sinks]} {
        continue
    }
    set arrivals {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            over "$name reaches [get_full_name $pin] with no arrival"
            continue
        }
        lappend arrivals [list [get_full_name $pin] $arrival]
        puts $listing [format "%s %s %.1f" $name [get_full_name $pin] $arrival]
    }
    if {![llength $arrivals]} {
        continue
    }
    set arrivals [lsort -real -index 1 $arrivals]
    lassign [lindex $arrivals 0] early_pin early
    lassign [lindex $arrivals end] late_pin late
    set skew [expr {$late - $early}]
    puts [format "%s: %s at %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $label $name [llength $arrivals] $early $late $skew]
    puts "  earliest $early_pin, latest $late_pin"
    if {[llength $window]} {
        lassign $window window_early window_late
        if {$early < $window_early || $late > $window_late} {
            over [format "%s arrives %.1f to %.1f ps, window %.0f to %.0f ps" $name $early $late $window_early $window_late]
        }
    }
    if {$late > $insertion_limit} {
        over [format "%s insertion %.1f ps, limit %.0f ps" $name $late $insertion_limit]
    }
    if {$skew > $skew_limit} {
        over [format "%s skew %.1f ps, limit %.0f ps" $name $skew $skew_limit]
    }
}
close $listing

# slew at every pin of the clock tree, where the constraints limit slew on clock paths
# the tree is traced from each clock's source through every cell that is not a register or macro,
# and through the partitions' clock ports
proc clock_tree_pins {} {
    set found {}
    set seen [dict create]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend nets [get_nets [get_full_name $source]]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach pin [get_pins -quiet -of_objects $net] {
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_hierarchical]} {
                lappend nets [get_nets $name]
                continue
            }
            lappend found $pin
            if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
                continue
            }
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                lappend found $output
                set next [get_nets -quiet -of_objects $output]
                if {$next ne "" && $next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return $found
}

set sdc [open $sdc_file]
set slew_limit ""
foreach line [split [read $sdc] \n] {
    if {[regexp {^\s*set_max_transition\s.*-clock_path} $line] && [regexp {\s([0-9.]+)(\s|$)} $line -> value]} {
        set slew_limit $value
    }
}
close $sdc
if {$slew_limit eq ""} {
    puts "note: $sdc_file sets no slew limit on clock paths, so clock slew is left to sign-off"
} else {
    set worst 0
    set count 0
    foreach pin [clock_tree_pins] {
        set slew [get_property $pin slew_max]
        incr count
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $slew_limit} {
            over [format "clock slew %.1f ps at %s, limit %s ps" $slew [get_full_name $pin] $slew_limit]
        }
    }
    puts [format "%s: clock slew at most %.1f ps over %d clock tree pins (%s), limit %s ps" $label $worst $count $worst_pin $slew_limit]
}

# share of SLVT cells among the standard cells, every partition instance counted
set cells 0
set slvt 0
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
if {!$cells} {
    stop "$level has no standard cell"
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "%s: %d of %d cells SLVT, %.1f%%" $label $slvt $cells $share]
if {$share > $slvt_limit} {
    over [format "SLVT share %.1f%%, limit %.0f%%" $share $slvt_limit]
}

if {$failures} {
    puts "CHECK FAIL: $label: $failures clock tree figures over their limits"
    exit 1
}
puts "CHECK PASS: $label: clock tree within its limits"
