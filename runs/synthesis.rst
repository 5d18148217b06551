First synthesis
===============

The first synthesis of each level (``make rtu_lane-synth`` and the same for the other
levels, commit d0432a7, ASAP7 SS libraries, LVT, RVT and SLVT, abc mapped for delay at
1,250 ps) gave these counts, from each level's ``synth_stat.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - cell area (um2)
     - planned cells
   * - ``rtu_lane``
     - 84,654
     - 14,032
     - 13,327 (macros included)
     - 24,000
   * - ``rtu_node_cache``
     - 36,396
     - about 8,600
     - 17,604 (macros included)
     - 21,000
   * - ``isabelline_rtu`` (own logic)
     - 10,304
     - about 1,900
     - 1,305
     - 9,000

The lane is 3.5 times its estimate. Its flops were counted by register name in the
netlist: the node test unit holds about 5,500 (a deep pipeline of node setup and the
box tester), the slot table 3,800, the node buffer 2,700 (five entries of 512 bits) and
the leaf unit 930. About one cell in six is the synchronous-reset gate or the load-enable
gate of a flop, because no ASAP7 flop has either, and abc adds about 9,000 buffers. The
node cache is 1.7 times its estimate for the same reasons and for the four 4:1 selects of
512 bits.

``BOX_TESTS_PER_CYCLE`` stays at 1. The lane is already far above 24,000 cells at one box
a cycle, so 1 is the value nearest the estimate. The size check of sign-off allows 1.5
times the planned cells of the locked limits (72,000 for the lane), which the lane misses
by 18%. Reducing it is open: resets only on control flops, clock gates in place of load
enables on wide registers, and a narrower node-test pipeline.

The lane's synthesis takes about 40 minutes on one core, mostly in abc.
