# global route
# the platform's quarter of every track is held back for the detailed router, as in the lane. on the
# tall outline only a tenth could be held back, and at 172.8 um wide with a tenth the detailed router
# stalled at about 5,500 violations although the global route had no overflow (Node cache at the
# crossbar's width)
set layer_adjustment 0.25
set congestion_iterations 30

# setup after routing
# the BIST command inputs reach the data macros' collars across the whole partition, and those registers
# are clocked about 60 ps before the port budgets' reference, so the paths miss setup by up to 25 ps once
# routed. sizing in the ECO stage took the worst from -25.3 to -24.3 ps, since most of the delay is the
# wire from the input buffer
set eco_setup_repair 1
set eco_setup_repair_margin 10

# hold in the ECO stage
# the second ECO round repaired hold to the flow's 10 ps margin, and after its ECO route the fast corner
# missed by up to 9.2 ps at 33 endpoints. a third round at 20 ps put in 3,323 hold buffers, and its ECO
# route still had 229 violations after twelve passes, 236 after the eleventh, so it was stopped (Node
# cache at the crossbar's width, Third ECO round). the stage keeps the flow's margin here
