source flow/backend.tcl
# the final views go in views, the plan views on which the top is laid out in plan_views
set views_dir $build/views
if {[info exists ::env(VIEWS_DIR)]} {
    set views_dir $build/$::env(VIEWS_DIR)
}
file mkdir $views_dir

# one corner a session, because with several loaded every view gets the slow clock-to-output
set corner $::env(CORNER)
read_libraries $corner

# the routed level by default. an earlier stage has no routes, so its views are estimates that serve
# only to start the top early. from the clock tree on, they carry the tree's insertion, without which
# the top read 200 ps of false hold misses at the lanes' inputs from an untreed node cache
set stage final
if {[info exists ::env(VIEWS_STAGE)]} {
    set stage $::env(VIEWS_STAGE)
}
read_db $build/$stage.odb

# timing model
# its constraints leave out the drivers, which the model would count into every arc
set ::views 1
if {[regexp {^(9_cts|1[01]_|final)} $stage]} {
    set ::clock_tree_built 1
}
read_constraints
if {$stage eq "final"} {
    read_spef $build/parasitics/$corner.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib

# abstract and the constraints as applied
# the obstruction of each occupied layer spans the whole outline. the tool's box ends where the level's
# shapes end, which its routes to the edge pins move: the lane's final box reached 0.58 um nearer its
# south and north edges than its clock-tree box, so the top, laid out on the plan abstract, could route
# where the lane has wires
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set file [open $views_dir/$top.lef]
    set lines [split [read -nonewline $file] \n]
    close $file
    set obstruction 0
    set rewritten 0
    set out {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstruction 1
        } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
            set obstruction 0
        } elseif {$obstruction && [regexp {^(\s*)RECT\s} $line -> indent]} {
            set line $indent$outline
            incr rewritten
        }
        lappend out $line
    }
    if {$rewritten == 0} {
        error "views: no obstruction in the abstract $views_dir/$top.lef"
    }
    set file [open $views_dir/$top.lef w]
    puts $file [join $out \n]
    close $file
    write_sdc -no_timestamp $views_dir/$top.sdc
}
