Lane on the frozen RTL
======================

The lane was built again on the frozen RTL (b55aced: the late dispatch write and the
NODE_HITS count) with the flow of 4bec0e2, at 7 threads in a build folder of its own.
Two flow changes came with it. The resizing stage gives each load of a constant its own
tie cell, since one tie cell had driven 35 output buffers across the lane at up to 474 ps
of slew. The ECO stage's detailed route now clears every signal wire and routes the lane
again along its kept global-route guides, since a route of the touched nets alone had
stopped three times on DRT-1231 at pins of unchanged cells beside new ones.

.. code-block:: text

   [INFO RSZ-0042] Inserted 46 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 32 tie TIEHIx1_ASAP7_75t_L instances.
   eco route: wires of 80980 nets cleared
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS
     - hold at SS and FF
     - note
   * - ``7_place``
     - +1.0 ps
     - not judged
     - 12,053 um2 of cells, 53.7% at the start
   * - ``9_cts``
     - -4.4 ps
     - -4.2 and -34.9 ps
     - 5,690 hold buffers
   * - ``10_groute``
     - -0.3 ps
     - -15.9 and -42.2 ps
     - no overflow, 451 hold buffers
   * - ``11_route``
     - -8.5 ps
     - -18.7 and -44.9 ps
     - 0 violations after 9 passes, 74 minutes
   * - ``13_eco_route``, final
     - -31.0 ps (TNS -3.99 ns)
     - +17.7 and -24.1 ps
     - 157 hold buffers and 275 delay cells; 0 violations after 7 passes, 57 minutes

The whole-lane route after the ECO stage was clean, but timing at the dispatch inputs got
worse. ``disp_data`` has 250 ps inside the lane (input budget 960 ps), and its hold is
checked against the same reference register. The worst setup path after the ECO
stage carries two delay cells for hold:

.. code-block:: text

   Startpoint: disp_data[102] (input port clocked by clk)
   Endpoint: disp_q[102]$_DFFE_PN_
     1363.1 v input external delay   (reference u_node_buffer.g_entry[2].node_register[386] at 403.1)
      111.7 v hold2394/Y (HB4xp67_ASAP7_75t_R)        from hold repair after global routing
       37.6 v hold_eco_25512011/Y (HB1xp67_ASAP7_75t_R)  from the ECO stage
     1612.9 ^ disp_q[102]$_DFFE_PN_/CLK
      -31.0   slack (VIOLATED)

The cause is the clock tree. The reference register is a node-buffer register behind a
clock gate, and ``disp_q`` hangs on the ungated register tree behind five delay buffers.
At SS ``disp_q`` is clocked 41 ps before the reference (362 against 403 ps), and at FF
72 ps after it (302 against 230 ps), so the hold repair at FF takes more than the setup
margin at SS. The ECO stage inserts its delay cells for hold without checking setup at
SS. The next step is to clock the port registers on the reference register's kind of
branch, or to pick the reference from the port registers of each interface, so that hold
at these inputs needs no delay cells.

Sign-off and own checks
-----------------------

``signoff run signoff/rtu_lane.toml --record -j 6`` on this database (57 minutes) passed
25 checks, among them routing, DRC, LVS, IR, power, clocks, electrical, gatesim, equiv,
rtl, coverage and mutants, and wrote the lane's row of runs/signoff.csv. Electrical
passes now that each constant load has its own tie cell; it failed only on the pending
row for the old slew miss, which is removed.

.. code-block:: text

   SIGNOFF FAIL rtu_lane (not signed off): 25 passed; failed: slack, electrical
   fail setup/func/SS: -0.028136 ns, disp_data[102] to disp_q[102]$_DFFE_PN_/D; 216 of 29172 endpoints miss
   fail output_setup/func/SS: -0.014085 ns, u_stack0_collar.fail$_SDFFE_PP0P_/QN to bist_fail[2]; 1 of 85 endpoints miss
   fail hold/func/FF: -0.02297 ns, disp_data[8] to disp_q[8]$_DFFE_PN_/D; 53 of 29193 endpoints miss
   fail hold/func/TT: -0.001048 ns, disp_data[8] to disp_q[8]$_DFFE_PN_/D; 2 of 29193 endpoints miss

The project's own checks on the same database:

.. code-block:: text

   rtu_lane final func SS: clk at 14160 sinks, insertion 298.3 to 395.1 ps, skew 96.8 ps
   rtu_lane final func SS: 9953 of 81088 cells SLVT, 12.3%
   CHECK PASS: rtu_lane final func SS: clock tree within its limits
   rtu_lane final func FF: clk at 14160 sinks, insertion 215.2 to 292.0 ps, skew 76.7 ps
   CHECK PASS: rtu_lane final func FF: clock tree within its limits
   21 chains, 674 to 675 flops, 739 shift cycles
   CHECK PASS: rtu_lane: 21 chains shift as mapped
   CHECK PASS: rtu_lane rtl: no control output unknown in 200 cycles after reset
   CHECK PASS: rtu_lane netlist: no control output unknown in 200 cycles after reset

The lane's tree alone is within the insertion and skew limits at SS and FF (the check also ran
in the shift mode, with the same figures). Across both levels it adds to the top's trunk,
about 150 ps to the lanes' clock pins on the earlier top, which is checked only flat.

Clock tree with a branch for the dispatch column
------------------------------------------------

The lane's clock hook now builds its own tree: a root at the pin,
clock gates split where their registers lie far apart, one leaf buffer for each small gate,
leaf clusters of 20 registers within 25 um, delay buffers that bring every group of
registers to one target arrival at SS, and a branch of its own for the dispatch column. The
branch sorts the 260 ``disp_q`` registers west of x = 30 um into 19 bands of about 14,
each behind a leaf buffer at its centre, and feeds them through drivers and a line of
regular-threshold repeaters from a root of its own at the pin. Regular-threshold cells slow
down more from FF to SS than wire does, so the column arrives about 30 ps before the
reference register at FF and a little less before it at SS. Its inputs then keep the hold
margin of the repair at the clock-tree stage without a delay cell, which at SS costs about
111 ps, more than their setup slack. The hook tries five branch builds in order and keeps
the first whose latest column register leads the mean arrival by 30 ps at FF.

It was run only to the global route, from the lane's scan stage of 4bec0e2 (3 threads, in
a build folder of its own). A detailed route from there was stopped in its second pass (27,605 violations after the first),
to leave memory for the top's sign-off run. The lane has not been routed with this tree,
and its sign-off and views are still those of 4bec0e2.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion at SS (ps)
     - insertion at FF (ps)
     - ``disp_q`` against the reference, SS / FF (ps)
     - ``9_cts`` setup at SS / hold at FF (ps)
     - delay cells on ``disp_data``
   * - 4bec0e2
     - 318.9 to 399.3
     - 211.5 to 279.1
     - +15.7 / +22.8 (mean)
     - -4.4 / -34.9
     - most of 264
   * - with the column branch
     - 291.2 to 354.5
     - 176.1 to 243.0
     - -34.5 to -24.7 / -36.2 to -30.7
     - -0.5 / -19.4
     - none

Insertion is the middle of each register's rise and fall arrival, from placement
parasitics. At ``10_groute`` (759 s) setup at SS is -0.9 ps (the output
``leaf_data[13]``) and hold -2.4 ps at SS and -15.3 ps at FF (``wake_mshr_q[1]``), with
no overflow. The earlier lane reached -0.3 ps and -42.2 ps there. 11.4% of the cells are
SLVT.

Still open with this tree: the latest register at SS is 354.5 ps, and the single-bit input
registers (``lane_rst_n``, ``wake_mshr_q``, ``disp_valid_q`` and others) still take a
delay cell and miss setup at SS by up to 7 ps when each corner is timed alone. Hold repair
at the clock-tree stage adds only ``HB4xp67`` cells, without a setup margin, and about
6,000 of its 9,000 delay cells sit on scan links between registers under different clock
gates. A setup margin for that repair, as the later stages have, or delay cells grown from
the smallest size as in the ECO stage, would let the column sit closer to the reference.

Routed with the column branch
-----------------------------

The lane was routed from that global route (``10_groute`` of the column branch's build,
whose flow files behave as those of commit 3242b41 at the lane) with the flow of 3242b41,
at 6 threads in a build folder of its own, and finished through the ECO stage, GDS and
views.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
     - worst clock-pin slew over SS, TT and FF (ps)
   * - ``12_before_eco`` (routed and extracted)
     - -13.8
     - SS -2.9, TT -7.9, FF -16.0
     - 126.2
   * - ``final`` after the ECO stage
     - -12.9
     - SS -6.5, TT -5.7, FF -3.4
     - 89.4

The detailed route converged in seven passes (57 minutes, peak 13.6 GB) and the ECO
stage's route of every signal net in eight (62 minutes, peak 12.4 GB):

.. code-block:: text

   route      27605 4339 3000 64 5 5 0
   ECO route  27688 4181 3032 80 4 3 3 0

The ECO stage split 12 leaf nets of the slot table's small clock gates, each of 26
registers behind one leaf buffer, whose registers reached 126.2 ps of clock-pin slew at SS,
put 49 delay cells in front of hold misses and grew one output flop. After its route of
every signal net the worst clock-pin slew is still 89.4 ps at SS, at
``u_slot_table.g_slot[44].index_register[11]``, over the specification's 60 ps at TT. A
small gate's registers can lie far apart in the slot table, and one leaf buffer at their
centre then drives long leaf wires.

The worst setup paths at SS run from the node buffer's delay entry into the slot table's
state, through about 1,175 ps of logic whose weak gates drive up to 240 ps of slew
(``AND3x1`` on 15 fF). The worst hold paths at SS are the dispatch inputs: the column's
registers are clocked at about 339 ps at SS, 44 ps after the port budgets' reference
register picked from the extracted arrivals (``u_slot_table.g_slot[18].index_register[17]``
at 295.4 ps), where the clock stage's estimate had them 25 to 35 ps before the mean.

A sign-off run on this database was started beside the top's and was stopped by the
kernel for memory after its LVS check, before any timing check. The lane's sign-off and
views of 4bec0e2 stay the lane's record.

Trial: setup sizing in the ECO stage, and a route of the touched nets alone
---------------------------------------------------------------------------

A second ECO stage ran on the same ``11_route``, in a scratch folder, with two changes to
the flow:

* setup repair by sizing and threshold swaps in the ECO stage, as in the node cache
  (``eco_setup_repair``). Before the route it found 16 failing endpoints at SS and resized
  17 cells (6 larger, 11 to a faster threshold), which left the worst at +4.0 ps, within
  the repair's margin of 10 ps, at ``leaf_data[14]``. This change is kept in the lane's
  route settings.
* the nets of the 845 unchanged cells that abut the 240 new or changed cells cleared
  besides the touched ones (2,489 nets in all), and a detailed route of those nets alone,
  each attempt that stops with DRT-1231 repeated with the named cell's nets cleared too.

The route of the cleared nets alone left 8,264 violations after its first pass and 542
after its second, then stopped 25 minutes in with

.. code-block:: text

   [ERROR DRT-1231] Pin u_slot_table.g_slot\[45\].index_register\[13\]$_DFF_P_/SI does not have access point

on a register that the ECO stage had not moved. The second attempt, with that cell's nets
cleared too, was stopped in its second pass to leave the machine to the top's sign-off
run and the flat checks. The flow keeps the route of every signal net after the ECO stage.
The stop came in the router's third pass, at a pin of a net that had kept its wires; why
that pin had no access point then was not found.

Clock clusters behind the small gates
-------------------------------------

In the lane routed with the column branch, the slot table's small clock gates each drove
their 26 registers through one leaf buffer, and those registers lie far apart: on that
build's clock tree database, 76 of the 195 small gates' leaf nets spanned over 40 um in
width and height together, the widest 49.4 by 24.6 um and the tallest 40.2 by 29.4 um. The clock hook
now gives a small gate one leaf buffer for each cluster of its registers within 35 um
(width and height together), found by k-means, and makes a gate with more than one leaf
buffer an ``ICGx4`` (commit 1662e27). At 25 um the clusters came to 577 leaf buffers, at
35 um to 399 and at 40 um to 346, on the same database.

The lane was built again from its clock tree on the placed database of that build (clock
tree at 8 threads, global and detailed route at 4, beside the top's seventh build and the
node cache's second ECO round). The first try of the clock stage, with the RTL's ``ICGx1``
driving up to five leaf buffers, put the slowest small gate's registers at 435.5 ps at SS,
and the target arrival with it, so that 1,509 delay buffers went in; it was stopped, and
the gate is now an ``ICGx4`` there:

.. code-block:: text

   cts: 195 small gates drive 400 leaf buffers
   cts: leaf groups from 247.8 to 292.3 ps (95th percentile 276.4 ps), small gates from 239.1 to 320.4 ps,
        gates up to 346.4 ps (u_node_test.g_record\[4\].u_gate.u_icg_west)
   cts: 513 groups from 333.1 to 373.7 ps, 611 delay buffers
   cts: dispatch column, candidate 3, SS -35.1 to -25.2 ps from the mean of 325.3 ps
   cts: dispatch column, candidate 3, FF -36.6 to -31.1 ps from the mean of 211.8 ps

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
     - worst clock-pin slew (ps)
   * - ``9_cts``
     - -1.8
     - SS -6.9, FF -19.2
     -
   * - ``10_groute``, after repair
     - -5.1
     - SS -12.9, FF -23.2
     -
   * - ``11_route``, extracted (the ECO stage's first report)
     - -13.2
     - SS -11.5, TT -13.5, FF -19.8
     - 42.6, over the corners loaded

The global route had no overflow, and the detailed route converged in seven passes (126
minutes at 4 threads, peak 13.2 GB):

.. code-block:: text

   27924 4323 2987 111 2 2 0

The worst clock-pin slew on the routed lane fell from 126.2 ps to 42.6 ps over the corners
loaded; the slot table's registers are no longer the worst.

The ECO stage then stopped in ``repair_design`` with

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_110102_/Y' and net '_058346_'
   at grid (172425, 32775): found route to 1 pins, expected 10

on a net from a ``BUFx3`` to ten ``OR4x1`` inputs, after the setup repair had resized 25
cells and swapped the pins of one, which took the worst setup path to +10.3 ps. Three ways
round it were tried, each as a commit of the ECO stage and each taken out again
(7b373b2):

* the changed nets routed globally again (3c8ee21), and then the stage run again without
  pin swaps (9979394): it stopped on the same net;
* every net routed globally anew (40aa921): it stopped on the same net;
* the net left as it was and the repair run again (ceac516): it stopped on a new net each
  time, ten in all, with 2 to 10 pins each, all over the lane.

So the global routes that the repair reads reach only one pin of many nets of this lane,
which the node cache's and the top's ECO stages did not meet, nor the lane's in the build
before. The cause was not found, and this build has no final database; the lane of 4bec0e2
stays the lane of record.

ECO stage with the signal wires cleared
---------------------------------------

Two probes of the ECO stage on this build's routed database, stopped after
``repair_design`` and not saved, found the cause of ``RSZ-0074``. Closing and opening the
incremental global route again between the setup repair and ``repair_design`` changed
nothing, and none of the drivers that it stopped on had been resized. With the wires of
every signal net destroyed before the incremental global route opened, ``repair_design``
ran through: it found 28 slew violations and repaired 17 nets. So the routes that the
repair read missed pins only while the detailed wires were there; how the wires spoil them
was not traced. Since the ECO route routes every
signal net again anyway, the stage now clears the signal wires first and keeps the clock
nets' (commit 167db5c). The same commit sizes up the driver of each kit pin that is still
over 288 ps on its extracted wires after ``repair_design``.

The stage then ran whole at 4 threads on the 11_route database of this build:

.. code-block:: text

   eco: wires of 80385 signal nets cleared
   [INFO RSZ-0051] Resized 25 instances: 3 up, 0 up match, 0 down, 22 VT      (setup, to +10.3 ps)
   [INFO RSZ-0034] Found 28 slew violations.
   [INFO RSZ-0038] Inserted 11 buffers in 17 nets.
   eco: u_node_test.setup_near[0][102]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_L, its loads' worst slew from 304.9 to 167.4 ps
   [INFO RSZ-0032] Inserted 162 hold buffers.
   eco: 37 delay cells for the hold misses that repair_timing left at 37 nets
   eco: 256 cells new or changed, 525 nets routed again

Eight drivers were sized for slew, six of them the node tester's scan flops (``SDFHx1`` to
``SDFHx2``). Run again from the committed ECO stage of 167db5c in a
scratch folder at the same thread count, the stage gave a bit-identical database.

The ECO route kept the 2,087 clock nets and converged in seven passes (80 minutes at 4
threads, peak 12.1 GB):

.. code-block:: text

   29589 3182 1921 35 2 2 0
   final: SS worst setup slack -37.0 ps, worst hold slack 7.6 ps
   final: TT worst setup slack 28.1 ps, worst hold slack 3.6 ps
   final: FF worst setup slack 60.7 ps, worst hold slack -1.4 ps
   clock slew: worst 42.9 ps over the corners loaded, at u_node_test.held_present[3]$_DFF_P_/CLK

Hold at FF comes to -1.4 ps, against -23.0 ps on the lane of 4bec0e2, and the clock-pin
slew stays at 42.9 ps. Setup at SS is worse at one port. The worst path, -37.0 ps, runs
from ``disp_valid`` through its input buffer and a ``BUFx12f`` repeater to an ``AND2x4``
109.2 ps later, and through one of the stage's delay cells (``HB1xp67``, 33.8 ps) into
``disp_valid_q``, whose clock arrives about 46 ps before the register that the port
budgets count from. Without the delay cell the path would miss by 3.2 ps. The stage puts
its smallest delay cell in front of each net that still misses hold, whatever that net's
setup slack, and only its growth to larger cells keeps 40 ps of setup; that is a weakness
of the stage, seen here. The next four paths are ``dist_data`` inputs at -9.6 to -5.9 ps;
-65.0 ps in all.

Sign-off of the lane with clock clusters
----------------------------------------

``signoff run signoff/rtu_lane.toml -j 4 --record`` ran whole on this database (the lane
build's branch at 167db5c, with the pending rows of that time), beside the top's sign-off
run and the node cache's ECO route (60 minutes):

.. code-block:: text

   PASS  size, placement, structure, grid, design, crossings, lvs, equiv, electrical, parasitics,
         corners, bench, macros, power, coverage, exceptions, constrained, clocks, sdc, ir,
         routing, rtl, gatesim, drc, mutants
   FAIL  slack        setup/func/SS: -0.035056 ns, disp_valid to disp_valid_q; 5 of 29173 endpoints miss, by 0.05513 ns in all
                      hold/func/FF and hold/shift/FF: -0.000156 ns, dist_data[33] to dist_data_q[33]; 1 endpoint
                      pending/output_setup/*: nothing fails under the pending row
   SIGNOFF FAIL rtu_lane (not signed off): 26 passed; failed: slack

Against the lane of 4bec0e2, electrical and clocks still pass, hold at FF goes from -23.0 ps
at 53 endpoints to -0.2 ps at one, and setup at SS from -28.1 ps at 216 endpoints to
-35.1 ps at five. The output ``bist_fail[2]`` (-14.1 ps before) now meets setup, so its
pending row is removed, and the other two rows now name this lane's figures; with them the
verdict on the same database is open on slack alone. Power is 46.8 mW (45.1 before). Its
figures are now the lane's in runs/signoff.csv. The top is still built on the lane of
4bec0e2. This lane's abstract differs from that one's only in its obstructions on the
threshold-implant layers and M1 to M6, whose lower edge moves from 0.043 to 0.103 um; its
pins are the same, and it blocks no more than the old one.

The routed picture ``rtu_lane_routed.png`` is now this lane's (``make runs/rtu_lane_routed.png``
on its final database).

Size at synthesis
-----------------

Sign-off's size check on the lane of 4bec0e2 counts 67,222 cells at synthesis of the
frozen RTL, against the specification's planned 67,000 and sign-off's ceiling of 134,000.
The lane of 167db5c, on the same RTL, recorded the same count in runs/signoff.csv.
