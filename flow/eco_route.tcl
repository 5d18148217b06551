source flow/openroad.tcl

# detailed route after the ECO stage
# the routed database is read without timing views, since the router alone takes about 12 GB here.
# ROUTE_ITERATIONS stops it after that many passes, as in the routing stage
read_db $build/12_eco.odb
set_layers

# every signal net is routed again along its kept guides
# a route of the touched nets alone stopped with DRT-1231 at pins of unchanged cells beside new cells,
# on different pins in each of three attempts. the clock nets keep their wires, since the tree was
# balanced on them and the ECO stage has already cleared the ones that it touched
set cleared 0
set kept 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        incr kept
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco route: wires of $cleared nets cleared, $kept clock nets kept"
set route_args {}
if {[info exists ::env(ROUTE_ITERATIONS)]} {
    set route_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}
detailed_route -output_drc $build/reports/eco_drc.rpt -output_maze $build/eco_maze.log -verbose 1 {*}$route_args
check_antennas -report_file $build/reports/eco_antennas.txt

save_stage 13_eco_route
