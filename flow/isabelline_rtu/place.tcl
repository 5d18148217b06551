# global placement
# it starts from the places that the floorplan gave the top's own cells
set density 0.60
set padding 1
# the seeded places may already lie under the placer's usual 10% overflow, which with the narrower lanes
# ended it at iteration 0 and left repair 20,000 buffers to insert, so it runs on to 3%
set global_args {-skip_initial_place -overflow 0.03}

# repair
# the nets from the central channel to the south strip, about 177 um, and the dispatch nets to the
# lanes' pins came out of routing at up to 369 and 555 ps of slew at SS with the repeaters that repair
# had put in for the placement's estimate, so no wire runs longer than 160 um between repeaters, just
# over the 151 um below which repair_design warns that repeaters add delay (RSZ-0065)
set max_wire_length 160
set slew_margin 20
set cap_margin 20
set setup_margin 0
