Release build
=============

Every level was built again from an empty build folder by the flow's own make rules, at
``FLOW_THREADS=8``, the two partitions side by side and the top after them. The stamps
that the rules write hold the hash of every input, so ``make flow-status`` names the
commit's content that each database came from: after the last commit of this record, which
changes no input of the flow, ``make flow-status`` lists all 48 stages of the three levels as
current. Synthesis to the clock tree took about
7 minutes a partition, the first detailed route about 30 minutes and the ECO stage with
its route about 40.

Partitions, first pass
----------------------

The first pass ran on a9771c6, with the H-trees' end copies and, in the node cache, a
repeater in the middle of each 95 um first arm (92cc417). At the clock tree stage the
lane read the same figures as its trial (264.2 to 299.0 ps at SS), and the node cache
260.6 to 302.4 ps at SS and 181.5 to 208.8 ps at FF, the same spreads as without the
repeaters and 6.5 ps later. Both passed the clock check in both modes there.

Routed, the trees came out inside the window but for the node cache at FF:

.. list-table::
   :header-rows: 1

   * - level
     - clock tree stage, SS and FF (ps)
     - final, SS (ps)
     - final, FF (ps)
   * - lane
     - 264.2 to 299.0, 182.1 to 204.5
     - 255.5 to 300.1, skew 44.6
     - 176.5 to 206.2, skew 29.8
   * - node cache
     - 260.6 to 302.4, 181.5 to 208.8
     - 250.8 to 309.6, skew 58.7
     - 175.6 to 218.4, skew 42.7, over the window's 215 ps

The node cache's latest registers are lane 2's output registers (``u_output2.rsp_data``),
449 sinks over 212 ps at FF. Their tap, ``clk_tap_24``, one of eight that one H-tree end
drives over about 34 by 20 um, took 35.5 ps routed against 22.9 ps at the clock tree stage.
Lane 0's output registers came out 11 ps earlier than at the clock tree stage, so the
routes moved the regions apart rather than all later. The figures are the project's
clock check on the final databases.

Sign-off of the lane found setup met and hold short at FF in both modes:

.. code-block:: text

   FAIL  slack   hold/func/FF: -0.001018 ns (at least 0), disp_data[139] to disp_q[139]$_DFFE_PN_/D;
                 13 of 30083 endpoints miss, by 0.003885 ns in all

The dispatch capture registers sit behind free leaf buffers, and the port budgets'
reference register behind a clock gate. Without derates the capture registers arrive
13 ps before the reference at SS and 11 ps after it at FF, since the gate's delay doubles
from FF to SS and the wire-heavy leaf's does not. The dispatch inputs therefore have a
narrow window, and the ECO stage had left them between zero and its 10 ps hold margin,
which the route of every signal net after it took below zero. The node cache's run was
stopped after its slack, electrical and macro checks to free memory: setup -4.5 ps at SS
at one endpoint (below), hold and slew met.

ECO stage, second pass
----------------------

The ECO stage now repairs hold with 25 ps of setup slack kept in place of 40, and gives
every net that repair_timing leaves short of the hold margin, not only below zero, a
buffer in front of its failing loads, the smallest cell first (09b9f30). Both partitions
ran again from their routed databases:

.. list-table::
   :header-rows: 1

   * - level
     - hold buffers and delay cells
     - final setup at SS (ps)
     - final hold at FF (ps)
   * - lane
     - 156 and 211
     - +7.5
     - +2.8
   * - node cache
     - 14 and 30
     - -29.8
     - +7.0

These are the flow's own figures, at every corner loaded in one session. Sign-off of the
lane then found no slack miss left, only its two pending rows with nothing under them, which
were removed. Sign-off of the node cache:

.. code-block:: text

   FAIL  electrical   pending/slew/*: nothing fails under the pending row: remove the row
   FAIL  slack        output_setup/func/SS: -0.000403 ns (at least 0), busy$_SDFF_PN0_/QN to busy
                      setup/func/SS: -0.029992 ns (at least 0), bist_cmd_data to
                      u_bank2.u_tag_collar.background$_SDFF_PN0_/D; 1 of 19618 endpoints miss
                      pending/hold/*: nothing fails under the pending row: remove the row

The node cache's setup miss is the ECO stage's own. On the routed database before it, the
path from ``bist_cmd_data`` to bank 2's tag collar had -5.3 ps of setup at SS and
+82.5 ps of hold at FF, with the input buffer driving the wire across the partition
alone. The stage's repair_design put a repeater (``wire13656``) on that wire, and the nets
that it makes have no parasitics in the stage's session (EST-0027). The path then read as
if it had no wire and short of hold, and the delay cell put in for it (``HB3xp67``,
78.5 ps at SS) took setup to -29.8 ps once routed. The first pass had put an ``HB2xp67``
there for the same reason (-4.5 ps).

Top
---

The top was built on the partitions of the second pass, reading their views and GDS from
the same build folder. Its clock tree stage put the partition clock pins at 247.3 to
254.4 ps at SS in the flow's estimate, within the budget's 10 ps, with the registers'
mean arrival through the partitions at 512.7 ps, and every tap of the top's own registers
within 3.6 ps of it:

.. code-block:: text

   cts: partition clock pins from 247.3 to 254.4 ps, mean register arrival 512.7 ps
   cts: clk_tap_west after 0 delay buffers, registers from 481.1 to 517.0 ps, mean 509.9 ps, -2.9 ps from the partitions
   cts: clk_tap_channel_north after 3 delay buffers, registers from 483.7 to 543.5 ps, mean 516.1 ps, 3.4 ps from the partitions
   cts: axi_clk_tap after 16 delay buffers, registers from 508.0 to 514.0 ps, mean 511.5 ps, -1.2 ps from the partitions

The global route left 462 tiles overflowed. 275 lie in the south strip under the node
cache, on M2, M3 and M6 by one or two tracks, where the seventh build had 119. The other
314 entries of the report are two nets of scan chain 100, which runs from the pins at the
southeast corner to its flops in the west strip. The placement repair's wire cap put its
repeaters in the 4.32 um channel between lanes 2 and 3, so the two nets cross lane 3
upright on M7, through tiles that the global router gives no M7 capacity (why was not
traced). The detailed router routed both
and converged in 29 minutes to no violation (peak 16.7 GB).


The ECO stage put in 6 hold buffers and 4 buffers for slew, and its route of every signal
net converged to no violation in 38 minutes (peak 13.9 GB). The flow's own figures, at
every corner loaded in one session:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
   * - clock tree
     - +6.6
     - +9.7
   * - global route, after repair
     - +5.3
     - +9.9
   * - before the ECO stage
     - +84.4
     - +3.1
   * - final
     - +83.5
     - +9.9

Sign-off
--------

``signoff run signoff/rtu_lane.toml -j 3 --record`` on the lane of the second pass, with
its two stale pending rows removed:

.. code-block:: text

   SIGNOFF PASS rtu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``: setup +7.4 ps and hold +2.8 ps, 11,781 um2 of
cells, 49.5 mW. The first run on the same database, before the rows were removed, failed
only on them and on the recorded figures of the lane of 167db5c.

``signoff run signoff/rtu_lane.toml -j 3 --release`` on the same database, where nothing
may be open, then read the recorded figures back:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rtu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's full run, ``signoff run signoff/isabelline_rtu.toml -j 8 --record``, passed
lock, size, structure, equiv, design, rtl, crossings, bench, gatesim, coverage, mutants
and power, whose only failure was its pending row with nothing under it, now removed. About
50 minutes in, the machine ran out of memory while that run, the lane's ``--release`` run,
the project's checks and a node-cache trial of the ECO stage ran side by side. The kernel
stopped the top's sign-off process at 27.5 GB, so the run gave no verdict. The timing,
electrical, clock and levels checks were then run alone (``--only``); power, IR drop,
routing, DRC, LVS and the other layout checks of the top were not run again here.

``signoff run signoff/isabelline_rtu.toml --only parasitics,corners,slack,electrical,clocks,levels,goals -j 8``:

.. code-block:: text

   PASS  parasitics, slack (30 of 30), corners, clocks (16 of 16)
   OPEN  electrical   slew/func/SS: 4 pins over; worst wire2386/A 0.4477 ns (at most 0.32), wire2286/A 0.3623 ns
                      slew/func/TT: 2 pins over; slew/func/FF: 1 pin over, wire2386/A 0.3848 ns; the same in shift
   OPEN  levels       rtu_node_cache: build/signoff/rtu_node_cache/report.json says FAIL
   ERROR goals        this run measured no figure bench_node_visits_per_cycle (and three more)
   SIGNOFF FAIL isabelline_rtu (not signed off): 4 passed; failed: goals; open: electrical, levels

The top meets setup and hold at every corner in both modes, +79.7 ps and +9.4 ps, on the
partitions' views. The goals check errs only because the bench and size checks that give
its figures were left out of this run. The slew misses sit on ``scan_in`` and ``scan_out``
nets between the pins at the southeast corner and the central channel. On each, the ECO
stage's ``repair_design`` put a ``BUFx2`` (``wire3202``, ``wire3203``, ``wire3201``) within
7 um of a strong repeater, and that ``BUFx2`` then drives 155 to 167 um of wire alone to the
next repeater, whose input reads up to 447.7 ps at SS. The nets that ``repair_design``
makes have no parasitics in the stage's session, so neither it nor the stage's slew sizing
saw them, as on the seventh build. The placement repair's 160 um cap had given these nets
their repeaters before routing; the ECO stage then spoiled them.

Project checks
--------------

``make -k -j 2 checks`` on the release build's final databases, with ``make scan-map``
first:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset, RTL and netlists, every level
     - pass, no control output unknown in 200 cycles after reset
   * - scan shift
     - pass: the lane's 21 chains, the node cache's 14 and the top's 102 with its
       partitions shift as mapped
   * - clock tree, lane, SS and FF, both modes
     - pass: 256.3 to 301.3 ps at SS, 176.9 to 207.0 ps at FF
   * - clock tree, node cache
     - pass at SS (250.0 to 309.0 ps); fails at FF in both modes, 175.0 to 217.6 ps against
       the window's 215 ps
   * - clock tree, top flat, SS
     - pass: ``clk`` 472.5 to 572.1 ps, skew 99.6 ps; ``axi_clk`` 501.4 to 510.4 ps
   * - clock tree, top flat, FF
     - pass: ``clk`` 336.4 to 412.8 ps, skew 76.4 ps; ``axi_clk`` 320.3 to 327.7 ps
   * - flat timing, SS
     - pass: setup +9.6 ps, hold +27.2 ps in ``func``
   * - flat timing, FF
     - pass: setup +212.9 ps, hold +9.2 ps in both modes

The SLVT share is 14.5% flat, 14.2% in the lane and 13.5% in the node cache. The flat
setup slack at SS holds across the node cache's ``bist_cmd_data`` input, since the top's
BIST controller drives it with less delay than the 960 ps of its port budget. The earliest
flat registers at SS are the top's own in the west strip, 481.1 ps at the clock tree stage
and 472.5 ps routed, and they set the skew of 99.6 ps against the limit of 100 ps.

ECO stage with hold ahead of slew, not finished
-----------------------------------------------

A trial of the ECO stage with its hold repair moved ahead of the slew and capacitance
repair ran on a copy of the node cache's routed database, at 4 threads in a scratch
folder. The stage itself put in 14 hold buffers and 29 delay cells, against 14 and 30 in
the second pass. Its ECO route was stopped three times by the kernel for memory, as the
process that was marked to go first, at 22 violations in the second attempt, so neither
its setup on ``bist_cmd_data`` nor its sign-off was read. The change is not committed.

Not run
-------

- ``signoff run --release`` at the node cache and the top, and the node cache's sign-off
  with ``--record``: its figures in ``runs/signoff.csv`` are still those of 9fa28e5.
- The top's power, IR drop and layout checks on this build (above).
- ``make signoff`` as one command: its stages ran here as ``make LEVEL-final LEVEL-views``
  at ``FLOW_THREADS=8``, the same rules that it calls, and sign-off ran by hand at each
  level.
- ``make handoff``.
