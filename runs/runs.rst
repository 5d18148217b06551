Runs
====

Each row is one run of the flow on the commit named. WNS and TNS are setup figures at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and 40 ps uncertainty, with ideal clocks up
to placement and propagated clocks from the clock tree on, as the flow's own timer
reports them after the stage reached. Hold is not judged before the
clock tree. Overflow is the global placer's share of overflowed tiles up to placement,
and the global router's after it. DRC is the detailed router's violation count. The rows
of RTL simulations give their result as the stage reached and leave the layout columns
empty.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - utilization
   * - ``rtu_lane``
     - c4a07eb
     - detailed placement
     - -779
     - -5,333
     - not judged
     - 1.32% of tiles
     - not run
     - 13,965
     - 52%
   * - ``rtu_lane``, reset registered at the port, smaller slot table and node test
     - 1446196
     - detailed placement
     - -3.4
     - -0.004
     - not judged
     - 0.76% of tiles
     - not run
     - 10,387 (flops at scan flop area)
     - 53.8%
   * - ``rtu_node_cache``
     - d0432a7
     - detailed placement
     - -254
     - -1,406
     - not judged
     - 4.66% of tiles
     - not run
     - 18,911
     - 49%
   * - ``rtu_node_cache``, clock tree
     - 46bf381
     - clock tree and repair
     - +1.1
     - 0
     - SS +2.6, FF -8.7 ps
     - not run
     - not run
     - 20,127 (after global routing)
     - 52%
   * - ``rtu_node_cache``, routing
     - 46bf381
     - six passes of detailed routing, stopped
     - -109.6 at global route
     - -0.35 at global route
     - SS -0.8, FF -18.3 ps at global route
     - 0 with a tenth of the tracks reserved, 7,782 tiles with a quarter
     - 5,862 after the sixth pass
     - 20,127
     - 52%
   * - ``rtu_lane``, routed
     - 46364e1
     - detailed routing, final database and GDS
     - -115.7 (extracted)
     - -12.0
     - SS -36.3, FF -33.8 ps (extracted)
     - 0 tiles with a quarter of the tracks reserved
     - 0 after the eighth pass
     - 14,762
     - 62%
   * - ``rtu_node_cache``, crossbar at 40%
     - 8b31b60
     - global routing, repair stopped
     - -382.3 before repair
     - -11.7 before repair
     - SS +16.7, FF -10.0 ps after the tree
     - 626 tiles with a quarter reserved
     - not run
     -
     -
   * - ``isabelline_rtu``
     - d0432a7
     - detailed placement
     - -1,016
     - -127
     - not judged
     - 61.6% of tiles
     - not run
     - 152,068 (partitions included)
     - 71%
   * - ``isabelline_rtu``, by region, with the first placement's partition views
     - 46bf381
     - detailed placement
     - -38.8
     - -0.88
     - not judged
     - 9.9% of tiles
     - not run
     - 152,899 (partitions included)
     - 71%
   * - ``rtu_node_cache``, tall outline, lane ports by region
     - 4e533ac (working tree)
     - detailed placement
     - -70.3
     - -2.66
     - not judged
     - 3.50% of tiles
     - not run
     -
     -
   * - ``rtu_node_cache``, tall outline, port registers at the west edge
     - 4e533ac
     - clock tree and repair
     - -24.1
     -
     - SS +21.8, FF +4.7 ps
     - not run
     - not run
     - 20,582
     - 53%
   * - ``rtu_node_cache``, tall outline, global route
     - 144ef4f
     - global routing without repair
     - -340.7 before repair
     - -232.8 before repair
     -
     - 88,409 track units with a fifth reserved, 18,306 with a tenth
     - not run
     -
     -
   * - ``isabelline_rtu``, tall node cache, registers below the lanes
     - 144ef4f
     - global routing without repair
     - +30.5 placed, -4.0 after the tree
     - 0 placed
     - SS +19.0, FF +1.3 ps after the tree (third trial)
     - 772 track units
     - not run
     -
     -
   * - ``rtu_node_cache``, tall outline, routed
     - 59f3ed5
     - one pass of detailed routing, final database and GDS
     - -611.9 (extracted)
     - -787.6
     - SS -58.4, FF -90.7 ps (extracted)
     - 18,306 track units with a tenth reserved
     - 106,982 after the first pass
     - 7,730
     - 53%
   * - ``isabelline_rtu``, routed
     - 59f3ed5
     - two passes of detailed routing, final database and GDS
     - +44.9 (extracted)
     - 0
     - SS -37.6, FF -72.2 ps (extracted)
     - 772 track units
     - 2,115 after the second pass
     -
     -
   * - ``rtu_lane``, rebuilt without the dispatch clock gate
     - 96b953d
     - detailed routing, final database and GDS from ``11_route`` (the ECO route stopped on
       DRT-1231)
     - -32.8 (extracted, one endpoint)
     - -0.033
     - SS -25.0, TT -28.3, FF -32.6 ps (sign-off)
     - 0 track units
     - 0 after nine passes
     - 10,393 at the floorplan (flops at scan flop area)
     - 53.8%
   * - ``isabelline_rtu``, second build from the clock tree, repair after global routing
     - fc6437f and 96b953d
     - detailed routing, stopped after thirteen passes
     - +0.1 (global route)
     - 0
     - SS +13.9, FF +4.6 ps (global route)
     - not read
     - 153 after the thirteenth pass
     -
     -
   * - ``rtu_lane``, frozen RTL, tie cells split, whole lane routed again after the ECO stage
     - 4bec0e2
     - ECO stage, detailed routing, final database, GDS, views and sign-off
     - -28.1 (sign-off)
     - -3.374 (sign-off)
     - SS +17.7, TT -1.0, FF -23.0 ps (sign-off)
     - 0 track units
     - 0 after nine passes, and 0 after seven passes of the ECO route
     - 14,788 routed
     - 53.7%
   * - ``rtu_node_cache``, 172.8 um wide, keep-out 1 um
     - 4bec0e2
     - detailed routing, stopped after eight passes
     - -0.5 (global route)
     - 0
     - SS +0.4, FF -9.8 ps (global route)
     - 0 track units
     - 5,474 after the eighth pass
     - 20,523 after global routing
     - 28.8%
   * - ``rtu_node_cache``, 172.8 um wide, keep-out 2 um and a 4 um strip at the data pins
     - b2dec04
     - detailed routing, stopped after four passes
     - -0.7 (global route)
     - 0
     - SS +22.0, FF +0.6 ps (global route)
     - 0 track units
     - 8,819 after the fourth pass
     - 20,453 after global routing
     - 28.8%
   * - ``isabelline_rtu``, third build, on the wider node cache
     - 4bec0e2
     - detailed routing, in its eleventh pass at the end of the session
     - +6.5 (global route)
     - 0
     - SS +24.9, FF +7.1 ps (global route)
     - 936 tiles on M3, 96 on M6
     - 344 after the tenth pass
     -
     - 70.6% with the partitions
   * - ``rtu_node_cache``, 172.8 um wide, a quarter of the tracks held back
     - 9be697f
     - routed in 13 passes, final stage and sign-off
     - -25.3 (final), -24.8 (sign-off)
     - -0.078
     - SS +11.3, FF -5.1 ps (final), FF -5.3 ps (sign-off)
     - 0 track units
     - 0 after the last pass, sign-off's DRC clean
     - 7,575
     - 28.8%
   * - ``rtu_node_cache``, the same after the ECO stage
     - 9fa28e5
     - ECO stage, routed again in 10 passes, final stage and part of sign-off
     - -10.8 (final), -10.2 (sign-off)
     - -0.029
     - SS +16.9, FF -5.6 ps (final), FF -5.0 ps (sign-off)
     - 0 track units
     - 0 after the last pass
     -
     - 28.8%
   * - ``isabelline_rtu``, fourth build, lanes on M6's track period
     - 1138198
     - detailed routing limited to five passes, final stage and GDS
     - -100.1 (final)
     - -0.346
     - SS -42.0, FF -22.1 ps (final)
     - 108 tiles in the south strip
     - 201 after the fifth pass
     -
     - 70.6% with the partitions
   * - ``rtu_lane``, clock tree with a branch for the dispatch column
     - a6829c4
     - global routing, after repair
     - -0.9
     - not read
     - SS -2.4, FF -15.3 ps
     - 0
     - not run
     -
     -
   * - ``isabelline_rtu``, fifth build, delay chains spread out
     - 6d4d644
     - detailed routing in nine passes, final stage and GDS
     - +64.1 (final)
     - 0
     - SS -43.7, FF -3.7 ps (final)
     - 105 tiles in the south strip
     - 0 after the ninth pass
     -
     - 71% with the partitions
   * - ``rtu_lane``, routed with the column branch
     - 3242b41
     - detailed routing in seven passes, ECO stage and its route in eight, final stage, GDS
       and views
     - -12.9 (final)
     - -0.038
     - SS -6.5, TT -5.7, FF -3.4 ps (final)
     - 0
     - 0 after the eighth pass
     -
     -
   * - ``isabelline_rtu``, sixth build, far registers and a wider slew margin
     - b12097f
     - detailed routing in eleven passes, final stage and GDS
     - +44.2 (final)
     - 0
     - SS +6.8, FF +0.8 ps (final)
     - 119 tiles in the south strip
     - 0 after the eleventh pass
     -
     -
   * - ``isabelline_rtu``, seventh build, the trunk at the plain width and an ECO stage
     - 6c096c1
     - detailed routing in eleven passes, ECO stage and its route in fifteen, final stage
       and GDS
     - +47.9 (final)
     - 0
     - SS +27.2, TT +15.9, FF +7.1 ps (final)
     - 119 tiles in the south strip
     - 0 after the fifteenth pass
     -
     -
   * - ``rtu_node_cache``, second ECO round
     - 8e1d501 (ECO stage and route only, on the route of 9fa28e5)
     - ECO stage and its route in seven passes, final stage, GDS and views
     - -15.5 (final)
     - -0.041
     - SS +14.9, TT +2.0, FF -9.2 ps (final)
     - not run
     - 0 after the seventh pass
     -
     -
   * - ``rtu_lane``, clock clusters behind the small gates
     - 1662e27
     - detailed routing in seven passes; the ECO stage stopped with RSZ-0074
     - -13.2 (extracted route)
     - -0.034
     - SS -11.5, TT -13.5, FF -19.8 ps (extracted route)
     - 0
     - 0 after the seventh pass
     -
     -
   * - ``rtu_node_cache``, third ECO round, hold to 20 ps
     - 167db5c
     - ECO stage; its ECO route stopped after twelve passes
     -
     -
     -
     - not run
     - 229 after the twelfth pass
     -
     -
   * - ``rtu_lane``, clock clusters, ECO stage with the signal wires cleared
     - 167db5c
     - ECO stage and its route in seven passes, final stage, GDS and views; sign-off fails slack alone
     - -37.0 (final)
     - -0.065
     - SS +7.6, TT +3.6, FF -1.4 ps (final)
     - not run
     - 0 after the seventh pass
     -
     -
   * - ``rtu_lane``, H-tree
     - 8cde9c2
     - clock tree stage, global and detailed routing at 6 threads
     - -18.8 (extracted route)
     - -0.040
     - SS +8.0, TT -4.2, FF -16.2 ps (extracted route)
     - 0
     - 0
     -
     -
   * - ``rtu_node_cache``, H-tree
     - 8cde9c2
     - clock tree stage, global and detailed routing at 6 threads
     - -85.2 (extracted route)
     - -4.419
     - SS +29.2, TT +15.0, FF +0.3 ps (extracted route)
     - 0
     - 0
     -
     -
   * - ``isabelline_rtu``, BIST simulation
     - 5f3050f
     - RTL simulation (``make bench-records``): BIST of 28 macros in 1,301 cycles, a stuck bit
       in lane 1's ring stack 1 read as ``BIST_FAIL`` 0x00000080 alone
     -
     -
     -
     -
     -
     -
     -
   * - ``rtu_node_cache``, hit latency
     - 5f3050f
     - RTL simulation (``make bench-records``): uncontended hit in 7 cycles on every lane
     -
     -
     -
     -
     -
     -
     -
   * - ``isabelline_rtu``, backtracking cost
     - 5f3050f
     - RTL simulation (``make bench-records``): one climbed level costs 37 cycles for a ray
       alone with every line cached, in every lane
     -
     -
     -
     -
     -
     -
     -

   * - ``rtu_lane``, release build, first pass
     - a9771c6
     - final, after the ECO stage
     - +7.2
     - 0
     - -1.3 ps at FF (sign-off -1.0 ps, 13 endpoints)
     - none
     - 0
     - 14,186
     - 60%
   * - ``rtu_lane``, release build, ECO stage to the hold margin
     - 09b9f30
     - final, sign-off
     - +7.4
     - 0
     - +2.8 ps at FF, SIGNOFF PASS
     - none
     - 0
     - 14,219
     - 60%
   * - ``rtu_node_cache``, release build, first pass
     - a9771c6
     - final, after the ECO stage
     - -4.4
     - -0.004
     - +6.9 ps at FF
     - none
     - 0
     - 20,514
     - 32%
   * - ``rtu_node_cache``, release build, ECO stage to the hold margin
     - 09b9f30
     - final, sign-off
     - -30.0
     - -0.030
     - +7.1 ps at FF
     - none
     - 0
     - 20,529
     - 32%
   * - ``isabelline_rtu``, release build on the partitions of 09b9f30
     - 09b9f30
     - final
     - +83.5
     - 0
     - +9.9 ps at FF
     - 462 tiles at global route
     - 0
     - 166,667 with the partitions
     - 71%
   * - ``rtu_lane``, second release build, ECO stage with estimates for its new nets
     - eb10730
     - final, sign-off
     - +5.2
     - 0
     - +3.7 ps at FF, SIGNOFF PASS
     - none
     - 0
     -
     -
   * - ``rtu_node_cache``, second release build, ECO stage with estimates for its new nets
     - eb10730
     - final, sign-off
     - +3.1
     - 0
     - +7.3 ps at FF, SIGNOFF PASS
     - none
     - 0
     -
     -
   * - ``isabelline_rtu``, second release build, 130 um wire bound
     - ca1fda3
     - final, sign-off
     - +60.4
     - 0
     - +7.5 ps; SIGNOFF FAIL on slew, IR drop and one spacing violation
     - 610 tiles at global route
     - 1
     -
     -
   * - ``rtu_lane``, sixth release build, mended RTL
     - 6e1ae94
     - final, sign-off
     - +2.9
     - 0
     - +9.4 ps; SIGNOFF PASS
     - none
     - 0
     -
     -
   * - ``rtu_node_cache``, sixth release build, mended RTL
     - 6e1ae94
     - final, sign-off
     - -8.9
     - -0.011
     - +7.7 ps at FF; fails setup at 2 endpoints
     - none
     - 0
     -
     -
   * - ``isabelline_rtu``, sixth release build, plan views
     - 6e1ae94
     - global route
     - +5.3
     - 0
     - +10.3 ps at FF
     - 276 tiles
     - not finished
     -
     -
   * - ``rtu_lane``, seventh release build, mended RTL
     - 3796cb5
     - final, sign-off
     - +2.7
     - 0
     - +9.4 ps at FF; SIGNOFF PASS
     - none
     - 0
     -
     -
   * - ``rtu_node_cache``, seventh release build, mended RTL
     - 3796cb5
     - final, sign-off
     - +4.8
     - 0
     - +2.7 ps at FF in sign-off; fails LVS and routing (one open net), parasitics and slew at one pin
     - none
     - 0
     -
     -
   * - ``isabelline_rtu``, seventh release build, plan views
     - 3796cb5
     - detailed route, stopped
     - +2.4
     - 0
     - +10.0 ps at FF
     - 274 tiles
     - 481 after 18 passes
     -
     -

The top's run through scan and its clock trunk with the lane's placed views, its
global-route trials and its placement with the 87 um west strip (-60.8 ps, commit d8c1c88,
on the earlier partition views) are recorded in Top through scan and clock tree.

The records that decided something are First synthesis, First placement, Top placement by region, Lane
size and placed timing, Lane from placement to routing, Node cache from placement to
detailed routing, Top through scan and clock tree (with Top on the tall node cache), Node
cache on a tall outline, Lane rebuilt to closure, Sustained node visits per cycle, Lane on
the frozen RTL, Node cache at the crossbar's width, and the top's Fourth build, lanes on
M6's track period, Fifth build, delay chains spread out, Sixth build, far registers and a
wider slew margin, Seventh build, the trunk at the plain width and an ECO stage, Partition H-trees,
Release build, Second release build, Third and fourth release builds, Fifth release
build, Sixth release build, and Seventh release build.
The BIST simulation, the hit latency and the backtracking cost are recorded in BIST
simulation and measured hit latency.
