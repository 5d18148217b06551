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
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    write_sdc -no_timestamp $views_dir/$top.sdc
}
