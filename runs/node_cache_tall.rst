Node cache on a tall outline
============================

The top could not route with the node cache 198.72 um high under the L1 pins and the lane
column 371 um high (Top through scan and clock tree): lanes 2 and 3 faced no bank row, so
their response buses had to turn north inside the central channel. The node cache was
therefore made as high as the lane column, four bank rows of 94.5 um, each facing its
lane, with both data macros of a bank stacked at the east edge (Floorplan, Node cache).
At the starting utilization of 48% this gives a core 103 um wide. The runs below were
made in a scratch checkout of the working tree at 8 threads, each from the stage named.

Pins and port registers
-----------------------

The first placement on the new outline placed the lane ports by region and ordered
groups, as before, and missed at the lane outputs:

.. code-block:: text

   7_place: worst slack -70.3 ps, total negative slack -2658.9 ps
   u_output0.rsp_data[371] -> lane0_rsp_data[371]: output742 (BUFx12f) 211.4 ps

The placer, driven by wire length, put lane 0's response registers midway between the
banks and the pins. Each lane port of the node cache is now placed level with the lane's
own pin across the central channel, from the lane's placed pins, and the 2,200 lane port
registers start in an 8.64 um column at the west edge, in the row nearest their pins,
held through global placement. A fence for them (an exclusive region per lane) made the
global placer diverge (GPL-0305), and holding them as fixed cells until the end made the
detailed placement check fail on 58 overlaps where resizing had widened them; they are now
freed after global placement.

.. list-table::
   :header-rows: 1

   * - stage
     - before (registers placed freely)
     - after (port column)
   * - ``6_resize``, WNS at SS
     - -70.7 ps
     - +1.0 ps
   * - ``7_place``, WNS at SS
     - -70.3 ps
     - +1.8 ps
   * - ``9_cts``, WNS at SS and hold at SS, FF
     - not run
     - -24.1 ps, +21.8 ps, +4.7 ps

The miss after the tree is ``bist_cmd_valid`` into the BIST collars of banks 2 and 3,
which now lie up to 200 um from the south pins. A register stage on the BIST command near
the pins would remove it; it is not made.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - share held back
     - M3 use
     - M5 use
     - overflow (track units)
     - WNS at SS before repair
   * - a fifth
     - 81.5%
     - 68.7%
     - 88,409
     - -454.9 ps
   * - a tenth
     - 72.7%
     - 58.5%
     - 18,306
     - -340.7 ps

The overflow lies in the middle half of the height (y = 120 to 260 um) across the whole
width, over the data macros too, where only M5 runs north and south. Every horizontal cut
is crossed by about 2,048 response wires, since each of the four lanes takes lines from
each of the four banks, and by the fill bus. On the earlier outline, 200 um wide, the same
cut had about twice the tracks, and a fifth held back left 135 tiles. At 48% the tall
outline has half the width, and the crossbar does not fit it. Either the node cache's
starting utilization is lowered to about 25%, or the lanes become shorter so that the
node cache can be wider; both are outside this change. The worst path before repair is
the reset fanout from ``reset_n`` across the full height (slews of 270 to 360 ps), which
repair buffers.

First routing pass
------------------

The repair after global routing ran for 27 minutes in ``repair_design`` without finishing
its first iteration over 54,978 nets, and was stopped. The node cache was then routed from
the global route without repair (``FIRST_PASS=1``), with a tenth of the tracks held back,
and the detailed router was stopped after its first pass (``ROUTE_ITERATIONS=0``, 37
minutes at 8 threads, 13.8 GB), to give the top a routed node cache, its views and its GDS.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 106982.
   final: SS worst setup slack -611.9 ps, worst hold slack -58.4 ps
   final: TT worst setup slack -247.9 ps, worst hold slack -76.1 ps
   final: FF worst setup slack -78.8 ps, worst hold slack -90.7 ps
   clock slew: worst 80.2 ps over the corners loaded, at u_fill.beat_data[254]$_SDFF_PN0_/CLK

This database is a placeholder for the top: its wiring is not legal, and its timing has
had no repair with routed parasitics. A clean node cache needs the crossbar to fit its
outline first (above).

Sign-off run
------------

``signoff run signoff/rtu_node_cache.toml -j 4 --record`` on this database (54 minutes)
passed 21 checks, among them bench, coverage, equiv, gatesim, crossings, grid, power,
corners, parasitics, macros and the constraint checks, and wrote the node cache's row of
runs/signoff.csv.

.. code-block:: text

   SIGNOFF FAIL rtu_node_cache (not signed off): 21 passed; failed: drc, electrical, record;
   open: routing, ir, lvs, slack, clocks
   fail shorts: 1781 shorts
   fail setup/func/SS: -0.61194 ns, reset_n$_DFF_P_/QN to u_output0.rsp_data[508]$_SDFF_PN0_/D
   fail hold/func/FF: -0.090674 ns, u_fill.high[29]$_DFF_P_/QN to u_bank0.u_data_hi_mem.rdata[254]
   fail slew/func/SS: 3588 pins over; worst _61326_/A 1.177 ns (at most 0.32)
   fail drop/VDD: 1.163 % (at most 1), 8.14 mV at u_bank2.u_tag_mem.u_macro

The record check failed only because the pending row for the missing record still stood;
it is removed. Every other miss is listed in signoff/pending with its figure.
