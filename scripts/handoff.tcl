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

# the constraints as sign-off applies them in this mode, with every reference register resolved, for
# tools that lack the clock arrival procedures that the SDC sources
file mkdir [file dirname $output]
write_sdc -no_timestamp $output
puts "handoff: $level $mode constraints written to $output"
