# the constraints of one mode as sign-off applies them, with every port budget resolved against the
# routed clock tree, for tools that do not have the project's clock arrival procedures
source flow/backend.tcl
set mode $::env(MODE)
set output $::env(HANDOFF_SDC)

read_libraries SS
read_db $build/final.odb

# the reference register of the port budgets is the one nearest the mean clock arrival on the extracted
# wires, so the parasitics are read before the constraints
read_spef $build/parasitics/SS.spef
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_constraints

file mkdir [file dirname $output]
write_sdc -no_timestamp $output
puts "handoff: $level $mode constraints written to $output"
