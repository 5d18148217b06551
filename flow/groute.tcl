source flow/backend.tcl

load_clocked_stage 9_cts {SS FF}
source flow/$level/place.tcl
source flow/$level/cts.tcl
source flow/$level/route.tcl

# global route
# the congestion report marks each overflowed tile, so that the bank rows' crossings can be read from it.
# the few tiles left after the level's iterations are left to the detailed router
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build/reports/congestion.rpt -congestion_iterations $congestion_iterations \
    -allow_congestion -verbose
report_congestion_near_macros $build/reports/congestion.rpt
estimate_parasitics -global_routing

# the port budgets count from the register nearest the mean clock arrival, which the constraints pick
# from the session's arrivals, so they are read again once the routes give the wires
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -global_routing
report_stage 10_before_repair
tighten_input_budgets

# repair with routed parasitics
# each repair moves cells, and only the nets that the moves touch are routed again. FIRST_PASS=1 leaves
# all repair to the ECO stage after detailed routing, for a quick first pass: in the node cache,
# repair_design took 45 minutes here and repair_timing ran over 40 without finishing
if {!([info exists ::env(FIRST_PASS)] && $::env(FIRST_PASS))} {
    # a level may ask for a wider slew margin here than at placement (groute_slew_margin)
    if {![info exists groute_slew_margin]} {
        set groute_slew_margin $slew_margin
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $groute_slew_margin -cap_margin $cap_margin
    if {$test_ports_held} {
        set_case_analysis 0 [get_ports {scan_en test_mode}]
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_design.rpt
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_hold $hold_margin 40
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_timing.rpt
}
check_placement -verbose
global_connect

# the report reads the constraints' own budgets
if {[info exists input_budget_margin]} {
    read_constraints
    set_wire_rc -clock -layer $clock_wire_layer
}
estimate_parasitics -global_routing
save_stage 10_groute
report_clocked_stage 10_groute
