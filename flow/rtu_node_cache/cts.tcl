# clock tree
# an H-tree over 4 by 8 regions from the west clock pin. the regions over the macros hold no register
# and get no branch (Clocking, Partition trees)
source flow/htree.tcl
set clock_ports {clk}
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set htree_columns 4
set htree_rows 8
set htree_root BUFx24_ASAP7_75t_SL
set htree_buffer BUFx12f_ASAP7_75t_SL
set htree_end_buffer BUFx24_ASAP7_75t_SL
set htree_step 100.0
# the first arms run 95 um north and south from the centre, and routed they took 61 ps against the
# estimate's much less, so each gets a repeater at its middle (run records, Partition H-trees)
set htree_arm 60.0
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
