set top rtu_node_cache
set rtl_files [lsort [glob -nocomplain rtl/common/*.sv rtl/node_cache/*.sv]]
set macros {fakeram7_64x256 fakeram_32x46}

# routing layers
set signal_layers M2-M6
set clock_layers M4-M6
