source flow/openroad.tcl

# violations left by the ECO route
# the ECO route of the top's second release build ended its passes with one M4 spacing violation,
# between a new repeater's net and the node cache's outline, which eleven passes of the router's own
# repair did not move. each net that the router's report names loses its wires here and is routed again
# along its kept guides, with every other wire in place. a level whose ECO route ended clean passes
# through unchanged
read_db $build/13_eco_route.odb
set_layers

set report $build/reports/eco_drc.rpt
if {![file exists $report]} {
    error "drc repair: the ECO route's report $report is missing"
}
set names {}
set violations 0
set file [open $report]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
    if {[regexp {^\s*srcs:} $line]} {
        foreach token [regexp -all -inline {net:\S+} $line] {
            lappend names [string range $token 4 end]
        }
    }
}
close $file
set names [lsort -unique $names]

set block [ord::get_db_block]
set cleared {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "drc repair: the report names net $name, which the database lacks"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        lappend cleared $name
    }
}
puts "drc repair: $violations violations in the ECO route's report, wires of [llength $cleared] nets cleared: $cleared"

if {[llength $cleared] > 0} {
    set route_args {}
    if {[info exists ::env(ROUTE_ITERATIONS)]} {
        set route_args [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
    }
    detailed_route -output_drc $build/reports/drc_repair.rpt -output_maze $build/drc_repair_maze.log -verbose 1 \
        {*}$route_args
    check_antennas -report_file $build/reports/drc_repair_antennas.txt
}

save_stage 14_drc_repair
