Release 1.0
===========

Release 1.0 of Isabelline-RTU is the tile as ``make signoff`` and ``make handoff`` build it
from one commit: the three levels routed to GDS, sign-off and the project's checks run at
each level, and the hand-off views collected with their manifest (Integration, Views).

Release 1.0 is not signed off. Its figures come from the second release build, whose
inputs are those of ca1fda3: the flow's make rules rebuilt, at ``FLOW_THREADS=8``, every
stage whose inputs had changed since the first release build, the partitions from their
ECO stage and the top from its floorplan, and sign-off was run at each level by hand
(Second release build). The lane and the node cache pass sign-off. The top meets setup and
hold and misses slew at three pins.

Commit
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit of the release build's inputs (``make flow-status`` names each stage as
       current)
     - ca1fda3
   * - RTL
     - frozen at b55aced (Specification, RTL freeze and outline)
   * - hand-off manifest
     - ``make handoff`` on 1536f26, from the second release build's final databases: 33
       files of the three levels in ``build/handoff`` (not committed)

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
     - SIGNOFF PASS; its run with ``--release`` was stopped by the kernel for memory
     - 28
     - none
   * - top (``isabelline_rtu``)
     - SIGNOFF FAIL
     - 25, among them slack (setup +60.4 ps, hold +7.5 ps), DRC (480 of 2,400 windows), LVS
       and power (279.8 mW)
     - electrical (slew at 3 pins, up to 788.7 ps at SS), IR drop (5.35% on ``VDD`` and
       10.31% on ``VSS`` against 2%), routing (one M2 spacing violation at the node
       cache's edge); levels failed only on its pending row, which had nothing under it and
       was removed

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
     - pass but for the node cache's own window, 249.6 to 308.9 ps at SS and 174.7 to
       217.3 ps at FF, against 250 to 315 ps and 170 to 215 ps
   * - flat timing, SS and FF, ``func`` and ``shift``
     - the top with its partitions
     - pass, setup +7.5 ps at SS and hold +8.7 ps at FF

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
     - lane +5.2 and +3.7 ps; node cache +3.1 and +7.3 ps; top +60.4 and +7.5 ps
   * - flat setup and hold slack across the levels
     - 0 ps
     - +7.5 ps setup at SS, +8.7 ps hold at FF
   * - clock insertion and skew, flat
     - at most 595 and 100 ps
     - 484.3 to 578.6 ps and 94.3 ps at SS, 347.9 to 420.6 ps and 72.7 ps at FF
   * - SLVT cells
     - at most 35%
     - 14.5% flat
   * - static IR drop: partitions, top
     - 1% and 2% of the 3% a rail
     - lane 0.92%, node cache 0.97%; top 5.35% on ``VDD`` and 10.31% on ``VSS``, missed
   * - scan chains
     - at most 800 flops, inside their partition
     - at most 675 flops, each inside its partition
   * - DRC, LVS, routing
     - clean
     - lane and node cache pass; top: LVS and DRC (480 of 2,400 windows) pass, routing has one spacing violation

Listed misses
-------------

A miss of the release build stands on sign-off's pending list or fails one of the
project's checks.

.. list-table::
   :header-rows: 1

   * - level and check
     - cause
     - figure
   * - top, slew at SS, TT and FF
     - repeaters that the placement repair left in the 4.32 um channel between lanes 2 and
       3 share nets across lane 3 with repeaters in the south strip; the slew is nearly the
       same at every corner, so the routed wire sets it
     - 3 pins, worst 788.7 ps at SS
   * - top, static IR drop, fed at the bumps
     - not traced; the drop is over 2% at the partitions' supply pins across the middle of
       every lane and over much of the node cache, and ``VSS`` drops twice as much as
       ``VDD``
     - 5.35% on ``VDD``, 10.31% on ``VSS``, against 2%
   * - top, routing
     - the ECO stage's repeater beside the node cache's edge, whose net runs down that edge;
       routing it again moved the violation but did not clear it
     - one M2 spacing violation
   * - node cache, its own clock window
     - at FF, lane 2's output registers behind one tap whose input wire is longer routed
       than at the clock tree stage; at SS, one register of bank 3's tag macro, not traced
     - 249.6 to 308.9 ps at SS and 174.7 to 217.3 ps at FF, against 250 to 315 ps and
       170 to 215 ps
   * - node cache, starting utilization
     - the width follows from the crossbar's wires across the middle bank rows (design
       review, DR15; Floorplan, Node cache)
     - 28.8% against 48%
   * - top, middle channel
     - the lanes stand on multiples of M6's track period of 8.64 um, and a lane is 10.5
       periods high (Floorplan, Top)
     - 12.96 um against 12 um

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
- ``signoff run --release`` at the node cache (stopped by the kernel for memory beside the
  top's run) and at the top, and ``make signoff`` as one command: its stages ran by the
  same make rules (``make -j 2 release`` and the top's final stages), and sign-off was run
  at each level by hand (Second release build).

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
sources to GDS and views, the top on the partitions' plan views beside their routes
(Floorplan, Views), runs sign-off at each level and the project's checks, and takes
hours; ``FLOW_THREADS`` sets the threads of each OpenROAD session of the partitions (6 by
default) and ``FLOW_THREADS_isabelline_rtu`` those of the top (4 by default). It also writes the scan chain map, ``runs/scan_chains.csv``, from
the final databases. ``make bist-map`` writes ``runs/bist_map.csv`` from the RTL where
it is older than its sources. ``git status`` then prints nothing when every committed file
that the run wrote again came out as committed. ``make handoff`` writes each level's
constraints in both modes and collects the views into ``build/handoff/`` with the
manifest, which names the commit.

The scan chain map is no input of any database. If ``make signoff`` changes it, the
commit did not hold the map of its own databases: commit the new map, and run ``make
handoff`` on that commit, which then is the release commit. ``make handoff`` stops on a
working tree that differs from its commit.
