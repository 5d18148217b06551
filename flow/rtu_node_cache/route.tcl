# global route
# the platform's quarter of every track is held back for the detailed router, as in the lane. on the
# tall outline only a tenth could be held back, and at 172.8 um wide with a tenth the detailed router
# stalled at about 5,500 violations although the global route had no overflow (Node cache at the
# crossbar's width)
set layer_adjustment 0.25
set congestion_iterations 30
