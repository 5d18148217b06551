# global route
# a tenth of every track is held back for the detailed router. with the node cache as high as the lane
# column and 105 um wide, every horizontal cut is crossed by about 2,048 response wires and the fill
# bus, on M3 west of the data macros and M5 over the whole width, and a fifth held back overflowed
# 88,409 track units in the middle half (Node cache on a tall outline); a tenth 18,306. ten iterations
# take a fifth of the time of thirty
set layer_adjustment 0.10
set congestion_iterations 10
