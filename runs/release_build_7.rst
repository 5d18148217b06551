Seventh release build
=====================

A build of the mended RTL (8588621) on a machine whose build folder held no layout, so
every stage of every level ran from its sources. The partitions' stages are those of
3796cb5: the node cache's BIST command inputs are repaired 25 ps inside their port budget
after global routing and in the ECO stage, and its ECO stage takes out repeaters on those
paths and delays the clock of collar registers where they stay short (Floorplan, Node
cache's input paths in the ECO stage). The top's stages through detailed routing read
the same scripts. The figures below are copied from the logs of the runs named.

Partitions
----------

``make -j 5`` at ``FLOW_THREADS=6``, the top at 4, from synthesis at 16:24. Both
partitions reached their clock trees by 16:50 and their routed databases at 18:10 (lane)
and 18:21 (node cache).

.. list-table::
   :header-rows: 1

   * - stage
     - lane
     - node cache
   * - detailed route, violations after each pass
     - 27,178, 4,190, 3,103, 79, 8, 8, 0 (64 minutes, peak 13.4 GB)
     - 20,877, 4,804, 5,001, 656, 312, 195, 141, 104, 33, 32, 27, 27, 0 (74 minutes,
       peak 17.3 GB)
   * - ECO route
     - 28,867, 3,150, 1,836, 52, 6, 6, 0 (62 minutes, peak 12.3 GB)
     - 22,205, 2,513, 1,506, 231, 104, 53, 0 (68 minutes, peak 16.7 GB)
   * - final, flow's own timer
     - SS setup +2.7 ps, FF hold +9.4 ps
     - SS setup +4.8 ps, FF hold +2.4 ps

The node cache's input paths
----------------------------

After global routing the node cache read -14.8 ps at SS (the constraints' budget) from
``bist_cmd_addr[6]`` to ``u_bank2.u_tag_collar.wrapper_ren``. The BIST ports stand on the
south edge; ``input8`` (``BUFx12f``, y = 1.1 um) drives 124 um of wire to a shared decode
gate (``_59441_``, ``OR3x2``, 102 ps, y = 124.7 um), which drives the collars of banks 2
and 3 near y = 174 um through two repeaters. One of them, ``rebuffer12066`` (``BUFx3``,
38 ps), drove a single load of 0.9 fF. The capture clock arrived 36 ps before the budget's
reference register. The repair against the tighter budget only swapped thresholds
(-42.9 to -42.2 ps against it).

The ECO stage ran five times before it ran through:

- its two settings stood in the node cache's route settings, which the global route reads
  too, so the routed stage was no longer current and the stage refused to run (4669a23
  keys the steps to the tighter budget instead);
- ``remove_buffers`` inside the incremental global route stopped with ``GRT-0703``;
- a removal by hand left the joined net without parasitics, which read 34 ps too well in
  a scratch session, and the next repair stopped with ``EST-0104``;
- the skew step's table of slacks took the name of the stage's table of cells, so no cell
  was locked for legalization and every clock net lost its wires (57,938 cells counted as
  changed, 956 of them moved); its ECO route was stopped in its first minutes;
- the run of 3796cb5, which took the repeater out before the incremental global route opens
  and checks the clock buffer's room beforehand.

On that run, against the tighter budget:

.. code-block:: text

   eco: rebuffer12066 (BUFx3_ASAP7_75t_SL, 1 loads) removed, setup at _59441_/Y from -15.7 to -3.1 ps, hold from 30.0 to 28.8 ps
   eco: rebuffer11793 kept, its removal would take setup at _59441_/Y from -3.1 to -5.2 ps and hold from 28.8 to 21.1 ps
   eco: 1 registers of clk_leaf_221_net behind skew_eco_013527 at (79.7, 172.4): u_bank2.u_data_lo_collar.wrapper_ren$_SDFF_PN0_ setup -21.7 to -9.4 ps, hold 31.6 ps, launched 1059.8 ps
   eco: no clock buffer for 2 registers of clk_leaf_223_net: u_bank2.u_tag_collar.wrapper_ce$_SDFF_PN0_ hold 14.2 ps, launched 677.1 ps; u_bank2.u_tag_collar.wrapper_ren$_SDFF_PN0_ hold 15.3 ps, launched 1072.5 ps
   eco: 1 registers of clk_leaf_260_net behind skew_eco_113528 at (87.0, 174.3): u_bank3.u_data_lo_collar.wrapper_ce$_SDFF_PN0_ setup -6.2 to 5.5 ps, hold 22.5 ps, launched 650.8 ps

Sign-off
--------

``signoff run signoff/rtu_lane.toml -j 3 --record`` and ``signoff run
signoff/rtu_node_cache.toml -j 3 --record``, side by side beside the top's detailed
route, from 20:56:

.. code-block:: text

   rtu_lane        SIGNOFF PASS rtu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
                   setup +2.9 ps at SS, hold +9.4 ps at FF (functional mode)
   rtu_node_cache  failed: lvs, parasitics, electrical, slack, routing; 21 passed; drc still running, stopped
                   setup +4.2 ps at SS, hold +2.7 ps at FF (functional mode)
                   fail opens: 1 of 53907 nets open: net1179213525 (rebuffer1179313526/Y on M1 at 85.682 172.566 um does not reach _59451_/A)
                   fail SS, TT, FF: 1 of 53891 loaded nets have no or partial parasitics (unrouted or open?): net1179213525
                   fail slew/func/SS and slew/shift/SS: 1 pins over; worst u_bank3.u_data_lo_mem.rdata[87]$_SDFF_PN0_/D 0.3264 ns (at most 0.32)
                   fail routing opens: 1 of 53905 signal nets open: net1179213525, the same net
                   fail pending/setup/func/SS: nothing fails under the pending row rtu_node_cache:slack:setup/func/SS: remove the row

The node cache's run was stopped at 22:36 in its DRC check (119 of 141 windows read), so it
gave no verdict line; five of its checks had already failed. The lane's figures in
``runs/signoff.csv`` are those of the sixth release build. The node cache's setup miss of the sixth release build is gone, and its pending row is
removed. The open net is the output of ``rebuffer11793``, which the ECO stage took out to
judge it and put back before the incremental global route opened, so that its new nets had
no guides. 3db373f puts such a repeater back inside the route, where in a scratch run of
the stage on this build's routed database its output net got 12 guides; the node cache's
ECO stage and the stages after it have not been run again. The slew pin is fed by bank 3's
low data macro, whose output has no size for the ECO stage to change; its route was not
traced. The fifth release build had one such data pin at 327.8 ps.

The node cache's own clock window
---------------------------------

``make check-clock-rtu_node_cache-SS-func`` on the final database:

.. code-block:: text

   rtu_node_cache final func SS: clk at 8666 sinks, insertion 244.4 to 316.4 ps, skew 72.0 ps
   over: clk arrives 244.4 to 316.4 ps, window 250 to 315 ps
     earliest bist_fail[9]$_SDFF_PN0_/CLK, latest u_bank3.u_data_lo_collar.wrapper_ce$_SDFF_PN0_/CLK

The latest sink is the register behind ``skew_eco_113528``: the ECO stage's clock buffer
took it 1.4 ps past the window, and the stage does not check the window. A rule that
delays a register only while its clock arrives 20 ps or more before the latest arrival at
any register was tried in a scratch ECO run on this build's routed node cache: it refused
all three buffers, since the collar registers' clocks arrive at 306.6 to 312.4 ps and the
latest at 322.7 ps with all three corners loaded, so the input paths would keep only the
repeater's removal. It is not in the flow. The earliest sink is an output register of the
BIST fail flags, 5.6 ps early; it was not traced.

Top
---

On the partitions' plan views, at ``FLOW_THREADS_isabelline_rtu=4``, beside the partitions'
builds:

.. code-block:: text

   9_cts     SS setup +29.5 ps, hold +18.5 ps; FF hold +9.2 ps
   10_groute 274 overflowed tiles: lane 3 35, node cache 220, others none
             SS setup +2.4 ps, hold +33.2 ps; FF hold +10.0 ps after the stage's repair

Most overflowed tiles hold one net over a capacity of zero at a partition's edge, or one to
three track units over a capacity of about 23 in the south strip by the node cache's
southwest corner. The detailed route, from 17:34, left these violations after each pass:

.. code-block:: text

   9,696, 3,113, 2,288, 748, 642, 634, 581, 578, 568, 507, 485, 480, 450, 438, 438, 408, 401, 481

The first pass took 48 minutes, the later ones 3 to 7 minutes, and the process peaked at
15.2 GB. From the tenth pass on, the violations were mostly shorts spread over M2 to M6
(on the seventeenth: M2 50, M3 89, M4 85, M5 42, M6 91, M7 2), with end-of-line keep-outs
on M4. The router writes its report only when it ends, so their places were not read.
The count no longer fell, and the route was stopped at 21:48 in its nineteenth pass, to leave
the cores to the partitions' sign-off.
Detailed routes of the top on the partitions' plan views have not converged on any build
since M8 joined the global router's range (third release build); the second release build,
before it, routed in 29 minutes. Why was not traced.

Not run
-------

- The top's routed database, ECO stages, final database and sign-off, and the project's
  flat timing, flat clock tree and scan shift checks, which read the top. The top's
  pending rows (slew, IR drop, spacing) are still those of the second release build.
- Both partitions' ECO stages and everything after them with the flow of 3db373f. Its
  change to flow/eco.tcl makes the lane's ECO stage run again too, although the lane does
  not reach the steps that changed.
- A trace of the top's remaining shorts, of the lane's late clock sinks and of the node
  cache's early one.
