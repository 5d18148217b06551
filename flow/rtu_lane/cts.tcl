# clock tree
# an H-tree over 8 by 4 regions from the east clock pin, with super-low-threshold buffers and gates
# throughout, so that the 271 um of the lane cost every register the same stages (Clocking, Partition
# trees)
source flow/htree.tcl
set clock_ports {clk}
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set htree_columns 8
set htree_rows 4
set htree_root BUFx24_ASAP7_75t_SL
set htree_buffer BUFx12f_ASAP7_75t_SL
set htree_end_buffer BUFx24_ASAP7_75t_SL
set htree_step 70.0
set htree_tap_fanout 8
set htree_end_fanout 8
set htree_gate ICGx4_ASAP7_75t_SL
set htree_leaf BUFx16f_ASAP7_75t_SL
set htree_leaf_size 20
set htree_leaf_reach 25.0

proc build_clock_tree {} {
    build_htree
}

# repair
# the hold margin covers the few picoseconds by which hold inside a block reads worse in flat timing
set hold_margin 10
