Release 1.0
===========

Release 1.0 of Isabelline-RTU is the tile as ``make signoff`` and ``make handoff`` build it
from one commit: the three levels routed to GDS, sign-off and the project's checks run at
each level, and the hand-off views collected with their manifest (Integration, Views).

The release run has not been made yet. The commit and every cell marked *to be filled*
come from that run, and none of them is filled yet. The rest of these notes, the
procedure, the causes of the listed misses and what is not run, stands as written.

Commit
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - release commit (``git rev-parse HEAD`` in the hand-off manifest)
     - to be filled
   * - RTL
     - frozen at b55aced (Specification, RTL freeze and outline)
   * - hand-off manifest
     - ``build/handoff/manifest.csv`` of the release run, to be filled with its SHA-256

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
     - to be filled
     - to be filled
     - to be filled
   * - node cache (``rtu_node_cache``)
     - to be filled
     - to be filled
     - to be filled
   * - top (``isabelline_rtu``)
     - to be filled
     - to be filled
     - to be filled

.. list-table::
   :header-rows: 1

   * - project check
     - levels
     - result
   * - four-state reset, RTL and synthesized netlists
     - all three
     - to be filled
   * - scan shift through every chain
     - all three, the top with its partitions
     - to be filled
   * - clock tree, SS and FF, ``func`` and ``shift``
     - all three, the top flat
     - to be filled
   * - flat timing, SS and FF, ``func`` and ``shift``
     - the top with its partitions
     - to be filled

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release run
   * - node visits per cycle (top bench, ``+test=workload``)
     - at least 1.0
     - to be filled
   * - node-cache hit rate (top bench, ``+test=workload``)
     - 90 to 95%
     - to be filled
   * - BIST of all 28 macros (top bench, ``+test=bist``)
     - at most 10,000 cycles
     - to be filled
   * - node-cache hit latency (node-cache bench, ``+test=latency``)
     - at most 7 cycles
     - to be filled
   * - setup and hold slack, every level, SS and FF, both modes
     - 0 ps
     - to be filled
   * - flat setup and hold slack across the levels
     - 0 ps
     - to be filled
   * - clock insertion and skew, flat
     - at most 595 and 100 ps
     - to be filled
   * - SLVT cells
     - at most 35%
     - to be filled
   * - static IR drop: partitions, top
     - 1% and 2% of the 3% a rail
     - to be filled
   * - scan chains
     - at most 800 flops, inside their partition
     - to be filled
   * - DRC, LVS, routing
     - clean
     - to be filled

Listed misses
-------------

A miss of the release run stands on sign-off's pending list or fails one of the project's
checks. The rows below are the misses listed before the release run, with their causes.
The release run fills each figure. A row whose miss that run clears is removed, and a miss
that it finds for the first time gets a row of its own.

.. list-table::
   :header-rows: 1

   * - level and check
     - cause
     - figure
   * - lane, setup at SS at ``disp_valid``
     - the ECO stage puts its smallest delay cell in front of every net that still misses
       hold, whatever its setup slack, and ``disp_valid_q`` is clocked about 46 ps before
       the reference register of the port budgets (Lane on the frozen RTL, ECO stage with
       the signal wires cleared)
     - to be filled
   * - lane, hold at FF at ``dist_data``
     - one input register left after the ECO stage's hold repair (as above)
     - to be filled
   * - node cache, setup at SS from ``bist_cmd_addr`` into bank 3's data collar
     - the collar registers are clocked about 60 ps before the reference register, and
       most of the path is the wire from the input buffer across the partition (Node cache
       at the crossbar's width, Second ECO round)
     - to be filled
   * - node cache, hold at FF
     - the worst on scan shift paths between bank 0's MSHR line registers, others at
       ``l1_req_addr`` and the fill buffer's beat registers; not traced to their clock
       arrivals (as above)
     - to be filled
   * - node cache, slew at SS
     - pins left over 320 ps after the second ECO round (as above)
     - to be filled
   * - node cache, starting utilization
     - the width follows from the crossbar's wires across the middle bank rows (design
       review, DR15; Floorplan, Node cache)
     - to be filled
   * - top, slew at SS and TT
     - repeaters in the south strip about 177 um from their drivers, whose nets the ECO
       stage's own ``repair_design`` made and judged without parasitics (Top through scan
       and clock tree, The slew misses traced)
     - to be filled
   * - top, flat setup at SS
     - a path inside lane 2, from its node buffer into its slot table (Project checks,
       Seventh build of the top)
     - to be filled
   * - top, flat clock insertion and skew
     - the lanes' own trees set both figures (as above)
     - to be filled
   * - top, levels
     - the partitions' own sign-off runs on the GDS files that the top places must be
       clean, in the top's build folder
     - to be filled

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
- Whatever the release run could not run, with the reason: to be filled.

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
