set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set stage final
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}
source flow/setup.tcl
suppress_msg 1212 1111 1140

proc stop {message} {
    puts "CHECK FAIL: $message"
    exit 1
}

proc need {path} {
    if {![file exists $path]} {
        stop "missing $path"
    }
    return $path
}

# CHECK_VIEWS names a folder laid out as build/ is, whose final views are read in place of the flow's.
# it lets views written again outside the flow be checked while the flow's own are in use
set views build
if {[info exists ::env(CHECK_VIEWS)]} {
    set views $::env(CHECK_VIEWS)
}

# the routed levels give their own netlists and extracted parasitics. an earlier stage is read from the
# netlist and placement estimate that scripts/stage_netlist.tcl wrote
proc netlist_of {name} {
    global stage views
    if {$stage eq "final"} {
        return [need $views/$name/final.v]
    }
    return [need build/checks/views/$stage/$name.v]
}

proc parasitics_of {name} {
    global stage corner views
    if {$stage eq "final"} {
        return [need $views/$name/parasitics/$corner.spef]
    }
    return [need build/checks/views/$stage/$name.spef]
}

# the top is read flat, linked with every partition's netlist
set levels [list $level]
if {$level eq "isabelline_rtu"} {
    lappend levels rtu_lane rtu_node_cache
}

foreach lib [kit_libs $corner] {
    read_liberty [need $lib]
}
foreach name {fakeram7_64x256 fakeram_32x46 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty [need $platform/lib/NLDM/$name.lib]
}
foreach name $levels {
    puts "reading [netlist_of $name] and [parasitics_of $name]"
    read_verilog [netlist_of $name]
}
if {![link_design $level]} {
    stop "$level does not link"
}

# each partition's parasitics go under every instance of it
read_spef [parasitics_of $level]
foreach name [lrange $levels 1 end] {
    set instances [get_cells -quiet -filter "ref_name == $name" *]
    if {![llength $instances]} {
        stop "no instance of $name in $level"
    }
    foreach instance $instances {
        read_spef -path [get_full_name $instance] [parasitics_of $name]
    }
}

# the level's own constraints in the mode. the macros inside the partitions keep the 10% derate of a
# typical-only view, which their own constraints set and the top's do not
set ::SIGNOFF_MODE $mode
if {[regexp {cts|route|final} $stage]} {
    set ::clock_tree_built 1
}
set sdc_file constraints/$level.sdc
read_sdc [need $sdc_file]
# OpenSTA passes no clock edge through an ICG whose SE is held at one, which would leave every register
# behind a clock gate without a clock in shift mode. scan_en is left free instead, which times the
# functional paths as well at the shift period
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
set macros [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram_32x46 */fakeregfile_64x64 */fakeregfile_128x64}]
if {[llength $macros]} {
    set_timing_derate -early 0.90 -cell_delay $macros
    set_timing_derate -late 1.10 -cell_delay $macros
}
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
set label "$level $stage $mode $corner"
