source flow/openroad.tcl

read_physical
read_libraries SS
read_verilog $build/1_synth.v
link_design $top
read_constraints

# outline, rows and macros
source flow/$level/floorplan.tcl
set_layers
report_utilization

# keep-outs
# a placement blockage over each keep-out, where the tap cells below also cut the rows. detailed
# placement honours it, global placement does not
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($keep_out * $dbu)}]
foreach inst [block_instances] {
    set box [$inst getBBox]
    odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# taps
# rows are cut at the keep-out around each macro, and the taps stand 25 um apart so that no cell is more than 12.5 um from one
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $keep_out -halo_width_y $keep_out

save_stage 2_floorplan
