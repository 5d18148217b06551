source flow/openroad.tcl

load_stage 6_resize
source flow/$level/place.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage 7_place
report_stage 7_place
