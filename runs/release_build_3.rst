Third and fourth release builds
===============================

Both builds are of the mended RTL (8588621, run records, RTL mend after the second
release build). Sign-off ran at the partitions only; the top was not routed. The figures
below are copied from the logs of the runs named.

Third release build
-------------------

Inputs of a33bf11, built with ``make`` at ``FLOW_THREADS=8``, the partitions side by side,
then ``signoff run signoff/LEVEL.toml -j 3`` at each partition.

.. code-block:: text

   rtu_node_cache  SIGNOFF PASS, 29 passed; setup +8.7 ps, hold +9.3 ps, 76.3 mW, 36,689 cells at synthesis
   rtu_lane        SIGNOFF FAIL, 26 passed; failed: ir, goals, record; setup +6.0 ps, hold +9.0 ps, 49.7 mW
                   fail drop/VDD 1.161 %, drop/VSS 1.019 % (at most 1), at u_state_mem.u_macro (114.3, 75.5 um)
                   fail die_area_um2 24,926 (at most 24,612)
                   fail cell_area_um2 12,028 (recorded 11,782), wire_length_um 570,270 (recorded 554,680)

The lane's width followed its cell count, which the slot table's hand-over queue raised to
68,353 cells at synthesis, so the die grew past its goal. The state macro stood where one
pair of the core's M5 straps crossed it.

The top was built through global routing: +5.4 ps of setup at SS and +0.9 ps of hold at
FF after the stage's repair, and 517 overflowed tiles, 317 of them over lane 3 and 141 over
the node cache.

Global route of the top
-----------------------

A global route of the third build's top with only two of its nets, in a session of its own,
showed that the router put no wire over a partition while M7 was the top of its range:
``u_dispatch/net1090``, from the south strip to a repeater in the channel between lanes 2
and 3, went round lane 3 through the central channel on M2 and M3. With M8 in the range
and its adjustment at 1.0, so that it has no capacity, the same net ran straight over
lane 3 on M7; with M9 in the range it did too. In the full global route of the third build,
the only two nets over lane 3 ran on M5, inside the lane's obstruction, and none on M7.

Two trials then ran the top's stages directly in a scratch folder, outside ``make``:

.. list-table::
   :header-rows: 1

   * - trial
     - overflowed tiles
     - over lane 3
     - over the node cache
     - setup at SS, hold at FF
   * - third build's clock tree, M8 closed
     - 462
     - 3
     - 387, of them 270 under it at x = 440 to 520 um
     - not read
   * - from the floorplan, M8 closed, the corner's pins along the node cache's south edge, the lane's estimated views of its fourth build at placement, 3 threads
     - 209
     - 12
     - 172, of them 145 at its southwest corner
     - 0.0 ps and +4.2 ps after the stage's repair

In the second trial 8 nets crossed lane 3 and 22 the node cache on M7. Its detailed route,
at 3 threads, left 3,057 violations after the first pass (73 minutes) and was stopped in
the second. Both changes are in the flow: M8 closed in ``flow/isabelline_rtu/route.tcl``
(646d885) and the pins in ``flow/isabelline_rtu/pins.tcl`` (4d40cc6).

Fourth release build
--------------------

Inputs of c0a1793 (the lane's fixed outline and macro straps of its own over each macro),
built with ``make -j2 FLOW_THREADS=6`` for both partitions side by side, 3 hours 8 minutes,
then ``signoff run signoff/rtu_lane.toml -j 3 --record`` and ``signoff run
signoff/rtu_node_cache.toml -j 3`` side by side, 83 minutes. The node cache's inputs were
those of the third build but for the thread count.

.. code-block:: text

   rtu_node_cache  SIGNOFF PASS, 29 passed; setup +1.7 ps, hold +9.4 ps, 76.3 mW
   rtu_lane        SIGNOFF FAIL, 25 passed; failed: slack, goals, record; open: ir
                   fail setup/func/SS: -0.001857 ns, rst_n to lane_rst_n$_DFF_P_/D, 1 of 30,497 endpoints
                   fail drop/VDD: 1.169 % (at most 1), 8.18 mV at clk_h_w_w (34.182, 49.95); VSS passed
                   goals and record: the pending rows for the die area and the recorded figures cover
                   nothing any more (die area 24,612 um2; the figures were recorded in runs/signoff.csv)
                   hold +8.8 ps, 49.8 mW, cell area 12,025 um2, wire length 566,080 um

The worst drop moved from the state macro to a clock buffer of the lane's H-tree on the
first row above the ray-record macro. The macro grid's own straps cut the core's straps at
each macro's keep-out, so the cells along that row are fed from straps that end there. The
lane now leaves the core's straps whole and places each register file where two pairs of
them cross it (83675a5). The setup miss is on the path from the lane's reset input to its
first register, which the ECO stage did not repair; it was not traced further.

A ``make`` of the top at ``FLOW_THREADS=8`` began after the partitions and rebuilt the lane
at that count through its ECO stage, since the stamps record the thread count; it was
stopped, and the flow's default is now 6.

Not run
-------

- The top's routing and sign-off on either build, and the project's flat timing and
  flat clock checks.
- ``signoff run --release`` at the node cache.
- The IR drop of the top's new grid (M8 and M9 straps every 6.25 um) and its routing
  obstruction ring around the partitions.
