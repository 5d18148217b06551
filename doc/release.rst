Release 1.0
===========

Release 1.0 of Isabelline-RTU is the tile as ``make signoff`` and ``make handoff`` build it
from one commit: the three levels routed to GDS, sign-off and the project's checks run at
each level, and the hand-off views collected with their manifest (Integration, Views).

Release 1.0 is not signed off. Its figures come from the release build of 09b9f30, in
which every level was built from an empty build folder by the flow's make rules at
``FLOW_THREADS=8`` and sign-off was run at each level by hand (Release build). The lane
passes sign-off. The node cache misses setup at one endpoint by 30.0 ps and at one output
by 0.4 ps. The top's full sign-off run was stopped for memory, and only its timing,
electrical, clock and levels checks were run again.

Commit
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit of the release build's inputs (``make flow-status`` names each stage as
       current)
     - 09b9f30
   * - RTL
     - frozen at b55aced (Specification, RTL freeze and outline)
   * - hand-off manifest
     - not built: ``make handoff`` was not run on the release build

Sign-off by level
-----------------

``make signoff`` runs ``signoff run`` on each level, partitions before the top, on the
databases that it has just built, and then the project's checks. A level is signed off
when its run ends with SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks passed
     - checks open or failed
   * - lane (``rtu_lane``)
     - SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - 28, and 29 with ``--release``
     - none
   * - node cache (``rtu_node_cache``)
     - SIGNOFF FAIL
     - 26
     - slack (setup -30.0 ps at ``bist_cmd_data``, -0.4 ps at ``busy``), and electrical
       and record on pending rows and recorded figures since brought up to date
   * - top (``isabelline_rtu``)
     - no verdict: the full run was stopped for memory
     - before it stopped: lock, size, structure, equiv, design, rtl, crossings, bench,
       gatesim, coverage, mutants and power; run again alone: parasitics, slack, corners
       and clocks
     - electrical (slew, 4 pins up to 447.7 ps at SS), levels (the node cache); power's
       stale pending row, since removed; IR drop, routing, DRC, LVS and the other layout
       checks not run

.. list-table::
   :header-rows: 1

   * - project check
     - levels
     - result
   * - four-state reset, RTL and synthesized netlists
     - all three
     - pass
   * - scan shift through every chain
     - all three, the top with its partitions
     - pass
   * - clock tree, SS and FF, ``func`` and ``shift``
     - all three, the top flat
     - pass but for the node cache's own window at FF (217.6 ps against 215 ps)
   * - flat timing, SS and FF, ``func`` and ``shift``
     - the top with its partitions
     - pass, setup +9.6 ps at SS and hold +9.2 ps at FF

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release run
   * - node visits per cycle (top bench, ``+test=workload``)
     - at least 1.0
     - 1.008 while the tile is full (sign-off's bench, lane and top runs)
   * - node-cache hit rate (top bench, ``+test=workload``)
     - 90 to 95%
     - 92.42% while the tile is full
   * - BIST of all 28 macros (top bench, ``+test=bist``)
     - at most 10,000 cycles
     - 1,301
   * - node-cache hit latency (node-cache bench, ``+test=latency``)
     - at most 7 cycles
     - 7
   * - setup and hold slack, every level, SS and FF, both modes
     - 0 ps
     - lane +7.4 and +2.8 ps; node cache -30.0 ps setup; top +79.7 and +9.4 ps
   * - flat setup and hold slack across the levels
     - 0 ps
     - +9.6 ps setup at SS, +9.2 ps hold at FF
   * - clock insertion and skew, flat
     - at most 595 and 100 ps
     - 472.5 to 572.1 ps and 99.6 ps at SS, 336.4 to 412.8 ps and 76.4 ps at FF
   * - SLVT cells
     - at most 35%
     - 14.5% flat
   * - static IR drop: partitions, top
     - 1% and 2% of the 3% a rail
     - lane 0.92%, node cache 0.97%; top not run
   * - scan chains
     - at most 800 flops, inside their partition
     - at most 675 flops, each inside its partition
   * - DRC, LVS, routing
     - clean
     - lane and node cache pass; top not run on this build

Listed misses
-------------

A miss of the release build stands on sign-off's pending list or fails one of the
project's checks.

.. list-table::
   :header-rows: 1

   * - level and check
     - cause
     - figure
   * - node cache, setup at SS from ``bist_cmd_data`` into bank 2's tag collar
     - the ECO stage's repeater on the wire across the partition has no parasitics in its
       session, so the path read short of hold and got a delay cell of 78.5 ps (design
       review, DR28); the BIST command inputs have no register stage in each bank (DR19)
     - -30.0 ps, 1 endpoint
   * - node cache, setup at SS to the output ``busy``
     - the register is clocked 11.6 ps after the port budgets' reference and drives its
       pin through two repeaters
     - -0.4 ps
   * - node cache, its own clock window at FF
     - lane 2's output registers behind one tap whose input wire took 35.5 ps routed
       against 22.9 ps at the clock tree stage
     - 217.6 ps against 215 ps
   * - node cache, starting utilization
     - the width follows from the crossbar's wires across the middle bank rows (design
       review, DR15; Floorplan, Node cache)
     - 28.8% against 48%
   * - top, middle channel
     - the lanes stand on multiples of M6's track period of 8.64 um, and a lane is 10.5
       periods high (Floorplan, Top)
     - 12.96 um against 12 um
   * - top, levels
     - the node cache's own run does not pass
     - open
   * - top, power, IR drop and layout checks
     - the full sign-off run was stopped for memory (Release build)
     - not run
   * - top, slew at SS, TT and FF
     - the ECO stage's ``repair_design`` put a ``BUFx2`` beside strong repeaters on scan
       nets from the southeast pins, whose new nets it judges without parasitics
     - 4 pins, worst 447.7 ps at SS

Not run
-------

These are not part of the release run, or are not judged by it:

- The Murphi models of the node cache's protocol (``make model``) run outside
  ``make signoff``. Their last results are in the node-cache chapter (Node cache, Models).
- The static IR drop of the top is fed at its M9 supply pins, the full straps, and not at
  the bump centres alone (Integration, Supply and IR drop).
- The kit has no layout for the ``fakeram`` and ``fakeregfile`` macros, which are empty
  cells in the GDS, and its macro timing views are typical only. Every timing figure that
  rests on them is an estimate.
- A scan capture cycle is not timed as a mode of its own (Integration, Test ports).
- ``signoff run --release`` at the node cache and the top (the lane's passes), ``make handoff``, and
  ``make signoff`` as one command (Release build, Not run).

Rebuilding the release
----------------------

The release builds from a clean checkout of its commit with the installed tools that the
README names, ``signoff`` among them, and the ASAP7 platform in ``$FLOW_HOME``.

.. code-block:: sh

   git clone REPOSITORY isabelline_rtu
   cd isabelline_rtu
   git checkout COMMIT
   make signoff
   make bist-map
   git status --porcelain
   make handoff

``COMMIT`` is the release commit above. ``make signoff`` builds every level from its
sources to GDS and views, the partitions before the top, runs sign-off at each level and
the project's checks, and takes hours; ``FLOW_THREADS`` sets the threads of each OpenROAD
session (8 by default). It also writes the scan chain map, ``runs/scan_chains.csv``, from
the final databases. ``make bist-map`` writes ``runs/bist_map.csv`` from the RTL where
it is older than its sources. ``git status`` then prints nothing when every committed file
that the run wrote again came out as committed. ``make handoff`` writes each level's
constraints in both modes and collects the views into ``build/handoff/`` with the
manifest, which names the commit.

The scan chain map is no input of any database. If ``make signoff`` changes it, the
commit did not hold the map of its own databases: commit the new map, and run ``make
handoff`` on that commit, which then is the release commit. ``make handoff`` stops on a
working tree that differs from its commit.
