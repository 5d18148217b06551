set top rtu_lane
set rtl_files [lsort [glob -nocomplain rtl/common/*.sv rtl/lane/*.sv]]
set macros {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}


# routing layers
set signal_layers M2-M6
set clock_layers M4-M6
