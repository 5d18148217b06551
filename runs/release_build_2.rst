Second release build
====================

The ECO stage was changed at its cause (design review, DR28) and every stage that it
feeds was built again by the flow's own make rules (``make -j 2 release``), at
``FLOW_THREADS=8``, in the build folder of the first release build, whose stages up to
detailed routing were current: the two partitions from their ECO stage side by side, and
the top from its floorplan, since the partitions' views changed. The partitions' inputs are those of eb10730, and the top's those of ca1fda3, which adds
the top's stage after its ECO route (below); ``make flow-status`` lists every stage of the
three levels as current on ca1fda3.

The change
----------

On the first release build (Release build) the ECO stage's ``repair_design`` and hold
repair ran with the extracted parasitics read and no estimate, so every net that they made
was timed as if it had no wire (``EST-0027``, wire load models). A repeater on the node
cache's ``bist_cmd_data`` then made a path with 82.5 ps of hold at FF read short of hold,
and its delay cell took setup to -30.0 ps; at the top, ``BUFx2`` cells that the repair put
beside strong repeaters drove 155 to 167 um alone, 447.7 ps at their loads.

The stage now reads the placement's estimate for every net first and the extraction after
it, which stands on every net that the router made. On the top's routed database of the
first release build, in a scratch folder, the stage's worst slacks before repair were the
same with and without the estimate (SS +84.4 ps setup, FF +3.1 ps hold), so the extraction
stands where it exists, no ``EST-0027`` warning was left, and the four repeaters were
``BUFx16f`` in place of ``BUFx2``. They still stood beside the strong drivers and left each
wire 157 to 169 um long, since on the extracted wires of the routed database the drivers'
loads read 302 to 344 ps at SS (``wire2014/A`` 301.7, ``wire1990/A`` 302.6, ``wire2386/A``
323.0, ``wire2286/A`` 343.5). So the top's placement repair now bounds its wires at 130 um
in place of 160 um, and the stage's ``repair_design`` keeps a level's bound. In the same
scratch run with the bound, the stage found 513 wires over it on the old route.

The stage also sizes the scan flop behind any output whose path has less than 10 ps of
setup, where it sized only failing ones: the node cache's ``busy`` read no miss in the
stage and -0.4 ps after its route.

Partitions
----------

.. list-table::
   :header-rows: 1

   * - level
     - ECO stage: slew buffers, hold buffers, delay cells, cells new or changed
     - final setup at SS (ps)
     - final hold at FF (ps)
   * - lane
     - 14, 157, 211, 467
     - +5.7
     - +3.4
   * - node cache
     - 136, 14, 29, 269
     - +2.3
     - +7.4

These are the flow's own figures, at every corner loaded in one session. Each ECO route
converged to no violation in about 30 minutes.

Sign-off of the lane (``signoff run signoff/rtu_lane.toml -j 3 --record``):

.. code-block:: text

   SIGNOFF PASS rtu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.005223 hold_slack_ns=0.003665 power_mw=49.542

With ``--release`` (``--out build/signoff_release/rtu_lane``), beside the top's run:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS rtu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off of the node cache found every path met; its only failures were the two pending
rows for setup and the output ``busy``, which had nothing under them and were removed:

.. code-block:: text

   FAIL  slack        36 of 38 items passed
         fail pending/setup/*: nothing fails under the pending row rtu_node_cache:slack:setup/*: remove the row
         fail pending/output_setup/*: nothing fails under the pending row rtu_node_cache:slack:output_setup/*: remove the row
   setup_slack_ns=0.003056 hold_slack_ns=0.007291 power_mw=75.982

Its worst setup path is now the output ``bist_fail[8]`` at +3.1 ps at SS, and its worst
hold +7.3 ps at FF, in both modes.

The project's clock check on the final partitions:

.. code-block:: text

   rtu_lane final func SS: clk at 14160 sinks, insertion 255.4 to 300.7 ps, skew 45.3 ps      PASS
   rtu_lane final func FF: clk at 14160 sinks, insertion 176.4 to 206.7 ps, skew 30.3 ps      PASS
   rtu_node_cache final func SS: clk at 8650 sinks, insertion 249.6 to 308.9 ps, skew 59.3 ps  FAIL, window 250 to 315 ps
   rtu_node_cache final func FF: clk at 8650 sinks, insertion 174.7 to 217.3 ps, skew 42.6 ps  FAIL, window 170 to 215 ps

The node cache's window is missed by 0.4 ps at SS and 2.3 ps at FF. Its tree was not
built again, so the cause at FF is the one of the first release build (lane 2's output
registers behind ``clk_tap_24``); the earliest sink at SS was not traced. The scan check
passed at both partitions (21 and 14 chains shift as mapped).

Top
---

The top was built from its floorplan on the partitions' new views, with the 130 um wire
bound. The placement repair found 685 long wires and put in 1,801 buffers in 725 nets. The
clock tree stage gave the same partition clock pins as on the first release build, 247.3 to
254.4 ps at SS in the flow's estimate, and every tap of the top's own registers within
3.6 ps of the partitions' mean register arrival (512.8 ps). The global route left 610
tiles overflowed, 474 of them over lane 3 and 101 under the node cache (462 on the first
release build); the causes were not traced on this build. The detailed route converged to
no violation in 29 minutes (peak 15.2 GB).

The ECO stage found 9 slew violations and 190 wires over the 130 um bound, and put in 191
buffers on them, 9 hold buffers and 1 delay cell. The scan nets are stitched after the
placement repair, and the scan and clock tree stages' repair does not take the bound, which
is why these wires reached the ECO stage. Its route of every signal net took 52 minutes
(peak 13.9 GB) and ended with one M4 spacing violation between ``net3544``, the net of a
new repeater (``wire3545``) placed 2.3 um west of the node cache, and the node cache's
edge. A new stage (``14_drc_repair``, flow/drc_repair.tcl) routes each net that the
router's report names again along its guides, with every other wire kept. It took
30 minutes and ended with one M2 spacing violation of the same net against the same edge,
5 um further south. That stage is the top's routed stage from now on.

The flow's own figures on the final database, every corner loaded in one session:

.. code-block:: text

   final: SS worst setup slack 64.3 ps, worst hold slack 16.5 ps
   final: TT worst setup slack 164.4 ps, worst hold slack 19.3 ps
   final: FF worst setup slack 219.2 ps, worst hold slack 10.2 ps

Project checks
--------------

``make -k checks`` on the final databases, beside the top's sign-off run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset, RTL and netlists, all three levels
     - pass
   * - scan shift
     - pass: lane 21 chains, node cache 14, top 102 with the partitions'
   * - clock tree, flat, ``clk``
     - pass: SS 484.3 to 578.6 ps, skew 94.3 ps; FF 347.9 to 420.6 ps, skew 72.7 ps,
       both modes
   * - clock tree, flat, ``axi_clk``
     - SS 502.2 to 511.8 ps, FF 320.9 to 328.5 ps
   * - clock tree, lane
     - pass, both corners and modes
   * - clock tree, node cache
     - fail, both modes: its own window (above)
   * - flat timing, ``func``
     - pass: setup +7.5 ps at SS (bank 3's data collar into its macro), hold +8.7 ps at FF
       (a shift path inside lane 0)
   * - flat timing, ``shift``
     - pass: hold +8.7 ps at FF
   * - SLVT cells
     - 14.5% flat, 14.2% lane, 13.4% node cache

Sign-off of the top
-------------------

``signoff run signoff/isabelline_rtu.toml -j 8 --record``, started with the machine to
itself; the project's checks and later the partitions' ``--release`` runs shared it. Its
main process grew to 17.4 GB, with child processes of up to 9.2 GB (the routing check's
tiles).

.. code-block:: text

   PASS  lock, size, equiv, structure, design, rtl, bench, coverage, gatesim, placement,
         crossings, mutants, grid, parasitics, slack (30 of 30), corners, macros,
         clocks (16 of 16), constrained, exceptions, sdc, power, lvs
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 3 pins over; worst wire3408/A 0.7887 ns (at most 0.32), wire3550/A 0.5619 ns
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 5.3481 % (at most 2), 37.4 mV at u_lane3 (275.616, 53.817)
         fail drop/VSS: 10.31 % (at most 2), 72.2 mV at u_lane1 (275.616, 252.153)
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: inst:u_node_cache and net3544 at 421.625 21.177 um

The run ended with:

.. code-block:: text

   PASS  drc          3 of 3 items passed (the deck ran on 480 of the die's 2400 windows)
   FAIL  levels       fail pending/*: nothing fails under the pending row isabelline_rtu:levels:*: remove the row
   SIGNOFF FAIL isabelline_rtu (not signed off): 25 passed; failed: routing, levels; open: ir, electrical
   setup_slack_ns=0.060361 hold_slack_ns=0.007514 power_mw=279.83

The levels check now finds both partitions' own runs passing, and its pending row was
removed. The run took 140 minutes.

The slew misses. Each of the three nets joins a repeater in the south strip (y = 7.3 um)
and one at y = 100.4 to 100.7 um, in the 4.32 um channel between lanes 2 and 3, 119 to
127 um apart, across lane 3: ``wire3189`` (``BUFx16f``, in the channel) drives
``wire3408`` (in the strip), and from the strip ``wire3252`` drives ``wire3550`` and
``u_dispatch/wire1117`` drives ``u_dispatch/wire3409``, both in the channel.
The slew is nearly the same at every corner (``wire3408/A`` 788.7 ps at SS, 777.1 ps at
FF), so the routed wire sets it, not the driver. The channel takes no logic in global
placement (a soft blockage), but the repair's buffers are placed along each net's tree
and legalized there. The route of these nets was not traced.

The IR drop. This is the first run of the top's IR check fed at the bumps (288 points, three
along the M9 strap under each bump). The drop is over 2% at the partitions' supply pins
across the middle of every lane (x = 200 to 340 um) and over much of the node cache, and
at the top's own cells it reaches 52.9 mV on ``VSS`` in the dispatch. Why ``VSS`` drops
twice as much as ``VDD`` was not traced; the lanes' own runs, with ideal supplies at their
pins, read 0.92% and 0.86%.

Not run or not ended
--------------------

- ``signoff run --release`` at the node cache: stopped by the kernel for memory beside the
  top's run, after its crossings check.
- ``signoff run --release`` at the top, and ``make signoff`` as one command.
- The traces of the top's slew nets' routes, of its IR drop and of the node cache's
  earliest clock sink at SS.

``make handoff`` on 1536f26 wrote 33 files of the three levels with their manifest into
``build/handoff``. A clean clone of 1536f26 passed ``.ci/run`` with an empty HOME in
17 minutes, beside the runs above.
