# global route
# the platform's quarter of every track is held back for the detailed router. the lane has no
# crossbar, and in the node cache a tenth left the detailed router far from convergence
set layer_adjustment 0.25
set congestion_iterations 30

# setup after routing
# after the ECO stage of the build with the dispatch column's branch, the worst paths at SS ran from the
# node buffer into the slot table's state (-12.9 ps), through weak gates that drove up to 240 ps of
# slew. the ECO stage sizes such gates and swaps their threshold, as in the node cache
set eco_setup_repair 1
set eco_setup_repair_margin 10
