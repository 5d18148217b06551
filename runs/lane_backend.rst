Lane from placement to routing
==============================

The lane of commit 1446196 was placed again with the floorplan and constraints of this
record's commit and taken through scan insertion, the clock tree, global routing and
detailed routing with ``make rtu_lane-route`` at 8 threads (``FLOW_THREADS=8``).

Lane clock tree trial
---------------------

The first clock-tree stage on the earlier placement failed in its last legalization
(DPL-0036 on six dispatch registers, ``disp_q``), after hold repair had inserted 8,543
buffers, many of them into the 8 um column between the west edge and the ray-record
macro, where the 290 dispatch registers sit by their pins. Two trees were then built on
that placement's scan database at 2 threads, with the node cache's clustering (30 sinks
within 60 um, buffers at most 80 um apart), and measured at SS with placement estimates
before any repair.

.. list-table::
   :header-rows: 1

   * - sinks
     - low-threshold buffers (ps)
     - super-low-threshold buffers (ps)
   * - 227 clock gates
     - 223 to 419, mean 374
     - 199 to 364, mean 328
   * - node test registers (5,456)
     - 394 to 492, mean 457
     - 368 to 455, mean 417
   * - slot table registers (3,889)
     - 415 to 515, mean 471
     - 367 to 452, mean 419
   * - endpoints with hold misses, at SI and D pins
     - 4,748 and 3,375
     - 3,911 and 3,419
   * - worst hold slack
     - -95.2
     - -72.1

The super-low-threshold buffers took about 40 ps off every sink, and the lane now uses
them. The spread of about 90 ps between sinks is what makes the hold misses: the slot
table and the node test each have their registers behind many clock gates (192 gates
in the slot table), and the scan chains, stitched by place before the tree, step
between branches of different latency. Half of the misses are such scan hops. The
insertion itself, about 420 ps at the registers, is twice the 200 ps that the plan gives a
partition (Specification, Clock and power). The column in front of the ray-record macro
is now 16 um wide.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - TNS (ns)
     - hold, SS and FF (ps)
     - overflow
   * - ``7_place``
     - +1.1
     - 0
     - not judged
     -
   * - ``8_scan``
     - -22.5
     - -0.47
     - not judged
     -
   * - ``9_cts``
     - -150.3
     - -4.38
     - -25.5 and -23.8, 8,721 hold buffers
     -
   * - ``10_groute``
     - -129.3
     - -16.6
     - -29.6 and -37.8
     - 0 tiles with a quarter held back
   * - ``11_route`` and ``final``, extracted
     - -115.7
     - -12.0
     - -36.3 and -33.8 (TT -32.8)
     - 0 violations after eight passes

The worst paths after global routing:

* ``disp_valid`` into the enable of the dispatch clock gate (-129 ps). The gate is clocked
  about 200 ps before the registers, whose mean arrival the port budget counts from, so
  a port that drives a clock gate's enable loses that much of its budget. The remedy is
  in the RTL: capture the dispatch with a register enable in place of the gate.
* ``g_constant[2].axis_scale_sign`` into the far-plane adder of the box tester (-87 ps),
  launched by a register behind a node-record clock gate.
* ``dist_data`` into its input registers, hold at FF (-37.8 ps), where the registers'
  clock arrives after the mean.

Detailed routing took an hour (10:25 to 11:24): the passes left 27,429, 4,582, 3,358, 201,
51, 4, 1 and 0 violations, and the antenna check found none. The routed lane has 571,189 um
of wire and 906,976 vias. The final stage's extraction gives -115.7 ps at SS, -32.1 ps at TT
and +13.0 ps at FF for setup, hold misses of 33 to 36 ps at every corner, from the
``dist_data`` inputs, and a worst clock-pin slew of 73.4 ps over the corners loaded. The
GDS (``make rtu_lane-final``) streamed with the macros as empty cells, and the views of the
routed lane were written from it (``make rtu_lane-views``).

A first repair stage after detailed routing extracted the routed lane and repaired setup
and hold in the same session, removed the wires of the 672 nets that it touched after an
incremental global route, and ran the detailed router, whose first pass reported 2.6
million violations at 90%. The extraction was the cause: it rewrites every net's wiring and
drops the router's patches, so the router had to mend every net. The ECO stage now
extracts in a session of its own (ECO stage on the routed lane).

The routed layout, with signal layers M2 to M6 and cell outlines, is
``rtu_lane_routed.png``.

Sign-off run
------------

``signoff run signoff/rtu_lane.toml -j 3`` on the routed lane took 78 minutes and ended
SIGNOFF FAIL, with 23 checks passed: lock, size (67,115 cells), design, bench, coverage,
mutants (26 of 30 and 19 of 20), gatesim, equiv, rtl, crossings, placement, macros, grid,
routing, power (44.4 mW), ir, drc (on 54 of 270 windows), lvs, corners, parasitics, sdc,
constrained and exceptions. It failed:

* slack: setup -127.8 ps at SS and -42.2 ps at TT (``disp_valid`` into the dispatch clock
  gate), hold -23.3 to -24.8 ps at every corner, ``node_rsp_data`` into the node buffer;
* electrical: 13 pins over the 320 ps slew limit at SS, the worst the SE pins of cloned
  node-record clock gates on ``scan_en`` (408 ps);
* clocks: clock-pin slew 68.6 ps at TT against 60 ps at 8 of 14,149 pins;
* structure: 19 constant outputs and 89 unread inputs not yet listed. Both are the record
  and node layouts' zero bits, now listed under ``[[allow]]`` with their reasons, and a
  structure-only run then passed;
* record: no row in ``runs/signoff.csv``, since the run was made without ``--record``.

The misses that remain are in ``signoff/pending``. The project's clock check on the final
netlist gives 369.8 to 469.5 ps at SS (skew 99.6 ps) and 238.9 to 302.4 ps at FF (63.5 ps),
with 11.7% of cells SLVT, and the scan check shifts all 21 chains of 673 or 674 flops.

