# global route
# the platform's quarter of every track is held back for the detailed router, as in the partitions, where
# a tenth left the node cache's router stalled at about 5,500 violations. the top crosses a partition only
# on M7, so every east-west wire between its regions runs in a channel. thirty congestion iterations ran
# for over an hour in a trial without an end, and five left 772 track units of overflow in one column over
# lanes 2 and 3 (Top on the tall node cache)
set layer_adjustment 0.25
set congestion_iterations 5
