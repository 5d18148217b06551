set top isabelline_rtu
set rtl_files [lsort [glob -nocomplain rtl/common/*.sv rtl/lane/*.sv rtl/node_cache/*.sv rtl/top/*.sv]]

# the partitions stand as their placed abstracts
set partitions {rtu_lane rtu_node_cache}

# routing layers
# M7 is the only layer that crosses a partition, and M8 and M9 carry power
set signal_layers M2-M7
set clock_layers M4-M7
# its clock wires are estimated on M7, the more resistive of the two layers that the trunk takes
set clock_wire_layer M7

# the top keeps its modules, so that the floorplan can find each module's cells by name
set flatten 0

# the top's flow constraints leave scan_en and test_mode free, so that hold repair times the shift paths
# from scan_en too. held low after the repairs, they left scan_en into the AXI4-Lite slave 42 ps short of
# hold at SS (Fourth build, lanes on M6's track period)
set test_ports_held 0
