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
# had put in for the placement's estimate. with no wire over 160 um between repeaters, just over the
# 151 um below which repair_design warns that repeaters add delay (RSZ-0065), four scan nets of 157 to
# 169 um between the south strip and the central channel, each driven by a BUFx12f or BUFx16f, still read
# 302 to 344 ps at SS once routed and extracted (Release build, ECO stage), against the limit of 320 ps.
# a wire's own slew grows with the square of its length, so at 130 um they come to about 200 to 230 ps
set max_wire_length 130
set slew_margin 20
set cap_margin 20
set setup_margin 0
