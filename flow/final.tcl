source flow/backend.tcl

# the routed stage, after the ECO stage where the level has one
set routed_stage 11_route
if {[info exists ::env(ROUTED_STAGE_$level)]} {
    set routed_stage $::env(ROUTED_STAGE_$level)
}
load_clocked_stage $routed_stage {SS TT FF}

# fill
# plain filler only, since decap cells placed after routing can break the spacing to wires
filler_placement $filler_cells
check_placement -verbose
global_connect

# database, DEF and netlist
# they are written before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $build/final.v

# parasitics
# the kit has one set of extraction rules, so every corner reads the same extraction
file mkdir $build/parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
    write_spef $build/parasitics/$corner.spef
}
foreach corner {SS TT FF} {
    read_spef -corner $corner $build/parasitics/$corner.spef
}

# the port budgets count from the register nearest the mean clock arrival, which the constraints pick
# from the arrivals in the session. read before any parasitics, they picked a gated slot-table register
# that the extraction puts 60 ps after the mean, so they are read again here
read_constraints
report_clocked_stage final
report_clock_slew
