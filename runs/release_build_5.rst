Fifth release build
===================

A build of the mended RTL (8588621, run records, RTL mend after the second release build)
with the flow of 4ed8ff3: the lane's core straps whole and each register file placed where
two pairs of them cross it (83675a5), the top's global route with M8 closed and its corner
pins along the node cache's south edge (646d885, 4d40cc6). The figures below are copied
from the logs of the runs named.

Partitions
----------

Both partitions were built with ``make -j2`` at ``FLOW_THREADS=6``, side by side, from
their global route (their stages up to the clock tree were current from the interrupted
rebuild of the session before), 3 hours 20 minutes, then ``signoff run
signoff/rtu_lane.toml -j 3 --record`` and ``signoff run signoff/rtu_node_cache.toml -j 3``
side by side, about 100 minutes each beside the top's build.

The flow's own final report:

.. code-block:: text

   rtu_lane        SS setup +3.0 ps, FF hold +9.0 ps, worst clock-pin slew 48.5 ps
   rtu_node_cache  SS setup +3.7 ps, FF hold +0.9 ps, worst clock-pin slew 37.2 ps

Sign-off:

.. code-block:: text

   rtu_lane        SIGNOFF FAIL, 26 passed; failed: ir, slack
                   both only for the pending rows rtu_lane:ir:* and rtu_lane:slack:*, under which
                   nothing failed any more; every other item of both checks passed
                   setup +3.0 ps, hold +9.0 ps, 49.5 mW, cell area 12,003 um2, wire 566,560 um
                   drop/VDD 0.923 %, drop/VSS 0.858 % (at most 1), at u_state_mem.u_macro
   rtu_node_cache  SIGNOFF FAIL, 28 passed; failed: electrical
                   fail slew in both modes at every corner: 12 or 13 pins over 320 ps, worst
                   u_fill.u_high_gate.u_icg_copy14/SE 365.5 ps at SS
                   setup +3.3 ps, hold +1.5 ps, 76.3 mW, cell area 7,677 um2, wire 1,203,100 um

The lane's two misses of the fourth build are gone. The drop is again worst at the state
macro, now under the lane's 1%, and the clock buffer above the ray-record macro is no
longer the worst point. The path from ``rst_n`` to ``lane_rst_n`` now meets setup; it was
not traced in either build. Both pending rows are removed. ``runs/signoff.csv`` holds this
build's lane figures (``--record``).

The node cache misses slew at the SE pins of 12 clock-gate copies of
``u_fill.u_high_gate``, up to 365.5 ps at SS against 320 ps, and at one data pin at
327.8 ps. The SE pins hang on one net of 19 loads, driven by a BUFx16f at (128.3,
241.4 um) whose loads reach 116 um north of it. The ECO stage read 320.0 ps at those loads
on the extracted wires, tried a BUFx24, which made its own input slower, and put the
BUFx16f back; it then read 383.5 ps, since the swap had replaced the net's extracted
parasitics with the placement's estimate. The stage sizes drivers only and splits no net.
The fourth release build of the node cache, from the same scripts and constraints, passed
this check; its stages were not compared with this build's.

Top
---

``make`` of the top at ``FLOW_THREADS_isabelline_rtu=8`` (the flow's default since
4ed8ff3) began on the partitions' final views beside their sign-off runs:

.. code-block:: text

   9_cts     SS setup +10.4 ps, FF hold +8.2 ps
   10_groute 362 overflowed tiles: lane 3 34, node cache 295 (289 horizontal), others none
             SS setup +15.2 ps, FF hold +9.8 ps after the stage's repair (-56.4 ps before it)

The congestion report puts the node cache's tiles along its west edge, x = 421 to 429 um,
where single nets run east into the block's obstruction with no horizontal capacity, and in
the south strip under its southwest corner. The detailed route left 10,209, 3,964 and
2,597 violations after its first three passes, and was still running, with the count
falling, when the session ended and stopped it.

A trial detailed route of the top from the global route of the session before (estimated
lane views, 3 threads) left 10,334 violations after its first pass (75 minutes) and 3,057,
the count in the record of that trial, after its second. It was stopped at 13.5 GB to
leave memory for the partitions.

Not run
-------

- The top's routing, its ECO stages and its sign-off; the project's flat timing and flat
  clock checks.
- A full sign-off of the lane with its two pending rows removed.
- A mend of the node cache's slew.
