source flow/openroad.tcl
set_thread_count 1

# a netlist and estimated parasitics of one stage's database, for flat timing and the clock measure
# before the level has a routed database with extracted parasitics
set stage $::env(STAGE)
set database build/$level/$stage.odb
if {![file exists $database]} {
    puts "CHECK FAIL: missing database $database"
    exit 1
}
read_libraries SS
read_db $database
if {[regexp {cts|route|final} $stage]} {
    set ::clock_tree_built 1
}
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_layers

estimate_parasitics -placement -spef_file $build/$level.spef
write_verilog -remove_cells [list $tap_cell] $build/$level.v
puts "netlist: $build/$level.v, parasitics estimated from placement: $build/$level.spef"
