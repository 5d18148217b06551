set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(FLOW_BUILD)]} {
    set build $::env(FLOW_BUILD)
}
set stage final
if {[info exists ::env(MAP_STAGE)]} {
    set stage $::env(MAP_STAGE)
}
read_db $build/$stage.odb
set block [ord::get_db_block]

proc is_buffer {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# the next stage of a chain from a net: an SI pin, a scan output or a pin of a partition, through any
# buffers and inverters that repair put in between
proc next_stage {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
            return [list partition "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {$depth > 12} {
        return {}
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set found [next_stage [$output getNet] [expr {$depth + 1}]]
                    if {[llength $found]} {
                        return $found
                    }
                }
            }
        }
    }
    return {}
}

# the scan output port that a partition's scan output drives, through the top's buffers
proc output_port {net depth} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [$bterm getName]
        }
    }
    if {$depth > 12} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    set found [output_port [$output getNet] [expr {$depth + 1}]]
                    if {$found ne ""} {
                        return $found
                    }
                }
            }
        }
    }
    return ""
}

# where each chain of a partition ends, from the partition's own map beside this level's build folder
proc partition_ends {master} {
    global build partition_maps
    if {![info exists partition_maps($master)]} {
        set path [file join [file dirname $build] $master scan_chains.csv]
        if {![file exists $path]} {
            puts "scan map: no chain map of $master at $path"
            exit 1
        }
        set ends {}
        set file [open $path]
        foreach line [split [read $file] \n] {
            set fields [split $line ,]
            if {[string match scan_in* [lindex $fields 1]]} {
                dict set ends [lindex $fields 1] [lindex $fields 2]
            }
        }
        close $file
        set partition_maps($master) $ends
    }
    return $partition_maps($master)
}

# the clock port behind buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set input NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                set input [$inst findITerm CLK]
                if {$input eq "NULL"} {
                    set input [$inst findITerm A]
                }
            }
        }
        if {$input eq "NULL"} {
            return unknown
        }
        set net [$input getNet]
    }
    return unknown
}

# chains from each scan input
set rows {}
set chained 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
    set flops {}
    set end {}
    while {1} {
        set found [next_stage $net 0]
        if {![llength $found]} {
            set end open
            break
        }
        lassign $found kind object
        if {$kind ne "flop"} {
            set end $object
            break
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
        if {[llength $flops] > 100000} {
            set end loop
            break
        }
    }
    incr chained [llength $flops]

    # the partition that holds the chain, and the scan output by which it leaves this level. a chain that
    # enters a partition leaves it by the scan output that the partition's own map gives
    set partition $level
    set output $end
    if {[regexp {^(.+)/(scan_in\[[0-9]+\])$} $end -> instance pin]} {
        set partition $instance
        set inst [$block findInst $instance]
        set ends [partition_ends [[$inst getMaster] getName]]
        set output ""
        if {[dict exists $ends $pin] && [regexp {^scan_out\[[0-9]+\]$} [dict get $ends $pin]]} {
            set iterm [$inst findITerm [dict get $ends $pin]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set output [output_port [$iterm getNet] 0]
            }
        }
        if {$output eq ""} {
            set output open
        }
    }
    if {[llength $flops]} {
        set clocks [lsort -unique [lmap flop $flops {clock_port [[$flop findITerm CLK] getNet]}]]
        lappend rows [list $index $end [llength $flops] [join $clocks " "] \
            [string map {\\ {}} [[lindex $flops 0] getName]] [string map {\\ {}} [[lindex $flops end] getName]] \
            $partition $output]
    } else {
        lappend rows [list $index $end 0 "" "" "" $partition $output]
    }
}

# flops on no chain
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr flops
    }
}

file mkdir $build/reports
set file [open $build/scan_chains.csv w]
puts $file "# generated by scripts/scan_map.tcl from $build/$stage.odb"
puts $file "level,scan_in,ends_at,length,clock,first_flop,last_flop,partition,scan_out"
foreach row [lsort -integer -index 0 $rows] {
    lassign $row index end length clock first last partition output
    puts $file [join [list $level "scan_in\[$index\]" $end $length $clock $first $last $partition $output] ,]
}
close $file
puts "scan map: $level, [llength $rows] scan inputs, $chained of $flops flops on chains"

# a map with an open chain or a flop on no chain is no map of this design
set open [expr {[llength [lsearch -all -index 1 $rows open]] + [llength [lsearch -all -index 7 $rows open]]}]
if {$open || $chained != $flops} {
    puts "scan map: $open chains reach no scan output, [expr {$flops - $chained}] flops are on no chain"
    exit 1
}
