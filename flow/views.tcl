source flow/openroad.tcl
file mkdir $build/views

# one corner a session, because with several loaded every view gets the slow clock-to-output
set corner $::env(CORNER)
read_libraries $corner
read_db $build/7_place.odb

# timing model
# its constraints leave out the drivers, which the model would count into every arc
set ::views 1
read_constraints
estimate_parasitics -placement
write_timing_model -library_name ${top}_$corner $build/views/${top}_$corner.lib

# abstract
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
}
