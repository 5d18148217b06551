Lane rebuilt to closure
=======================

The routed lane of commit 46364e1 missed setup by 127.8 ps at SS from ``disp_valid`` into
the dispatch clock gate, hold by up to 24.8 ps at the node response inputs, and the slew
limit at the SE pins of cloned clock gates (Lane from placement to routing). The lane was
built again from synthesis on commit 96b953d with these changes, each with its cause.

.. list-table::
   :header-rows: 1

   * - change
     - cause
   * - the 290 dispatch registers take the port at every edge, with no clock gate
     - the gate's clock came 200 ps before the registers that the port budget counts from
   * - the node response has 800 ps outside the lane in place of 960 (Floorplan, Port
       budgets)
     - the hold delay cells in front of the gated node buffer (up to 170 ps at SS) did not
       fit in 250 ps, and the response crosses only the central channel
   * - hold repair after global routing keeps 40 ps of setup
     - a hold buffer put in at a driver ahead of a scan input took a box-tester path to
       -87 ps once routed
   * - ``repair_design`` runs with the test ports' case analysis lifted
     - it leaves nets under a case alone, so ``scan_en`` kept slews of 408 ps
   * - the ECO stage after detailed routing is part of the lane's chain, with the port
       budgets' reference register picked from the extracted arrivals, a flop on a failing
       output path grown a size at a time, and resized cells free to move
     - read before any parasitics, the constraints picked a gated slot-table register 60
       ps after the mean as the reference, which hid 32 ps of hold at the dispatch inputs

Stages
------

Run with ``FLOW_THREADS=8 make rtu_lane-final rtu_lane-views`` in a checkout of the commits
named, figures from the flow's own reports.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
     - notes
   * - ``7_place``
     - +0.3
     - not judged
     - 53.8% starting utilization
   * - ``9_cts``
     - -10.5
     - SS -1.2, FF -24.4
     - 4,665 hold buffers (8,721 before)
   * - ``10_groute``
     - +0.2
     - SS +0.4, FF -7.4
     - no overflow
   * - ``11_route``
     - not timed
     - not timed
     - 0 violations after nine passes, 47 minutes
   * - ``final`` from ``11_route``, extracted, reference picked after the extraction
     - -33.0
     - SS -24.1, TT -27.1, FF -31.3
     - clock-pin slew 56.3 ps at most

Setup misses only at ``leaf_data[6]``, whose scan flop drives the wire to the port from
its ``QN`` with a slew of 216 ps. Hold misses at the dispatch inputs (``disp_data`` into
``disp_q``), whose registers are clocked up to 24 ps after the reference register.

ECO stage
---------

The ECO stage on ``11_route`` grew the flop of ``leaf_data[6]`` to ``SDFHx2`` (+14.8 ps),
and put in 219 hold buffers and 314 delay cells for the dispatch and other input hold
misses, 565 cells new or changed and 1,118 nets to route again. Its first trials stopped
on faults of the stage itself, each mended in turn: ``repair_timing -setup`` stopped with
RSZ-0074 on the output port's net, and the grown flop, held in place with the unchanged
cells, overlapped its neighbour. The detailed route of the touched nets then stopped twice
with DRT-1231:

.. code-block:: text

   [ERROR DRT-1231] Pin u_slot_table.g_slot\[30\].path_register\[9\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_slot_table.g_slot\[38\].path_register\[4\]$_DFF_P_/D does not have access point

The stage now frees the nets of such pins and routes again, up to four times. With those
two nets freed, the route left 1,664 and 78 violations after its first two passes and
stopped in the third on a third pin (``u_slot_table.outstanding_q[0][51]/SE``). A pin of an
unchanged cell loses its access once a new cell is legalized beside it, so a next step is
to keep the new cells a site away from unchanged ones, or to free the nets of every cell
next to a new one. The final database of this build was therefore taken from
``11_route`` (``make ROUTED_STAGE_rtu_lane=11_route``), without the ECO edits.

Clock gates with small trees
----------------------------

The tree builder gives every clock gate a root buffer and a level of its own, even one of
six registers. At ``9_cts`` of this build, with the placement estimate, the registers
behind the slot table's gates arrive latest:

.. list-table::
   :header-rows: 1

   * - registers
     - pins
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - no clock gate
     - 5,972
     - 362.7
     - 379.3
     - 403.7
   * - node buffer
     - 2,538
     - 346.3
     - 374.8
     - 385.5
   * - node test
     - 1,843
     - 336.3
     - 377.2
     - 415.6
   * - slot table
     - 2,880
     - 376.7
     - 418.0
     - 437.4

A trial of the clock stage in a scratch checkout removed the buffers below every gate whose
tree reaches at most 32 registers (195 of the 220 gates) and sized the gate for its load.
The slot table's registers then lay at 341.7 to 425.9 ps (mean 399.7), and the spread of
the whole lane fell from 101 to 84 ps. The node test's latest register, at 416.9 ps, then
bounds the insertion. The trial is not in the flow; the lane's part of the flat insertion
limit (Own checks, Flat timing) needs more than this.

Sign-off run
------------

``signoff run signoff/rtu_lane.toml -j 14 --record`` on this final database (33 minutes,
the lane's commits up to 848e8e9) passed 24 checks, among them routing, DRC, LVS, IR, power,
bench, mutants, equivalence, gate-level simulation and crossings, and wrote the lane's row
of runs/signoff.csv. The clock-pin slew of 68.6 ps at TT in the earlier run is gone: the
worst clock pin is at 56.3 ps over the corners.

.. code-block:: text

   SIGNOFF FAIL rtu_lane (not signed off): 24 passed; failed: slack, clocks, record; open: electrical
   fail output_setup/func/SS: -0.03277 ns, u_leaf_unit.leaf_data_q[6]$_SDFF_PN0_/QN to leaf_data[6]; 1 of 85 endpoints miss
   fail hold/func/FF: -0.032639 ns, disp_data[98] to disp_q[98]$_DFF_P_/D; 329 of 29179 endpoints miss
   fail slew/func/SS: 35 pins over; worst _114977_/A 0.474 ns (at most 0.32)

Clocks and record failed only on pending rows for items that now pass, which are removed.
The slews over the limit are the output buffers of the constant ``leaf_data`` bits, which
one tie cell drives across the lane; the flow has no tie fanout repair yet.

.. list-table::
   :header-rows: 1

   * - figure
     - 46364e1
     - this build
   * - setup at SS (ps, endpoints)
     - -127.8
     - -32.8 (1)
   * - hold at FF (ps, endpoints)
     - -24.8 (1,813)
     - -32.6 (329)
   * - pins over the slew limit at SS
     - 13
     - 35
   * - worst register clock-pin slew (ps)
     - 73.4
     - 56.3
   * - cells at synthesis
     - 67,119
     - 66,928
   * - power (mW, sign-off's workload)
     - 44.4
     - 45.1

The routed layout is ``rtu_lane_routed.png``. The lane's RTL has since changed (the late
write of the ray-record macro), so this database is not the lane of the present commit.
