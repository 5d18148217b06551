# clock tree
# the node cache's clustering, which gave the least insertion and spread of those tried there. the lane
# is 270 um long from its east clock pin, and with low-threshold buffers its registers sat at 394 to
# 492 ps at SS; super-low-threshold ones took about 40 ps off every sink (Lane clock tree trial)
set clock_ports {clk}
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set cluster_size 30
set cluster_diameter 60
set buffer_distance 80

# repair
# the hold margin covers the few picoseconds by which hold inside a block reads worse in flat timing
set hold_margin 10
