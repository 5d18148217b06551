Sixth release build
===================

A build of the mended RTL (8588621, run records, RTL mend after the second release build)
on a machine with an empty build folder, so every stage of every level ran from its
sources. The flow is that of 6e1ae94: the ECO stage cuts the loads that no size of their
driver brings under 288 ps into parts behind new buffers (d1e2039), and the top is laid
out on the partitions' plan views, written from their clock-tree stage, while the
partitions are routed (Floorplan, Views). The figures below are copied from the logs of
the runs named.

Partitions
----------

Both partitions were built with ``make -j3`` at ``FLOW_THREADS=6``, side by side, from
synthesis at 14:53 to their final databases at 17:55 (lane) and 18:05 (node cache), and
both partitions' views and GDS were written by 18:44.

.. list-table::
   :header-rows: 1

   * - stage
     - lane
     - node cache
   * - synthesis to clock tree
     - 14 minutes
     - 13 minutes
   * - detailed route, violations after each pass
     - 27,178, 4,190, 3,103, 79, 8, 8, 0
     - 20,488, 5,025, 5,013, 667, 239 and down to 0 after 12 passes
   * - ECO route
     - 28,867 down to 0 after 7 passes, 69 minutes
     - 22,036 down to 0 after 8 passes, 70 minutes
   * - final, flow's own timer
     - SS setup +2.7 ps, FF hold +9.4 ps
     - SS setup -8.6 ps, FF hold +7.7 ps

In the ECO stage of the node cache, the driver of the 19 scan-enable loads of the clock
gate's copies (wire12059, a BUFx16f) had no better size, and the loads were cut into two
parts:

.. code-block:: text

   eco: wire12059 from BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_R, its loads' worst slew from 320.0 to 369.1 ps
   eco: 7 of the slow loads of wire12059 behind slew_eco_0 at (125.7, 319.3)
   eco: 8 of the slow loads of wire12059 behind slew_eco_1 at (126.5, 346.1)

The lane's stage cut 23 loads of ``load_slew6403`` behind one buffer in the same way.

Sign-off
--------

``signoff run signoff/rtu_lane.toml -j 3 --record`` and ``signoff run
signoff/rtu_node_cache.toml -j 3 --record``, side by side beside the top's build:

.. code-block:: text

   rtu_lane        SIGNOFF PASS rtu_lane: 28 passed; not applicable: frozen, antenna, rebuilt,
                   levels, faults, record
                   setup +2.9 ps, hold +9.4 ps, 49.5 mW, cell area 12,003 um2, wire 566,562 um
                   drop/VDD 0.92 %, drop/VSS 0.86 % (at most 1)
   rtu_node_cache  SIGNOFF FAIL rtu_node_cache (not signed off): 26 passed; failed: slack, electrical
                   electrical: nothing fails under the pending row for slew, which is removed
                   setup/func/SS: -8.9 ps, bist_cmd_addr[6] to
                   u_bank2.u_tag_collar.wrapper_ren$_SDFF_PN0_/D; 2 of 19658 endpoints miss

The node cache's slew miss of the fifth release build is gone. Its one miss is an input
path under the port budget of 960 ps into bank 2's BIST collar, whose register stage for
the BIST command inputs is not built (design review, DR19). It runs through an OR3x2 of 108.7 ps and a BUFx3
(``rebuffer12066``) of 37.3 ps that the repair after global routing put in, to a
register whose clock arrives 28 ps ahead of the budget's reference register. The ECO
stage's setup repair, which swaps thresholds, sizes cells and swaps pins but adds and
removes no buffer, left -1.8 ps, and the ECO route moved the path to -8.6 ps. It stands
in the pending list. Removing the buffer in that repair, or a wider margin, was not
tried. ``runs/signoff.csv`` holds both partitions' figures of this build (``--record``): for the
node cache setup -8.9 ps, hold +7.7 ps, 76.3 mW, cell area 7,677 um2, wire 1,204,420 um.

The lane passes sign-off on the mended RTL, with no pending row.

Plan abstract
-------------

The top's ECO stage checks that each partition's final abstract is its plan abstract.
On this build the lane's final abstract obstructed 0.139 to 90.467 um against 0.72 to
89.928 um in the plan, since the box that the tool writes ends at the level's shapes and
the routes to the edge pins reach nearer the edges. Each obstruction now spans the whole
outline (6e1ae94). Both partitions' views were then written again, and each final
abstract equals its plan abstract byte for byte. The top's stages that had run on the earlier plan
abstracts were run again.

Top
---

On the plan views with the outline obstructions, at ``FLOW_THREADS_isabelline_rtu=4``:

.. code-block:: text

   9_cts     SS setup +29.6 ps, FF hold +9.1 ps
   10_groute 276 overflowed tiles: lane 3 48, node cache 208, others none
             SS setup +5.3 ps, FF hold +10.3 ps after the stage's repair

The detailed route left 9,662 violations after its first pass and was in its second when the session ended it. On the earlier plan
abstracts its first pass had taken 51 minutes and left 10,107 violations.

Not run
-------

- The top's routing, ECO stages and sign-off, and the project's flat timing and flat
  clock checks. The top's pending rows (slew, IR drop, spacing, the node cache's clock
  window) are still those of the second release build.
- The node cache's slack repair.
