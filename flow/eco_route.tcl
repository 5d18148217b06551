source flow/openroad.tcl

# detailed route of the nets that the ECO stage touched
# the routed database is read without timing views, since the router alone takes about 12 GB here.
# nets that kept their wires count as routed, and the router's first three passes route only the others.
# ROUTE_ITERATIONS stops it after that many passes, as in the routing stage
read_db $build/12_eco.odb
set_layers
set route_args {}
if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set route_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}
detailed_route -output_drc $build/reports/eco_drc.rpt -output_maze $build/eco_maze.log -verbose 1 {*}$route_args
check_antennas -report_file $build/reports/eco_antennas.txt

save_stage 13_eco_route
