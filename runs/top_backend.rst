Top through scan and clock tree
===============================

The top of commit 1446196 was placed with the lane's views of its scan-inserted placement
(``VIEWS_STAGE=8_scan``, written from the lane of 1446196) and the node cache's placed
views of the first placement, then taken through scan insertion and its own clock trunk
with the hooks of commit a21ddd5, in a scratch build folder at 4 threads. Global routing
was stopped in its extra iterations (26 of 30), so there is no overflow or DRC figure. Every figure here rests on placed views of the partitions and is
an estimate.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - TNS (ns)
     - hold SS and FF (ps)
   * - ``7_place``
     - -195.1
     - -2.29
     - not judged
   * - ``8_scan``
     - -204.7
     - -1.26
     - not judged
   * - ``9_cts``, BUFx24 LVT trunk
     - -170.4
     - -82.3
     - +13.2 and +9.1, 323 hold buffers
   * - ``9_cts``, BUFx16f SLVT trunk (committed)
     - -152.9
     - -70.0
     - +24.8 and +9.2, 208 hold buffers

With the narrower lanes, the seeded start already lay at 7.6% overflow, under the
placer's usual 10%, so global placement stopped at iteration 0 and repair inserted 20,225
buffers. Running to 3% overflow (``-overflow 0.03``, now in the top's settings) converged
at iteration 2,389, and that is the placement above.

The worst placed paths are the southeast reset copy ``u_reset/east_rst_n`` into the L1
request logic at the north edge (-195 ps), ``ray_ready`` (-107 ps) and ``disp_data[256]``
into ``disp_valid[3]`` (-68 ps). The first needs a reset copy of its own by the L1 ports,
the others a shorter path from the dispatch register in the west strip. The top's trial
with the first partition views (``top_placement.rst``) placed at -38.8 ps, so the top does
not meet -63 ps with the present views.

Most of the TNS after the tree is ``scan_in`` into the lanes: the flow leaves ``scan_en``
free and times the scan inputs at the functional period against a 500 ps budget across
the die (-153 ps on ``scan_in[20]``), and the lanes' views keep their scan arcs, so the
same paths also reach functional sign-off. The views need to be written with ``scan_en``
held, or the paths need an exception with its reason. Neither is done.

Clock, committed trunk, at ``9_cts``:

.. list-table::
   :header-rows: 1

   * - sinks
     - SS (ps)
     - FF (ps)
   * - partition clock pins
     - 260.5 to 266.4
     - 186.8 to 190.4
   * - top ``clk`` registers
     - 399.5 to 496.5, mean 463.2
     - 270.0 to 343.0
   * - top ``axi_clk`` registers
     - 472 to 479
     - 281 to 287

Trunk repeaters tried, arrival at the partition clock pins at SS:

.. list-table::
   :header-rows: 1

   * - buffer
     - 110 um apart
     - 150 um apart
   * - BUFx24 LVT
     - 325 to 331
     - 308 to 315
   * - BUFx24 SLVT
     - 287 to 292
     - 272 to 278
   * - BUFx16f LVT
     - 302 to 309
     - not run
   * - BUFx16f SLVT
     - 263 to 268
     - not run

The first grouping of the top's registers on taps left the channel registers at 406 to
776 ps. Splitting them out and sending each register east of the lanes to its nearest tap
gave 399 to 497 ps. The node cache's own tree spans 142 to 362 ps
(``node_cache_backend.rst``), so on a 263 ps trunk its latest register would sit near
625 ps, over the 595 ps limit, and the flat skew would be well over 100 ps. The fix
belongs in the node cache's tree. Scan put the top's 1,902 flops on four chains (141 on
``axi_clk``, three of 587 on ``clk``), traced whole by ``scripts/scan_map.tcl``, with no
chain ending on a barred flop.

Not run: the top's routing, final database and GDS, its IR drop with bump sources, and any
sign-off run beyond ``--early`` on ``8_scan`` (lock, placement, sdc, constrained and
exceptions pass).

Global-route congestion and the west strip
------------------------------------------

The clock-tree database above was routed globally in a trial (the top's own settings, a
quarter of the tracks held back, three congestion iterations, 3 threads). The congestion
report stops at 10,000 tiles of each direction, and it filled: 20,000 tiles overflowed,
6,131 over lane 1, 7,166 over lane 2 and 5,896 over the node cache. A partition leaves the
top only M7, which is vertical, so every tile of horizontal demand over a lane is
overflow. The nets in the horizontal overflow over lanes 1 and 2 are the leaf buffers'
(``u_leaf``, 735 tiles) and ``lane_leaf_data`` (286 tiles). The placed top shows why:
of the 4,020 cells of the leaf arbiter, 1,399 lay in the west strip, and half lay east of
x = 91 um, in the middle channel and beyond. Of the dispatch's 3,890 cells, 1,390 lay in
the strip and the median was at x = 310 um. The strip, 10.4 um wide, holds about 3,900 um2
and could not take these cells with their repair buffers.

The requirements bound only plain channels at 12 um, and the west strip holds logic, so
the strip now takes the width that the die leaves over: 87 um, with the node cache at the
east edge. With the strip spread over at the start, the seeded places already lay under
the placer's overflow target, and global placement ended at iteration 0 (-1,113 ps). The
top's cells now start within 2 um of their region's centre.

Placement trials in a scratch folder, with the lane's views of its scan-inserted placement
and the node cache's placed views (both from before this change), 3 threads:

.. list-table::
   :header-rows: 1

   * - trial
     - WNS at SS (ps)
     - TNS (ns)
     - worst path
   * - 87 um strip, cells spread over their regions
     - -1,113
     - -346.5
     - placement stopped at iteration 0
   * - cells from their region's centre, new dispatch and an L1 reset copy
     - -190.5
     - -1.05
     - ``u_reset/east_rst_n`` to ``l1_request_q`` and ``node_fetch_q``
   * - and a reset copy for the status registers along the central channel
     - -60.8
     - -0.061
     - ``l1_req_ready`` to ``l1_request_near``

The dispatch register now takes ``ray_data`` whenever ``ray_ready`` is high, and whether
its tag is in flight is a register (Top, Ray dispatch), which removed the dispatch paths
(-107 and -160 ps before). The last path runs from the L1 pin through an AND gate at the
pin and 500 ps of repeaters to its register, which the placer, driven by wire length
alone, put halfway to the register that follows it.

The last placement trial was routed globally in the same way. The overflow left the lanes'
west side: it now lies around the central channel, over the east end of lanes 1 and 2 and
the west third of the node cache (x = 320 to 420 um, y = 140 to 290 um), and the report
again filled its 20,000 tiles. Its nets are the node responses (``node_rsp_data``, in
15,778 tiles beside the lanes and 14,450 over the node cache) and the node requests. The
node cache is 199 um high and stands under the L1 ports, while the lane column is 371 um
high: lane 2 overlaps the node cache by 10 um and lane 3 not at all, and even lanes 0 and 1
meet their bank rows over only part of their height. Each lane's 512 response wires must
therefore turn north or south inside the 10.4 um central channel, whose vertical tracks
(M3, M5 and M7) number about 500 after the reserve. The channel cannot carry the response
buses of even one lane that way. The remedy is a node cache as high as the lane column,
with each bank row facing its lane (for example both data macros of a bank stacked at the
crossbar side, about 94 um a row and 105 um across), so that every response wire crosses
the channel straight. That floorplan was not tried, and the top was not routed.


Top on the tall node cache
--------------------------

The node cache was then made as high as the lane column, with each bank row facing its lane
(Node cache on a tall outline), and the top's floorplan was rebuilt around it. These trials
ran in scratch folders at 4 threads, with the lanes' routed views and the new node cache's
views of its placement or clock tree, and global routing without the repair after it
(``FIRST_PASS=1``) and with five congestion iterations.

.. list-table::
   :header-rows: 1

   * - trial
     - placed WNS at SS
     - after the tree, SS setup and FF hold
     - global-route overflow
   * - registers in a 25.92 um strip east of the node cache, node cache views of its placement
     - +25.7 ps
     - -217.7 ps (the untreed view), middle channel's tap 280 to 692 ps
     - stopped after an hour in its extra iterations
   * - and a soft blockage over the middle channel, L1 pins over the node cache's
     - +101.5 ps
     - hold repair ran out of buffers (RSZ-0060, 5,773 inserted)
     - not reached
   * - and node cache views of its clock tree
     - as above
     - -5.2 ps, +1.3 ps
     - 5,037 track units, horizontal over the node cache
   * - registers below the lane column, node cache at the east edge
     - +30.5 ps
     - -4.0 ps
     - 772 track units, in one column over lanes 2 and 3

With placed views, the node cache's outputs reached the lanes about 200 ps before the lanes'
own registers were clocked, since the view has no tree, and hold repair at the top filled
the lanes' response inputs with delay cells until it stopped. Views written from the clock
tree on now carry the tree's insertion. In the third trial the overflow lay over the node
cache between x = 450 and 600 um: the 500 or so wires from the registers and BIST
controllers in the strip east of the node cache to the lanes could not cross its outline,
which the top crosses only on M7, and the south strip of 7.56 um could not take them. The
registers now sit below the lane column, where the lanes' rows leave 11.88 um, and reach
the central channel directly. Leaf arbiter registers that the placer had spread along the
middle channel (426 of them, whose tree spanned 280 to 692 ps) are kept out by a soft
blockage.

Routed top
----------

The last trial's databases through the clock tree (registers below the lane column, commit
144ef4f's floorplan) were taken as the top's own, with the node cache's views of its clock
tree, and then routed with the node cache's routed views. Three faults were met on the way:

* The repair after global routing spent over ten minutes on the 1,223 ``scan_en`` paths to
  the west strip's SE pins without a gain. The flow now leaves out their functional setup,
  which sign-off holds low by case analysis, and this run took the global route without
  repair (``FIRST_PASS=1``).
* The detailed router stopped with DRT-0255 at seven pins of lanes 1 and 3 (their clock pins
  and node responses), whose M6 pins lie half a track off the kit's M6 tracks. A second set
  of M6 tracks half a pitch up reaches them. The partition clock pins' last hop is now a
  signal net with the plain rule. Both were applied to the clock-tree and global-route
  databases of this run by one-off scripts, as the committed floorplan and clock stages now
  build them.
* The constrained check failed on ``l1_req_addr[5:0]``, whose node cache pins are constant
  and have no arc in its timing model. The top's constraints now state the constant.

The detailed router was stopped after two passes (``ROUTE_ITERATIONS=1``, 38 minutes at 8 to
10 threads) to leave time for sign-off:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9740.
   [INFO DRT-0199]   Number of violations = 2115.
   final: SS worst setup slack 44.9 ps, worst hold slack -37.6 ps
   final: TT worst setup slack 185.6 ps, worst hold slack -58.2 ps
   final: FF worst setup slack 248.6 ps, worst hold slack -72.2 ps
   clock slew: worst 201.7 ps over the corners loaded, at u_dispatch/disp_valid[0]$_SDFF_PN0_/CLK

Setup is met at every corner. Hold misses and the clock slew at the west strip's tree are
left from the global route without repair; the routing leaves 2,115 violations. The
routed picture is ``isabelline_rtu_routed.png``.

Flat timing (``make checks-flat`` on the three final databases, SS and FF, both modes) failed
in every run before any path was timed:

.. code-block:: text

   2177 drivers inside the levels without parasitics
   CHECK FAIL: isabelline_rtu final func SS: drivers without parasitics, the first _195_/L
   Warning 1652: build/isabelline_rtu/parasitics/SS.spef line 3199109, pin axi_clk_tap:12 not found.

sta finds no pin for 2,257 connections of the top's SPEF, all on the trunk and tap buffers
that the clock stage builds by odb, so their nets stay without parasitics. The first driver
named, a tie cell, drives a net without wires. Neither is mended.

The top's sign-off run on this database (``signoff run signoff/isabelline_rtu.toml -j 6
--only`` lock, design, size, structure, placement, macros, grid, routing, power, ir,
corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels and
goals, leaving out the RTL checks that CI runs and DRC) had passed lock, size, design,
placement and grid after 31 minutes and had not finished the rest when the session
closed. No full sign-off run of the top exists yet; its known misses from the flow's own
reports are in signoff/pending.

Names, sign-off run and a second routing pass
---------------------------------------------

The clock stage had given every trunk, tap and delay buffer the name of the net it drives.
A netlist cannot hold both, so the sign-off run's equivalence check stopped on the exported
netlist and sta read the SPEF's nodes of those nets as pins of the buffers:

.. code-block:: text

   ERROR: Cannot add cell `\axi_clk_tap' because a signal with the same name was already created

The stage now names each net ``NAME_net``. The routed database of 59f3ed5 got the same 78
net names by a one-off script outside the repository, which also wrote its netlist and
extraction again. Flat timing then ran to figures (Own checks, Flat timing).

``signoff run signoff/isabelline_rtu.toml -j 6 --record`` on that database passed lock,
size, design, equiv, rtl, coverage, bench, gatesim, placement, grid and mutants, and
failed structure (two constant AXI response bits and eight whole-word AXI address and
strobe bits not listed) and crossings (the lanes' constant leaf-record bits, which have no
clocked arc in the lane's view, and ``scan_in`` straight into the partitions' chains). Both
are now listed with their reasons, and ``--only structure,crossings`` passes. The run was
then ended by the kernel for memory at 31.5 GB, in its DRC windows, while the lane and the
top were being routed beside it. Routing, power, IR, DRC, LVS and the timing checks of the
top have therefore still not been run by sign-off. A sign-off run of the top needs about
32 GB and must run alone.

The top was built again from its clock tree in a scratch checkout, with the top's clock
stage of fc6437f, the flow's stages of 96b953d and the lane's and node cache's views of
46364e1 and 157806b, now with repair after global routing. The second set of M6 tracks of the committed floorplan was added to the database
by the same one-off script as before, since its floorplan stage was not run again; without
it the router stopped with DRT-0255 at lane 1's clock pin.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
   * - ``9_cts``
     - -7.3
     - SS +11.9, FF -6.6
   * - ``10_groute``, after repair
     - +0.1
     - SS +13.9, FF +4.6

The detailed router, at 8 threads and without a pass limit, left these violations after
each pass, and was stopped after thirteen passes and 2 hours 20 minutes to give the
machine to the lane's sign-off run:

.. code-block:: text

   10154 2392 1731 625 281 260 217 188 176 176 165 156 153

The count settles near 150, so more passes alone will not clear it. The final stage, the
GDS and the timing with extracted parasitics of this build were not reached, and where
the last 153 violations lie was not read.

Third build, on the node cache at the crossbar's width
------------------------------------------------------

The top was built again on commit 4bec0e2 from synthesis, with the node cache 172.8 um wide
and the lane and node cache views of their clock-tree stages (``VIEWS_STAGE=9_cts``), at 6
threads. The die stays 596.16 by 397.44 um, and the west strip narrows to 139 um.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
   * - ``7_place``
     - +54.1
     - not judged
   * - ``9_cts``
     - -4.4
     - SS +17.3, FF -3.4
   * - ``10_groute``, after repair
     - +6.5
     - SS +24.9, FF +7.1

The global route overflowed 936 tiles on M3 by one track each, all in tiles that overlap
lanes 2 and 3, and 96 on M6. The detailed router, limited to twelve passes, left these
violations after each of its first ten passes, and was in its eleventh when the session ended:

.. code-block:: text

   16215 4339 2711 581 526 450 432 395 390 344

Most of the first pass's violations were shorts on M6 (2,086), where the top's second set
of M6 tracks lies half a pitch from the kit's. The final stage of this build was not
reached.

Fourth build, lanes on M6's track period
----------------------------------------

The third build's first routing pass had 2,086 shorts on M6, between wires on the kit's M6
tracks and on the second set half a pitch up that reached the M6 pins of lanes 1 and 3. The
first build's report held 709 Rect Only violations, about half of them on the tap delay
chains, the taps and the trunk. The fourth build (commit 51693ea, 6 threads) changes four
things:

* Every lane stands on a multiple of 8.64 um, where the kit's M6 tracks meet the 4.32 um
  grid, and the second M6 track set is gone. Lane 0 moves up 8.64 um, lane 1 up 4.32 um and
  lane 3 down 4.32 um. The middle channel widens to 12.96 um and the south strip below
  lane 3 narrows to 7.56 um.
* The new steps between lanes 0 and 1 and between lanes 2 and 3 take soft blockages. In a
  trial without them the placer put four status registers between lanes 2 and 3, and the
  tree, which clocked them from the middle channel across lane 2, put them 258 to 712 ps
  apart. Hard blockages left a repair buffer without a legal place (DPL-0036).
* The nets of the delay chains in front of the taps are signal nets.
* A quarter of every track is held back at global route, as in the partitions.

The lanes' views are now those of their routed final stage, and the node cache's those of
its clock-tree stage at 172.8 um.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
   * - ``7_place``
     - +18.8
     - not judged
   * - ``9_cts``
     - +5.6
     - SS +16.2, FF -6.5
   * - ``10_groute``, after repair
     - +9.9
     - SS +25.7, FF +1.2

The trunk reaches the partitions' clock pins at 236.8 to 248.1 ps at SS, and the taps are
padded to the partitions' mean register arrival of 566.8 ps. The global route overflowed
105 tiles, all in the south strip under the node cache (x 488 to 498 um), where the AXI4-Lite
slave, the node cache's BIST controller and the south tap crowd a strip 7.56 um high. With
the clock nets still held to M6 and M7, the detailed router left these violations after
each pass, and was stopped after the eleventh:

.. code-block:: text

   7235 1985 1450 391 305 272 259 226 222 217 200

Shorts on M6 fell to 163 in the first pass. What was left after the seventh pass was almost
all Rect Only, on M5 (117), M2 (66) and M4 (21), and the count fell by about five a pass.
Every register's clock pin below the taps was routed up to M6, through a stack of vias
over the cells, so the clock nets now take the top's own clock layers, M4 to M7, and the
global and detailed routes were run again from the clock-tree stage. That did not lower
the Rect Only count. The next route's report names their nets (below).

With the clock nets on M4 to M7 the first pass left 7,747 violations. For lack of time in
the session this route was limited to five passes (``ROUTE_ITERATIONS=4``, 9 threads, 65
minutes):

.. code-block:: text

   7747 1918 1274 248 201

Of the 201 left, 123 are Rect Only, 72 of them on M2. Their nets are named in the router's
report: the delay chains in front of the taps (33 on ``axi_clk_tap``'s, 18 on the south
tap's, 21 on the central channel's) and the trunk's nets at double width (39). The pad
stage puts every delay buffer of a tap at the tap's centre, so the legalizer abuts them,
and each short net between two abutting buffers is patched on M2. The next build should
space those buffers apart. The 21 shorts on M6 lie at lane 3's east pins (x 411 um), where
the turned wires to the node cache meet them.

The final stage, with the lanes' routed views and the node cache's views after its ECO
stage, read:

.. code-block:: text

   final: SS worst setup slack -100.1 ps, worst hold slack -42.0 ps
   final: TT worst setup slack 131.9 ps, worst hold slack -21.5 ps
   final: FF worst setup slack 226.0 ps, worst hold slack -22.1 ps
   clock slew: worst 161.6 ps over the corners loaded, at u_reset/north_rst_n$_DFF_P_/CLK

The worst setup path runs from ``l1_fill_data[45]`` into the node cache through two
``HB4xp67`` delay cells (228 ps) that hold repair put in after global routing, against the
node cache's clock-tree views. Against the node cache's final views the same delay costs
setup at SS. The cause inside the views was not read. The top's sign-off run was not
started in this session.

Fifth build, delay chains spread out
------------------------------------

The fifth build starts again from the fourth build's scan stage (commit 6d4d644, 8
threads), with the node cache's views after its ECO stage in place of its clock-tree views,
and changes two things in the clock stage:

* Each delay buffer in front of a tap is placed on the line from the chain's driver to the
  tap, the chain spread evenly along it after every new buffer, so that the balance is
  measured as the buffers will stand. No two of them abut.
* The trunk keeps its double spacing on every layer and its double width on M6 and M7 only.
  The fourth build's 36 Rect Only violations on the trunk lay on M2, M4 and M5.

With the node cache's final views the partitions' mean register arrival is 589.7 ps at SS,
22.9 ps later than with its clock-tree views, and the taps are padded to it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
   * - ``9_cts``
     - +11.3
     - SS +13.1, FF +8.3
   * - ``10_groute``, after repair
     - +8.9
     - SS +33.0, FF +9.3
   * - ``final``
     - +64.1
     - SS -43.7, TT -15.0, FF -3.7

The global route again overflowed 105 tiles in the south strip under the node cache, on M6
and M7 mostly, among the nets of the AXI4-Lite slave and the node cache's BIST controller.
The detailed router converged without a pass limit in nine passes (65 minutes, peak 15.5
GB):

.. code-block:: text

   7121 1515 957 54 8 6 6 6 0

The final stage's worst setup path at SS has 64.1 ps to spare, so the L1 fill inputs are
met against the node cache's final views. The hold misses at SS are again ``scan_en`` into
the AXI4-Lite slave's registers. The cause is in the flow: every repair stage held the test
ports low by case analysis after ``repair_design``, though the top's flow constraints leave
them free, so hold repair never timed these paths. Commit d9bd439 restores the case only
at levels whose constraints hold the test ports; the fifth build predates it. The clock
slew of 177.9 ps is at ``u_reset/north_rst_n``, a register at the north edge (513.3,
389.9 um) that the tree builder put on a leaf net with the lane 0 BIST registers about 100 um
to the south west.

Sign-off of the fifth build
---------------------------

``signoff run signoff/isabelline_rtu.toml -j 4`` ran on the fifth build's final database
(commit 6d4d644 with the pending rows of bd87926), alone but for the project's own checks
and, for a while, a lane route that was stopped to leave it memory. It is the top's first
sign-off run to reach its DRC windows and LVS.

.. code-block:: text

   PASS  size, structure, equiv, design, rtl, bench, coverage, gatesim, placement, mutants,
         grid, parasitics, corners, power, lvs, exceptions, sdc, ir, crossings, macros,
         and routing but for its stale pending row
   FAIL  electrical   slew/func/SS: 54 pins over; worst u_leaf/_4507_/A1 0.3844 ns (at most 0.32)
                      slew/func/TT: 11 pins over; slew/func/FF: 5 pins over, worst wire1704/A 0.3401 ns
   FAIL  slack        hold/func/FF: -0.003675 ns, g_lane_bist[1].u_bist/done to
                      g_lane_bist[2].u_bist/bist_cmd_addr[2]/SI; 1 of 7508 endpoints miss
                      (setup met in both modes at every corner)
   FAIL  clocks       port_skew/func/SS/clk: 0.06287 ns (at most 0.0625), u_leaf/lane_leaf_credit[0]/CLK
                      slew/func/TT: 174.96 ps (at most 60), u_reset/north_rst_n/CLK; 15 of 1945 pins over
   FAIL  constrained  crossings/func: clk to axi_clk: no bound on the paths to u_axi/s_axi_rdata[10]/SI

The run was stopped after 248 of its DRC windows, 3 hours 50 minutes in, so that this
session's work could land. DRC, and the checks that follow it, have no verdict at the top.

The slack, clocks and routing checks also failed their stale pending rows of the fourth
build, which are now replaced. In the shift mode the hold paths from ``scan_en`` into the
AXI4-Lite slave are met here: sign-off times the top with the partitions' views and picks
its reference register among the top's own registers, where the flat check picks it among
all registers of the tile.

The constrained check's miss came from the functional false path from ``scan_in``. The
AXI4-Lite slave's chain starts on ``axi_clk``, so the exception left its first flop's scan
input without any bound across the two clocks. The exception now covers only ``clk``'s
registers (commit 52ac003); the path then has about 1,000 ps of setup slack at SS.
``signoff run signoff/isabelline_rtu.toml --only constrained`` with that constraint file,
on the same database, passed 19 of 19 items.

Sixth build, far registers and a wider slew margin
--------------------------------------------------

The sixth build starts again from global placement (commit b12097f, 8 threads), since the
narrowed false path from ``scan_in`` changed the constraint file that placement reads. The
partitions' views are those of the fifth build. Against the fifth build it has:

* the far-register rule of the clock stage (commit 908e644): 7 registers over 50 um from
  their leaf buffer moved to copies of it;
* the test ports free in every repair stage of the top (commit d9bd439), so that hold
  repair times ``scan_en``;
* the functional false path from ``scan_in`` to ``clk``'s registers only (commit 52ac003);
* repair after global routing aimed at 60% of the slew limit in place of 80% (commit
  b12097f). It found 481 nets over that aim and put 480 buffers on 357 of them.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
   * - ``9_cts``
     - +20.8
     - SS +15.8, FF +9.0
   * - ``10_groute``, after repair
     - +4.6
     - SS +31.4, FF +7.5
   * - ``final``
     - +44.2
     - SS +6.8, TT +10.6, FF +0.8

At the clock stage the taps' registers arrive at these times at SS, against the
partitions' mean register arrival of 589.7 ps:

.. code-block:: text

   clk_tap_west           571.7 to 634.4 ps, mean 587.3 ps
   clk_tap_south          586.5 to 607.6 ps, mean 597.0 ps
   clk_tap_channel_north  597.6 to 623.0 ps, mean 600.7 ps
   clk_tap_channel_south  582.7 to 593.9 ps, mean 588.8 ps
   axi_clk_tap            595.3 to 601.2 ps, mean 598.8 ps

The global route overflowed 119 tiles, again in the south strip under the node cache. The
detailed router converged without a pass limit in eleven passes (54 minutes, peak 14.6
GB):

.. code-block:: text

   7108 1405 915 32 2 1 1 1 1 1 0

The final stage's report has no hold miss at any corner; the worst clock-pin slew over the
corners loaded is 60.4 ps, at ``u_registers/rays_done[31]``. Six pins remain over the slew
limit at SS, worst 337.6 ps at ``wire1709/A``. Four of them are the inputs of repeaters in
the south strip, each driven by a repeater in the central channel at about 115 um of
height, about 177 um away along the channel and the strip; their global-route estimates
were already 254 to 291 ps, over the repair's aim, and the repair left them. The other two
are a hold delay cell in the south strip, ``u_registers/hold2925``, and its load,
``u_registers/_1921_``, about 57 um away in the central channel.

Sign-off of the sixth build
---------------------------

``signoff run signoff/isabelline_rtu.toml -j 8`` ran on the sixth build's final database
(commit b12097f, with the pending rows of the fifth build), beside a lane ECO route and the
project's flat checks, and took 3 hours 44 minutes (DRC 13,369 s from the start of the run).

.. code-block:: text

   PASS  size, structure, equiv, design, rtl, bench, coverage, gatesim, crossings, placement,
         mutants, grid, macros, lvs, power, parasitics, corners, ir, exceptions, constrained,
         sdc, and slack and clocks but for their stale pending rows
   OPEN  electrical   slew/func/SS: 6 pins over; worst wire1709/A 0.3376 ns (at most 0.32)
                      slew/func/TT: 3 pins over; slew/func/FF: 2 pins over, worst wire1709/A 0.3257 ns
   FAIL  drc          rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its
                      minimum width' at (414.13, 84.37) and (413.69, 84.37); 480 of the die's 2400 windows
   FAIL  levels       rtu_lane, rtu_node_cache: no run of its own has judged this GDS
   ERROR record       runs/signoff.csv has no row for isabelline_rtu
   FAIL  slack, clocks: only their pending rows of the fifth build, under which nothing fails

Setup and hold are met at every corner in both modes, port skew and the clock-pin slew
limit too, so the pending rows of the fifth build for hold, port skew and clock slew are
removed. The six slew pins are those of the flow's final report: the extracted route gives
the four south-strip repeaters' inputs 14 to 29% more slew than the global route's
estimate, which had already put them over the repair's aim of 192 ps; the repair after
global routing left them as they were, for a reason not yet found.

It is the top's first sign-off run with a DRC verdict. The two markers stand in the central
channel at the height of the south channel tap's delay chain, where the clock trunk runs.
The trunk's rule gives M6 and M7 twice the minimum width, and the deck's M6.W.3 and M7.W.3
bar a wire end whose width is an even multiple of the minimum. The markers lie 0.44 um
apart at one height, likely the two ends of a short east-west M6 wire of double width; the
net was not identified. The deck ran on a fifth of the die's windows, so
other ends of the trunk on M6 and M7 may break the same rules. The trunk's rule is to be
changed before the next build.

The levels check asks for clean sign-off runs of the lane and the node cache on the GDS
files that the top places, found in the top's build folder; neither partition is clean
yet. The record check asks for a run with ``--record``, which this run was not.

Seventh build, the trunk at the plain width and an ECO stage
------------------------------------------------------------

The seventh build starts again from the clock tree, on the sixth build's placed scan
database (8 threads, beside the node cache's second ECO round and the lane's route). The
partitions' views are still those of the fifth build. Against the sixth build it has:

* the trunk's rule at double spacing and the plain width on every layer (commit 18b3edd),
  for the two M6.W.3 markers;
* the ECO stage after detailed routing, as in the partitions (commit 18b3edd), for the six
  slew pins, with its route keeping the clock nets' wires (commit 2f62dff). Its database
  is bit for bit the one that the ECO stage of commit 8e1d501 gives, which was run again
  from the same routed database to check that its cut of long leaf nets leaves the top as
  it was.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
   * - ``9_cts``
     - +20.8
     - SS +15.8, FF +9.0
   * - ``10_groute``, after repair
     - +4.5
     - SS +31.4, FF +7.5
   * - ``11_route``, extracted (the ECO stage's first report)
     - +44.2
     - SS +6.8, TT +10.5, FF +0.7
   * - ``final``, after the ECO stage
     - +47.9
     - SS +27.2, TT +15.9, FF +7.1

The global route again overflowed 119 tiles in the south strip. The detailed router
converged in eleven passes (74 minutes beside the other two runs):

.. code-block:: text

   7107 1408 918 32 2 1 1 1 1 1 0

The ECO stage found 9 nets over the slew aim and put 7 buffers on 8 of them, put 8 of the
29 loads of ``clknet_leaf_4_clk_tap_south_net`` behind a second buffer for clock-pin slew,
and added 94 hold buffers for the flow's 10 ps hold margin; 104 cells were new or changed.
Its route cleared 17,603 signal nets, kept the 183 clock nets, and converged in fifteen
passes (88 minutes):

.. code-block:: text

   7601 1416 949 30 2 2 1 1 1 1 1 1 1 2 0

The final report's worst clock-pin slew over the corners loaded is 62.1 ps, at
``u_node_cache_bist/second``, against 60 ps at TT.

Sign-off of the seventh build, in part
--------------------------------------

``signoff run signoff/isabelline_rtu.toml -j 8 --only drc,electrical,slack,clocks`` ran on
the seventh build's final database (branch head 6c096c1), beside the node cache's sign-off
run and the lane's ECO stage:

.. code-block:: text

   OPEN  electrical   9 of 13 items passed, 3164 s
                      slew/func/SS: 4 pins over; worst wire1625/A 0.3691 ns (at most 0.32), wire1709/A 0.3681 ns
                      slew/func/TT: 1 pins over; worst wire1519/A 0.3212 ns
                      (the same in the shift mode)
   PASS  slack        30 of 30 items passed, 3287 s
   PASS  clocks       16 of 16 items passed, 3689 s

Setup, hold, port skew and the clock-pin slew limit are met at every corner in both modes,
with the partitions' views as given. The slew misses are the south-strip repeaters of the
sixth build, now slower: before the ECO stage the flow's report had wire1709/A at 337.6 ps,
and after the stage's route of every signal net at 368.1 ps. The stage's repair_design put
buffers on 8 other nets and left these. Why is not known. One possible reason is that it
judges these nets by the global route's estimate, which on the sixth build gave them 254 to
291 ps, near or under this stage's aim of 288 ps; that was not checked.

The DRC began once the GDS had been held to the database, 68 minutes into the run. It took
8 windows at a time and finished 8 of its 480 windows in the first 6 minutes, so the whole
deck would have needed over five hours more. The run was
stopped there, without a DRC verdict; the trunk's new rule still awaits one.

The slew misses traced
----------------------

Probes of the ECO stage on this build's routed database (11_route, with its extracted
parasitics, stopped after the repairs and not saved) traced the slew misses.

* The nets that miss were made by the stage itself. Before it, ``wire1710``, a ``BUFx12f``
  in the central channel, drove ``wire1709`` in the south strip about 177 um away, at
  337.6 ps; ``wire1626`` drove ``wire1625`` at 331.1 ps. In the probe, the stage's
  ``repair_design`` put a ``BUFx2`` (``wire3061`` to ``wire3063``) 11 to 17 um from each
  such driver, which then drove the remaining 163 um alone; on the seventh build
  ``wire3063`` stands at (420.2, 96.9) um and drives ``wire1625``. The nets that
  ``repair_design`` makes have no parasitics in that session (EST-0027), so it judged the
  new nets by their pins alone.
* Sizing does not mend these nets. With the stage's new slew sizing run ahead of
  ``repair_design``, ``BUFx24`` in place of each ``BUFx12f`` took 337.6 ps to 325.9 ps and
  331.1 ps to 319.6 ps: the wire's own delay rules there. A repeater half-way is what they
  lack. A third probe, with the signal wires' estimated resistance raised 1.6 times for
  ``repair_design``, moved its ``BUFx2`` to 43 to 58 um from the driver, still leaving
  121 um for it to drive; ``repair_design`` put only ``BUFx2`` there in every probe.
* The dispatch nets, from one driver to the four lanes, reach the lanes' pins at up to
  555.3 ps at SS (``u_lane3/disp_data[203]``). Sign-off does not judge slew there, since
  the lane's view gives its pins no limit; the flat timing check times those inputs with
  that slew. This is a weakness of the top's repeaters, listed here.

Full sign-off of the seventh build
----------------------------------

``signoff run signoff/isabelline_rtu.toml -j 8 --record`` ran whole on the seventh build's
final database (the build's branch merged up to 4858e9c, which changes no input of the
top), beside the lane's ECO route and sign-off run and the node cache's ECO stage (3 hours
40 minutes):

.. code-block:: text

   PASS  lock, size, equiv, structure, design, rtl, bench, gatesim, coverage, grid, placement,
         crossings, mutants, parasitics, slack, corners, macros, clocks, constrained,
         exceptions, sdc, lvs, routing, goals
   FAIL  drc          pending/rule/M6.W.3: nothing fails under the pending row; 0 markers judged
   OPEN  electrical   slew/func/SS: 4 pins over; worst wire1625/A 0.3691 ns; slew/func/TT: 1 pin
   ERROR power, ir    macro rtu_lane: build/rtu_lane/final.gds is empty or is not a file
   OPEN  levels       (the same error, under its pending row)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL isabelline_rtu (not signed off): 24 passed; failed: power, ir, drc; open: electrical, levels

The DRC ran on 480 of the die's 2,400 windows, 8 at a time, in 3 hours 32 minutes, and
finds no marker that it judges: the clock trunk's rule at the plain width with double
spacing answers the sixth build's two M6.W.3 markers, and the row for them is removed.

Power and IR drop did not run. The build folders of the lane of 4bec0e2 and the node cache
of 9fa28e5, which the top's build folder linked to, were deleted from the build cache by
mistake about an hour into the run, before those two checks read the lane's GDS; the DRC
and LVS read the top's own GDS, which holds the partitions' streams. Both checks passed on the sixth build, with
the same partitions and the same power grid, and they can no longer be run on this build.
The recorded figures therefore have no power, and the top's rows in runs/signoff.csv come
from this run. Slack, clocks, electrical and LVS give the figures of the partial run
before.

Flat checks of the sixth and seventh builds
-------------------------------------------

The project's flat checks ran on both builds, each with the lane of 4bec0e2 and the node
cache of 9fa28e5 (Project checks, Sixth build of the top and Seventh build of the top).

.. list-table::
   :header-rows: 1

   * - figure
     - sixth build (b12097f)
     - seventh build (6c096c1)
   * - setup at SS
     - -9.1 ps inside lane 2
     - -9.1 ps inside lane 2
   * - hold at FF
     - -1.3 ps at lane 0's reset input
     - met, +1.5 ps
   * - ``clk`` insertion and skew at SS
     - 566.7 to 682.4 ps, 115.7 ps
     - 566.3 to 682.5 ps, 116.2 ps
   * - ``axi_clk`` insertion at SS
     - 579.0 to 594.6 ps
     - up to 596.0 ps, 1.0 ps over
   * - scan shift
     - 102 chains shift as mapped
     - not finished

The setup miss is a path from lane 2's node buffer into its slot table, inside the lane of
4bec0e2, and the lanes' own trees set the insertion and the skew.
The levels check stays open until the partitions' own sign-off runs on the GDS files that
the top places are clean in the top's build folder.
