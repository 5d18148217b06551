source flow/backend.tcl

load_clocked_stage 10_groute {SS FF}

# detailed route, on the level's own layers
# ROUTE_ITERATIONS stops the router after that many passes, for a first pass whose leftover violations
# are then reported; by default it runs until it converges
set route_args {}
if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set route_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/route_maze.log -verbose 1 {*}$route_args
check_antennas -report_file $build/reports/antennas.txt

save_stage 11_route
