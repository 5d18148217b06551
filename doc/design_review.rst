Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it.
Each finding below gives the failing case they worked through, its severity, the change
made or the reason for none, and the test or run that covers it. Findings DR1 to DR9
come from the first round. DR10 to DR14 come from a second reading of the plan, in which
nothing was run. DR15 comes from the node cache's global route on the outline that faces
each bank row to its lane. DR16 to DR19 are faults of the plan that the closure runs
showed, and DR20 to DR26 come from a reading of the clock budget (Floorplan, Clocking) by
a reviewer with no part in it, in which nothing was run. DR27 and DR28 are faults of the
ECO stage that the release build showed, and DR29 to DR31 faults of the plan that the
second release build showed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - DR1
     - Two lanes launch a request to one bank in one cycle. The bank grants one, and the
       other request got no answer, so its node-buffer entry stayed reserved and the lane
       stalled after four such losses. A request that met a fill slot was lost alike.
     - high
     - Every launched request gets exactly one response, seven cycles later: the node,
       a miss notice or a retry notice.
     - node-cache bench run ``collide`` (every lane pattern on each bank, grant order,
       requests in fill slots); message and pipeline models
   * - DR2
     - A ray reads the tag word one slot before the fill of its line is written and joins
       the MSHR. The wake went out on completion and overtook the ray's miss notice, so
       the ray stayed parked and the MSHR held.
     - high
     - The wake leaves in the fill's write slot and passes through response stages 5 to
       7. A miss notice and the wake for one MSHR in the same cycle make the ray ready.
     - pipeline model; node-cache bench run ``join``
   * - DR3
     - Valid bits kept in the tag macro are unknown after power-up, and a reset during
       BIST left all-ones tags marked valid.
     - high
     - Valid bits are flops, cleared by reset and at the end of BIST.
     - top bench runs ``resets`` and ``reset_sweep``; node-cache bench run ``bist`` (every
       line misses after BIST); the four-state reset check (Project checks) on the RTL
       and synthesized netlist of every level
   * - DR4
     - A BIST start with rays parked on L1 misses overwrote ray records and stacks, and
       the fills still owed either broke the March pattern or were lost.
     - high
     - BIST starts only on an idle tile and is refused otherwise, with a status bit.
       After BIST every valid bit, MSHR and pin is clear.
     - top bench run ``bist`` (refused start with rays in flight, BIST on an idle tile,
       traffic after)
   * - DR5
     - Two lines of a set are pinned for woken rays. A miss to a third line reserved a
       pinned way and its fill overwrote a line before its woken ray read it, so that
       MSHR was never released.
     - high
     - A miss reserves only a way that is neither reserved nor pinned, and gets a retry
       when there is none.
     - pipeline model (one set, three lines); node-cache bench run ``hot_set``
   * - DR6
     - A dropped distance at a ``clk`` edge between two ``axi_clk`` edges never set a
       sticky bit held on ``axi_clk``, and per-cycle counters read about half.
     - medium
     - Counters and sticky bits are ``clk`` flops sampled by the read path.
       Write-one-to-clear acts in the ``clk`` domain, and a set in the same cycle wins.
     - top bench run ``errors``
   * - DR7
     - The plan's widths added up to more than its die, and the node cache's registers
       alone exceeded its cell estimate.
     - high
     - Flops are counted at the scan flop's area and the outline is derived again from
       the first synthesis.
     - first synthesis and placement records in runs/; Floorplan, Outline
   * - DR8
     - About 547 east-west wires of a bank row had to cross a 64x256 macro on M6 with
       about 477 tracks.
     - high
     - Both data macros of a bank stand stacked at the east edge with their pins facing
       west, and both halves are captured west of them, so no line bit crosses a macro.
     - node cache global-route congestion over and beside the macros. On the first outline
       (rows of 49.14 um, the low half facing a crossbar column) 7,782 tiles overflowed
       with a quarter of the tracks reserved and 626 with a crossbar column of 40% (run
       records, Node cache from placement to detailed routing). On the present outline,
       as high as the lane column, 22 tiles over or within 5 um of the twelve macros
       overflow in the horizontal direction, against 3,665 in the vertical one, which
       come from the crossbar (DR15) (run records, Node cache on a tall outline).
   * - DR9
     - The L1 output budget was counted against the clock insertion delay.
     - not accepted
     - Port budgets count from the mean clock arrival at the port registers, so the
       insertion delay does not consume them. The trunk uses M6 and M7 and the strongest
       clock buffers, for the 595 ps insertion limit.
     - sign-off timing of the L1 ports and the flat insertion and skew, not run yet
   * - DR10
     - The driver refits the BVH in the L1 between frames. Nothing cleared the valid bits
       but reset and BIST, so a ray of the next frame hit the old line and tested old
       boxes and indices.
     - high
     - ``COMMAND.INVALIDATE`` clears every valid bit on an idle tile and sets
       ``INVALIDATE_DONE``, or is refused with ``INVALIDATE_REFUSED``.
     - top bench run ``invalidate`` (two L1 images of one BVH); node-cache bench run
       ``invalidate``
   * - DR11
     - A ray parallel to the x axis has an infinite inverse direction in y. Node setup
       formed ``(origin - o) * inf`` and ``2^e * inf``, and every plane distance became
       ``-inf + inf``, so the ray's y position was lost.
     - high
     - A parallel axis uses ``2^e`` in place of ``2^e * d`` and tests the origin against
       the slab in space (Traversal, Box-test arithmetic).
     - reference model self-test; node-test unit bench vectors; the ``parallel`` case in
       the top bench run ``directed``
   * - DR12
     - Reset during traffic clears the MSHRs while the L1 still owes fills, which carry no
       identifier. The first new miss took an old fill as its line, and every later fill
       shifted. A late distance could meet a reused tag likewise.
     - high
     - The L1 and the primitive unit discard what they owe the tile while ``rst_n`` is
       low, and ``rst_n`` lasts at least 32 cycles to give them time (Interface, Clocks
       and resets).
     - top bench run ``resets`` (core reset with fills and distances outstanding)
   * - DR13
     - With four node-buffer entries a lane, each held for at least the seven-cycle
       request and the node test, four lanes could not reach one visit per cycle once
       misses and retries were counted.
     - high
     - The node buffer is sized from request latency, test time, misses and retries (Lane,
       Node buffer) and counted in the lane's area before the outline is fixed.
     - top bench run ``workload``; six entries give 1.008 visits per cycle over the window
       in which the tile is full (Verification, Figures) and 0.929 over the whole run
   * - DR14
     - A woken ray joined the round robin behind up to 60 ready rays while its MSHR and
       pin were held, so MSHRs were held about 190 cycles and the tile fell below one visit
       per cycle.
     - high
     - Woken rays are scheduled ahead of all other ready rays, round robin among
       themselves, until each has read its pinned line.
     - lane bench run ``woken_order``; top bench run ``workload``; node-cache bench run
       ``woken_retry``
   * - DR15
     - On the tall outline every horizontal cut of the node cache between bank rows 1 and
       2 is crossed by the 2,048 response wires of the crossbar, since the two lanes on
       each side can take lines from the two banks on the other side in one cycle, and by
       the fill bus. At the starting utilization of 48% the core is 105 um wide, and with a
       tenth of the tracks reserved the global route overflows 18,306 track units in the
       middle half of the height.
     - high
     - Fixed in the floorplan. The node cache keeps the lane column's height and is
       widened to 172.8 um, so that the wires across the cut fill at most 72% of the
       vertical tracks (Floorplan, Node cache). Its starting utilization falls to 28.8%
       against the specification's 48%, which stays listed as missed. The die does not
       grow, since the lane column and the 3:2 aspect set it. The other remedies, a
       shorter lane or a two-beat response that costs a cycle of hit latency, change the
       lane's outline or a latency of the specification.
     - node cache global route, 18,306 track units of overflow at 105 um and none at
       172.8 um (run records, Node cache on a tall outline and Node cache at the
       crossbar's width)
   * - DR16
     - The partitions' own trees spent nearly the whole skew budget: the lane's hook padded
       every group of registers up to its slowest gate's tree (298.3 to 395.1 ps at SS), the
       node cache's tree builder left 281.7 to 375.9 ps, and the trunk added about 268 ps,
       so the seventh build read 566.3 to 682.5 ps flat at SS and 144.5 ps of skew at FF.
       The lane's regular-threshold dispatch branch led the mean at FF and lagged it at SS,
       and hold repair then took the dispatch inputs' setup.
     - high
     - A budget for the trunk and one window for both partitions at each corner (Floorplan,
       Clocking), and H-trees of one cell family in both partitions, without delay
       buffers (Floorplan, Partition trees).
     - clock check at the clock tree stage, both corners and modes: lane 264.2 to 309.1 ps,
       node cache 254.1 to 297.9 ps at SS; flat across all levels on the seventh build's
       placement, 515.8 to 571.1 ps at SS and 351.4 to 400.5 ps at FF (run records,
       Partition H-trees). Routed on the release build: lane 255.5 to 300.1 ps at SS and
       176.5 to 206.2 ps at FF, node cache 250.8 to 309.6 ps and 175.6 to 218.4 ps, 3.4 ps
       over the window at FF (run records, Release build)
   * - DR17
     - The ECO stage put its smallest delay cell (33.8 ps at SS) in front of any hold miss
       that repair_timing left, whatever its setup slack, and the lane of 167db5c missed
       setup by 35.1 ps at ``disp_valid`` through it.
     - high
     - A delay cell that leaves a path under the stage's setup margin (now 25 ps) is taken
       out again, and its hold miss stays for the stage that caused it (Floorplan, Clock
       tree).
     - sign-off of the lane on the release build: setup and hold met in both modes at
       every corner (run records, Release build)
   * - DR18
     - The top's nets from the central channel to the south strip (about 177 um, 369.1 ps
       at SS) and the dispatch nets to the lanes' pins (up to 555 ps) got whatever repeaters
       the ECO stage's repair left, which had no parasitics for the nets that it made.
     - medium
     - The top's placement repair caps every wire at 130 um between repeaters, and the ECO
       stage's repair keeps that cap. At 160 um, four scan nets of 157 to 169 um, driven by
       a ``BUFx12f`` or ``BUFx16f``, read 302 to 344 ps at SS once extracted on the first
       release build.
     - the top's sign-off on the second release build (run records, Second release build)
   * - DR19
     - The node cache's BIST command inputs cross the partition on wire to bank 3's data
       collar and missed setup by 15.2 ps at SS.
     - medium
     - Open. A register stage for the command in each bank is not built. The flow repairs
       these inputs 25 ps inside their budget, and the ECO stage takes out a repeater on
       their paths where that pays and delays the clock of collar registers that launch
       with wide slack (Floorplan, Clock tree).
     - Seventh release build: the node cache's sign-off passes setup at every corner in
       both modes
   * - DR20
     - The budget's first form bounded each partition's spread and the offset between the
       two partitions' means. A lane with registers from 191 to 241 ps and a node cache from
       255 to 305 ps met it, and the flat skew was 124 ps.
     - high
     - Every sink of both partitions lies in one window after the partition clock pin, the
       same window for both, and the clock check holds each partition to it.
     - clock check at the clock tree stage (run records, Partition H-trees)
   * - DR21
     - The port budgets said that the node-buffer registers sat 55 ps before the mean, more
       than the spread that the budget allowed and more than half of it from the mean.
     - medium
     - That was the lane's earlier tree. The H-tree holds every register in the window, and
       the Port budgets section says so.
     - clock check at the clock tree stage
   * - DR22
     - Each partition's port budgets have minimum delays of 0 ps from its own mean, but the
       windows allow a launch register earlier than the capture register across a
       partition boundary by more than the hold uncertainty, so flat hold can fail with
       both partitions clean.
     - medium
     - Hold between partitions is the top's to close at FF with the partitions' views, and
       the budget says so (Floorplan, Clocking).
     - the top's sign-off and flat timing at FF (the seventh build met hold at every
       corner; not yet run on the new partitions)
   * - DR23
     - The budget was given in arrivals without derate, while the clock check reads late
       derated arrivals, 5% later.
     - medium
     - Every figure of the budget is a late derated arrival, as the check reads it.
     - clock check at the clock tree stage
   * - DR24
     - The clock slew is read at register clock pins only, not at the tree's other pins.
     - low
     - No change. The requirements ask for a reading at every pin of the tree only where
       the constraints set a slew limit on clock paths, and none does. Sign-off's own clock
       check holds the clock-pin slew.
     - sign-off's clocks check
   * - DR25
     - ``axi_clk`` had no budget, so its registers beside their pin could arrive hundreds of
       picoseconds before the ``clk`` band.
     - medium
     - The top's own registers on ``clk`` and ``axi_clk`` take the partitions' window
       after the trunk.
     - flat clock check at the clock tree stage: ``axi_clk`` 546.9 to 552.1 ps among
       ``clk``'s 515.8 to 571.1 ps at SS (run records, Partition H-trees, Top on the trees'
       early views); not yet routed
   * - DR26
     - The top's delay chains, which bring its near registers into the band, are built of
       other cells than the trunk's wire-heavy stages, so a chain tuned at SS arrives 25 to
       48 ps early, relative to the partitions, at FF (estimate).
     - medium
     - The top's chains and the H-trees below its taps are of the partitions' super-low
       threshold, and the chains stand spread along the line to their taps. Their wire is
       still shorter than the partitions' paths.
     - flat clock check at the clock tree stage at FF: the top's registers 351.4 to 390.9 ps
       among 351.4 to 400.5 ps (run records, Partition H-trees); not yet routed
   * - DR27
     - The ECO stage repaired hold only below zero where setup was short of 40 ps, so it
       left paths between zero and its 10 ps margin, and its route of every signal net took
       13 of the lane's dispatch inputs to -1.0 ps at FF.
     - medium
     - Hold repair keeps 25 ps of setup slack, and every net short of the hold margin gets
       a buffer or a delay cell, the smallest first (Floorplan, Clock tree).
     - sign-off of the lane on the release build (run records, Release build)
   * - DR28
     - The ECO stage repaired hold after its slew repair, whose new nets have no parasitics
       in its session, so a path with a new repeater read as if it had no wire. The node
       cache's ``bist_cmd_data`` path, with 82.5 ps of hold at FF, got a delay cell of
       78.5 ps and missed setup by 30.0 ps once routed.
     - high
     - The stage reads the placement's estimate for every net before the extraction, which
       then stands on every routed net, so the nets that it makes are timed with an
       estimated wire (Floorplan, Clock tree). Repairing hold ahead of the slew repair, the
       first proposal, would have left the same blind spot for the slew repair itself.
     - the node cache's final stage and sign-off on the second release build (run records,
       Second release build)
   * - DR29
     - The thin channels between lanes 0 and 1 and between lanes 2 and 3 keep only global
       placement out. Buffers that the placement repair puts on long nets of the top can be
       legalized there, so their nets cross a lane upright: on the
       second release build three such nets, 119 to 127 um long, read up to 788.7 ps of
       slew at SS and nearly as much at FF.
     - high
     - Changed, not yet measured on a routed top. The cause was the global router: with
       M7 as the top of its range it closed M7 over every partition, so such nets were
       routed on M5 inside lane 3's obstruction. M8 now stands in its range with no
       capacity, and a trial from the third release build's clock tree routed them on M7
       over the lane, with no overflowed tile over lanes 0 to 2 and 12 over lane 3
       (Floorplan, Routing).
     - the top's sign-off on the second release build (run records, Second release build)
   * - DR30
     - The top's IR budget was never checked with the bump feed. Fed at the bumps, the
       top drops 5.35% on ``VDD`` and 10.31% on ``VSS`` against its 2% share, over 2% at
       the partitions' supply pins across the middle of every lane.
     - high
     - Changed: the M8 and M9 straps of each rail stand 6.25 um apart instead of 25 um
       (Floorplan, Power grid), since the drop is mostly the spread from each bump through
       those thin layers. Not yet measured. Why ``VSS`` dropped twice as much as ``VDD``
       was not traced.
     - the top's sign-off on the second release build
   * - DR31
     - The ECO stage may put a new cell against a partition's edge, and its net then runs
       along that edge: one spacing violation against the node cache on the second release
       build, which routing the net again moved but did not clear.
     - medium
     - Changed: a ring of routing obstruction on M1 to M3, 0.3 um wide, around every
       partition keeps the top's low wires off their edges (Floorplan, Outline). Not yet
       measured.
     - the top's sign-off on the second release build (routing check)
