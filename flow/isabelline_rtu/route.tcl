# global route
# M8 comes into the global router's range with no capacity. the router closes a lone free layer between a
# block's obstruction and the top of its range, so with M7 at the top it put no wire across a partition:
# the wires between the south strip and the north went round the lanes through the channels, and the few
# that a repeater forced across ran on M5 over lane 3, where the detailed router had to detour (design
# review, DR29). with M8 closed by its adjustment alone, a net from the south strip to the channel above
# lane 3 ran straight across on M7 in a trial. the detailed router keeps to M7, the level's signal layers
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0

# the platform's quarter of every track is held back for the detailed router, as in the partitions, where
# a tenth left the node cache's router stalled at about 5,500 violations. the top crosses a partition only
# on M7, so every east-west wire between its regions runs in a channel. thirty congestion iterations ran
# for over an hour in a trial without an end, and five left 772 track units of overflow in one column over
# lanes 2 and 3 (Top on the tall node cache)
set layer_adjustment 0.25
set congestion_iterations 5

# repair after global routing
# the extracted wires gave up to 1.63 times the slew that the global route's estimate gave on the long
# nets from the lanes' outputs to the leaf return, which run about 145 um on M3 (fifth build: 236 ps
# estimated, 384 ps extracted at lane_leaf_data[4], against the limit of 320 ps), and 1.3 times on the
# input ports' buffers. the repair after global routing therefore aims at 60% of the limit
set groute_slew_margin 40
