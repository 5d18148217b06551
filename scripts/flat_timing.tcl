source scripts/load_levels.tcl

set report $build/flat_timing_${stage}_${mode}_$corner.txt

# every driver carries parasitics, so a partition read under a wrong path shows here. a driver without
# a load, such as a dummy load of a clock tree or an unused input port, has no wire to extract and is
# only listed. the placement estimate leaves the ideal clock nets out, so it is held to this only when
# extracted
proc has_load {name} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects $driver]
    }
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_full_name $pin] ne $name} {
            return 1
        }
    }
    return 0
}

with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
set unloaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    if {[has_load $name]} {
        lappend unannotated $name
    } else {
        lappend unloaded $name
    }
}
set dummies [llength [lsearch -all -glob $unloaded *clkload*]]
puts "[llength $unloaded] drivers without a load, $dummies of them dummy loads of the clock trees"
foreach name [lsearch -all -inline -not -glob $unloaded *clkload*] {
    puts "  no load: $name"
}
puts "[llength $unannotated] drivers with a load and without parasitics"
if {$stage eq "final" && [llength $unannotated]} {
    stop "$label: drivers without parasitics, the first [lindex $unannotated 0]"
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report

proc worst_path {side args} {
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack {*}$args] 0]
    if {$path eq ""} {
        return "no constrained path"
    }
    format "%.1f ps, %s to %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set failures 0
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts [format "%s: worst %s slack %.1f ps, total negative %.1f ps" $label $check $worst $total]
    puts "  worst path [worst_path $side]"
    if {$worst < 0} {
        incr failures
    }
}

# paths across each partition's ports, which the levels' own runs time only against their budgets
foreach name [lrange $levels 1 end] {
    foreach instance [get_cells -filter "ref_name == $name" *] {
        set ports [get_pins [get_full_name $instance]/*]
        foreach {check side} {setup max hold min} {
            puts "$label: across [get_full_name $instance], worst $check slack [worst_path $side -through $ports]"
        }
    }
}

if {![info exists ::clock_tree_built]} {
    puts "note: $stage has no clock tree, so clocks are ideal and hold is not judged by the tree"
}
if {$stage ne "final"} {
    puts "note: parasitics are the placement estimate of $stage, not an extraction"
}
if {$failures} {
    puts "CHECK FAIL: $label: negative slack, paths in $report"
    exit 1
}
puts "CHECK PASS: $label: no negative slack"
