# global route
# the platform's quarter of every track is held back for the detailed router, as in the lane. on the
# tall outline only a tenth could be held back, and at 172.8 um wide with a tenth the detailed router
# stalled at about 5,500 violations although the global route had no overflow (Node cache at the
# crossbar's width)
set layer_adjustment 0.25
set congestion_iterations 30

# setup after routing
# the BIST command inputs reach the data macros' collars across the whole partition, and those registers
# are clocked ahead of the port budgets' reference. the route of every signal net after the ECO stage
# slows these paths by several picoseconds (run records, Sixth release build), so the repairs after
# global routing and in the ECO stage aim them 25 ps inside their budget
set eco_setup_repair 1
set eco_setup_repair_margin 10
set input_budget_margin {bist_cmd_* 25}

# hold in the ECO stage
# the second ECO round repaired hold to the flow's 10 ps margin, and after its ECO route the fast corner
# missed by up to 9.2 ps at 33 endpoints. a third round at 20 ps put in 3,323 hold buffers, and its ECO
# route still had 229 violations after twelve passes, 236 after the eleventh, so it was stopped (Node
# cache at the crossbar's width, Third ECO round). the stage keeps the flow's margin here
