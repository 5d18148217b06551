Node cache at the crossbar's width
==================================

On the tall outline at the starting utilization of 48% the node cache was 105.4 um wide,
and the crossbar's wires across the middle bank rows overflowed 18,306 track units at
global route (Node cache on a tall outline). The outline keeps its height of 380.16 um,
and its width now follows from the wires across the cut between banks 1 and 2 (Floorplan,
Node cache): 172.8 um, a starting utilization of 28.8%. The die does not change. The run
was made on commit 4bec0e2 (RTL of b55aced) at 8 threads, in a build folder of its own.

.. code-block:: text

   outline: 172.800 by 380.160 um, starting utilization 28.8%
   [INFO GRT-0096] Final congestion report:
   M3             2154120        883694           41.02%             0 /  0 /  0
   M5             1692681        343902           20.32%             0 /  0 /  0
   congestion: 0 overflowed tiles in all

.. list-table::
   :header-rows: 1

   * - stage
     - 105.4 um, 48% (first pass)
     - 172.8 um, 28.8%
   * - ``7_place``, WNS at SS
     - +1.8 ps
     - -0.7 ps
   * - ``9_cts``, WNS at SS, hold at SS and FF
     - -24.1 ps, +21.8 ps, +4.7 ps
     - -9.4 ps, +3.1 ps, -6.1 ps
   * - global route, overflow
     - 18,306 track units (a tenth of the tracks held back)
     - none
   * - M3 and M5 use at global route
     - 72.7% and 58.5%
     - 41.0% and 20.3%
   * - ``10_groute`` after repair, WNS at SS, hold at SS and FF
     - repair stopped after 27 minutes
     - -0.5 ps, +0.4 ps, -9.8 ps (139 hold buffers)

Detailed routing
----------------

The first detailed route of this outline fell from 31,728 violations after the first pass
to 5,474 after the eighth, losing about 3% a pass from the fifth on, with shorts and
end-of-line keep-outs spread over M2 to M5. It was stopped there (1 h 57 min, 18.4 GB at
peak), so it left no report of where the violations lay.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5844.
   [INFO DRT-0199]   Number of violations = 5644.
   [INFO DRT-0199]   Number of violations = 5474.
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short              596     61    539     13    400     18    183      4     25
   eolKeepOut         381      0    553      0    963      0    357      0     54

The global route had no overflow, so the cause is local. Each data macro has 523 pins on
M4 along its west edge, on almost every track, and the eight data macros form one column
at the east edge. With a keep-out of 1 um the capture registers stood against those
pins at a local density of up to 0.72 (in 8.64 um bins), and the tag macro, 12 um west,
blocked the pins' M4 escape over 11 um of each row. The lane, whose ray-record macro is
the same and which routes clean, keeps 2 um. The next run keeps cells 6 um back from the
pin edge (the lane's 2 um keep-out and a placement blockage of 4 um) and puts the tag
macros 24 um from the data pins (commit b2dec04).

Two tries of that run stopped in detailed placement, because the blockage covered the end
caps at the rows' ends (DPL-0033, 1,400 end caps counted outside any row). The strip now
stops 0.27 um short of them. The third try placed and routed globally:

.. list-table::
   :header-rows: 1

   * - stage
     - keep-out 1 um, tag 12 um from the pins
     - keep-out 2 um, strip 4 um, tag 24 um from the pins
   * - ``7_place``, WNS at SS
     - -0.7 ps
     - +3.9 ps
   * - ``10_groute`` after repair, WNS at SS, hold at SS and FF
     - -0.5 ps, +0.4 ps, -9.8 ps
     - -0.7 ps, +22.0 ps, +0.6 ps
   * - overflow at global route
     - none
     - none
   * - detailed route, violations after the first to fourth passes
     - 31,728, 15,562, 15,044 and 7,768
     - 33,415, 15,001, 16,361 and 8,819

The strip did not help the detailed router, so the capture registers at the pins were not
the cause, and this run was stopped too. Both runs held back only a tenth of every track at
global route, a setting made for the tall outline, where a fifth overflowed. The lane holds
back the platform's quarter, and its route settings already say that a tenth left the
detailed router far from convergence. The likely cause is that with a tenth the global
router fills the guides up to nine tenths of the tracks in places, which leaves the
detailed router too little room; no detailed route has shown it yet. The node cache now
holds back a quarter, as the lane does (commit 9be697f). The strip and the tag
macros' place are kept, since placement was no worse with them (+3.9 ps against -0.7 ps).

With a quarter held back, the global route of the same placement (commit 9be697f) has no
overflow either, with more room left on the layers that the crossbar uses:

.. code-block:: text

   M3             1827909        797240           43.61%             0 /  0 /  0
   M5             1487434        434519           29.21%             0 /  0 /  0
   congestion: 0 overflowed tiles in all
   10_groute: SS worst setup slack -13.8 ps, worst hold slack 20.2 ps
   10_groute: FF worst setup slack 69.8 ps, worst hold slack 2.5 ps

Detailed route with a quarter held back
---------------------------------------

The detailed route of that global route (commit 9be697f, 8 threads) converged in 13
passes and 55 minutes, with a peak of 17.8 GB:

.. code-block:: text

   21003 4850 4937 617 177 158 129 106 48 42 15 7 0

The final stage then read, with the extracted parasitics:

.. code-block:: text

   final: SS worst setup slack -25.3 ps, worst hold slack 11.3 ps
   final: TT worst setup slack 30.7 ps, worst hold slack 1.3 ps
   final: FF worst setup slack 58.7 ps, worst hold slack -5.1 ps
   clock slew: worst 93.4 ps over the corners loaded, at u_bank0.u_tag_mem.rdata[21]$_SDFF_PN0_/CLK

The worst setup paths run from ``bist_cmd_valid`` to the data and tag macros' collars. The
collar registers are clocked 61 ps before the port budgets' reference register
(``u_fill.high[48]``, behind the fill buffer's clock gate), and most of the path's 189 ps is
the wire from the input buffer across the partition.

Sign-off of the routed node cache
---------------------------------

``signoff run signoff/rtu_node_cache.toml`` on this final database (commit 9be697f's flow,
83 minutes) passed 21 checks, among them routing, DRC, LVS and IR once their pending rows
from the tall outline are removed, which the run asks for:

.. code-block:: text

   FAIL  ir           fail pending/*: nothing fails under the pending row rtu_node_cache:ir:*: remove the row
   FAIL  lvs          fail pending/shorts: nothing fails under the pending row rtu_node_cache:lvs:shorts: remove the row
   FAIL  drc          fail pending/*: nothing fails under the pending row rtu_node_cache:drc:*: remove the row
   FAIL  routing      fail pending/*: nothing fails under the pending row rtu_node_cache:routing:*: remove the row
   OPEN  slack        fail setup/func/SS: -0.02476 ns, bist_cmd_valid to u_bank3.u_data_lo_collar.wrapper_ren$_SDFF_PN0_/D; 4 of 19588 endpoints miss
                      fail output_setup/func/SS: -0.009245 ns, busy$_SDFF_PN0_/QN to busy; 3 of 2117 endpoints miss
                      fail hold/func/FF: -0.005265 ns, scan_in[10] to u_bank3.u_tag_mem.rdata[24]$_SDFF_PN0_/SI; 28 of 19602 endpoints miss
   OPEN  clocks       fail slew/func/TT: 87.822 ps (at most 60), u_bank0.u_tag_mem.rdata[21]$_SDFF_PN0_/CLK; 55 of 8638 pins over
   OPEN  electrical   fail slew/func/SS: 43 pins over; worst u_output2.rsp_data[189]$_SDFF_PN0_/D 0.4197 ns (at most 0.32)
   FAIL  record       the figures of the tall outline's first pass in runs/signoff.csv

The DRC ran on 141 of the die's 702 windows, as sign-off draws them. The pending rows now
hold the misses of this run, and the figures in runs/signoff.csv are this run's.

ECO stage
---------

The node cache now finishes through the ECO stage, as the lane does (commit 9fa28e5). The
stage split five clock leaf nets whose far registers were over 60 ps of slew, added 138
buffers for slew, 85 hold buffers and 28 delay cells, and sized 16 cells for setup. Sizing
took the worst setup path from -25.3 to -24.3 ps. Rebuffering was also tried there and
added nothing, since new buffers on the routed nets find no guides (RSZ-0075), so it is
left out. Every signal net was then routed again along its guides, clean after 10 passes
(82 minutes at 4 threads beside the top's route):

.. code-block:: text

   20975 4753 4785 479 215 179 8 3 3 0
   final: SS worst setup slack -10.8 ps, worst hold slack 16.9 ps
   final: FF worst setup slack 69.0 ps, worst hold slack -5.6 ps
   clock slew: worst 105.6 ps over the corners loaded, at u_fill.beat_data[97]$_SDFF_PN0_/CLK

The new route took the BIST command paths to -10.2 ps in sign-off. A part of sign-off was
run on this database (``--only`` lock, structure, equiv, gatesim, parasitics, electrical,
slack, corners, clocks, exceptions, constrained, sdc, placement, grid, routing, lvs and
record), leaving out the benches, coverage, mutants, power, IR and DRC, which passed on the
database before the ECO stage:

.. list-table::
   :header-rows: 1

   * - check
     - before the ECO stage
     - after it
   * - setup at SS
     - -24.8 ps, 4 endpoints
     - -10.2 ps, 4 endpoints
   * - setup at the outputs
     - -9.2 ps at ``busy``
     - met
   * - hold at FF
     - -5.3 ps, 28 endpoints
     - -5.0 ps, 12 endpoints (``l1_fill_data`` into the fill buffer)
   * - slew over 320 ps at SS
     - 43 pins, worst 419.7 ps
     - one pin, 320.1 ps
   * - clock-pin slew over 60 ps at TT
     - 55 pins, worst 87.8 ps
     - 30 pins, worst 99.3 ps at ``u_fill.beat_data``
   * - LVS
     - clean
     - clean
   * - routing
     - clean
     - clean

That run passed 14 checks, among them routing, LVS, equivalence, gatesim and record, and
missed slack, clocks and electrical as in the table (55 minutes at 4 cores). The fill
buffer's leaf net got slower in the new route and was not split, because the ECO
stage judges the slew before routing again. The project's scan shift check passes on the
routed node cache before the ECO stage (14 chains), and its clock check alone gives 281.7 to
375.9 ps of insertion and 94.3 ps of skew at SS, 185.0 to 268.6 ps at FF, and 11.9% SLVT.

Full sign-off after the ECO stage
---------------------------------

``signoff run signoff/rtu_node_cache.toml -j 3`` was run whole on the database after the ECO
stage (commit 9fa28e5, run from bd87926 for its pending rows; 85 minutes beside the top's
route). Its verdict is SIGNOFF OPEN: 26 checks pass, among them routing, DRC, LVS, IR,
power, benches, coverage, mutants, equivalence and record, and three stay open under their
pending rows, with the figures of the partial run above:

.. code-block:: text

   OPEN  electrical   slew/func/SS: 1 pins over; worst _42778_/B 0.3201 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.010207 ns, bist_cmd_addr[6] to u_bank3.u_data_lo_collar.wrapper_ren; 4 endpoints
                      hold/func/FF: -0.004995 ns, l1_fill_data[90] to u_fill.beat_data[90]; 12 endpoints
   OPEN  clocks       slew/func/TT: 99.26 ps (at most 60), u_fill.beat_data[97]/CLK; 30 of 8638 pins over
   PASS  ir           VDD 0.97% (6.79 mV), VSS 0.93% (6.54 mV)
   PASS  power        72.17 mW on test=latency at TT
   PASS  drc          0 violations (258 rules)
   SIGNOFF OPEN rtu_node_cache (not signed off): 26 passed; open: slack, clocks, electrical

The ECO stage judges clock slew before it routes the signal nets again. It split five leaf
nets then, and the fill buffer's leaf net crossed the limit only in the new route, so it was
not split. A second round of the stage on this database would see it.

Second ECO round
----------------

The ECO stage and its route were run again on the same routed database (11_route of commit
9fa28e5; the flow's changes since then leave the node cache's earlier stages as they were),
at 6 threads beside the top's and the lane's routes.

With the clock nets keeping their wires in the ECO route (commit 2f62dff), the stage made
the same edits as before, and every other signal net was routed again, clean after nine
passes (82 minutes):

.. code-block:: text

   20783 2202 1173 77 34 31 31 7 0
   final: SS worst setup slack -12.6 ps, worst hold slack 18.1 ps
   final: TT worst setup slack 41.2 ps, worst hold slack 5.0 ps
   final: FF worst setup slack 68.2 ps, worst hold slack -5.7 ps
   clock slew: worst 107.3 ps over the corners loaded, at u_fill.beat_data[97]$_SDFF_PN0_/CLK

So the route of the clock nets was not the cause, and the explanation in Full sign-off after
the ECO stage, that the fill buffer's leaf net crossed the limit only in the new route, was
wrong. A look at the databases shows it. ``u_fill.beat_data[97]`` hangs on
``clknet_leaf_163_clk_regs``, a leaf of 31 registers whose pins span 11.8 by 93.7 um, and
the stage put 30 of them behind a new ``BUFx12f``, in series with the leaf's ``BUFx16f``.
The new net was as long as the old one, behind a weaker buffer one stage later. Two other
leaves got the same edit (30 of 31 loads each).

The stage now cuts such a net instead (commit 8e1d501): where the loads near the slow pins
are three quarters of the net or more and a buffer drives it, the loads are halved along
the longer side of their box until each part spans at most 40 um in width and height
together, and each part but the one nearest the buffer gets a copy of the buffer on the
same input net. On this database that made 13 copies on the three long leaves, and left the
two leaves with 3 slow loads each to the old edit:

.. code-block:: text

   eco: 15 of the 31 loads of clknet_leaf_165_clk_regs behind clkbuf_eco_0, a copy of its buffer, at (119.2, 231.9)
   eco: 15 of the 31 loads of clknet_leaf_163_clk_regs behind clkbuf_eco_5, a copy of its buffer, at (120.7, 285.9)
   eco: 3 of the 31 loads of clknet_leaf_154_clk_regs behind clkbuf_eco_10 at (71.1, 289.3)
   eco: 293 cells new or changed, 567 nets routed again

Its route cleared 53,214 signal nets, kept the 375 clock nets, and converged in seven
passes (92 minutes at 6 threads, of which the run was held for 15 so that the top's route
had the memory; peak 17.2 GB):

.. code-block:: text

   21083 2327 1400 97 7 5 0
   final: SS worst setup slack -15.5 ps, worst hold slack 14.9 ps
   final: TT worst setup slack 40.9 ps, worst hold slack 2.0 ps
   final: FF worst setup slack 68.0 ps, worst hold slack -9.2 ps
   clock slew: worst 58.8 ps over the corners loaded, at u_bank2.u_data_hi_mem.rdata[45]$_SDFF_PN0_/CLK

The clock-pin slew is now within the limit at the slowest corner, but setup at SS and hold
at FF are worse than after the first round (-12.6 and -5.7 ps with the same route settings).

``signoff run signoff/rtu_node_cache.toml -j 3`` ran whole on this database (commit
8e1d501 with the pending rows of that time; 97 minutes beside the top's sign-off run and the
project's flat checks):

.. code-block:: text

   PASS  size, design, structure, equiv, bench, coverage, rtl, gatesim, mutants, grid, lvs,
         placement, crossings, power, ir, parasitics, corners, macros, routing, drc, exceptions,
         constrained, sdc, goals, record
   OPEN  electrical   slew/func/SS: 4 pins over; worst u_bank2.rsp_data[486]$_SDFF_PN0_/D 0.3246 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.015179 ns, bist_cmd_addr[4] to u_bank3.u_data_lo_collar.wrapper_addr[4]; 4 endpoints
                      hold/func/FF: -0.009226 ns, u_bank0.u_mshr.line[94] to u_bank0.u_mshr.line[23] (SI); 33 endpoints
   FAIL  clocks       only its pending row for clock-pin slew, under which nothing fails now
   SIGNOFF FAIL rtu_node_cache (not signed off): 26 passed; failed: clocks; open: slack, electrical

The clock-pin slew limit is met at every pin, so its pending row is removed, and the
verdict on the same database is then open on slack and electrical. The DRC ran on 141 of
the die's 702 windows. The worst hold paths at FF are scan shift paths between bank 0's
MSHR line registers, then ``l1_req_addr`` and the fill buffer's beat registers; they were
not yet traced to the cut leaves' clock arrivals. The top still takes the node cache of
9fa28e5, whose views it was built on.

Third ECO round
---------------

The ECO stage of 167db5c was run on the same routed database (11_route of 9fa28e5) at 4
threads. It clears the signal wires first, sizes the drivers of kit pins still near the
slew limit after ``repair_design``, and repairs hold to 20 ps in place of 10, since the
second round's route left up to 9.2 ps of hold missing at FF:

.. code-block:: text

   eco: wires of 53494 signal nets cleared
   [INFO RSZ-0051] Resized 16 instances: 6 up, 0 up match, 0 down, 10 VT      (setup)
   [INFO RSZ-0038] Inserted 138 buffers in 130 nets.                          (slew)
   eco: _52836_ from NOR2x1_ASAP7_75t_R to NOR2x1p5_ASAP7_75t_R, its loads' worst slew from 343.7 to 246.4 ps
   [INFO RSZ-0046] Found 3512 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3323 hold buffers.
   eco: 28 delay cells for the hold misses that repair_timing left at 28 nets
   eco: 3545 cells new or changed, 7040 nets routed again

The leaf cuts were those of the second round. 58 drivers were sized for slew, most of
them ``NOR2x1`` gates whose loads ``repair_design`` had left at up to 343.7 ps. The wider
hold margin took 3,323 hold buffers (1.7% more cell area), against 103 at 10 ps.

The first ECO route, at 4 threads, was killed for memory 20% into its first pass, when the
lane's sign-off run started beside it and the top's. The second, at 6 threads, ran with
these violation counts after each pass, against the second round's
``21083 2327 1400 97 7 5 0``:

.. code-block:: text

   28260 4048 2366 920 790 631 559 472 386 296 236 229

After twelve passes (114 minutes) the last pass had taken the count only from 236 to 229,
and the run was stopped there, without a database. The 3,323 hold buffers and their nets,
32 times the second round's 103, are the likely cause; where the violations lie was not looked
at. The node cache's ECO stage keeps the flow's 10 ps margin again; the mechanism for a
level's own margin stays in the stage. The node cache of record is unchanged: the second round's
figures in signoff/pending, and 9fa28e5 in the top.
