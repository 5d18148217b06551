Partition H-trees
=================

Both partitions' clock trees were built again as H-trees to the clock budget (Floorplan,
Clocking). The lane's earlier tree padded every group of registers to the arrival of its
slowest gate's tree, and its routed registers spread from 298.3 to 395.1 ps at SS
(4bec0e2). The node cache's tree from the tree builder spread from 281.7 to 375.9 ps
(9be697f). With the top's trunk of about 268 ps, the seventh build read 566.3 to 682.5 ps
flat at SS, against 595 ps.

Trials of the tree alone
------------------------

Each trial built the tree and the macro clock buffers on the placed scan database of the
lane of 167db5c or the node cache of 9fa28e5, without timing repair and legalization, and
read every sink's arrival midway between early and late, with parasitics estimated from
the placement. The trials ran from a scratch script beside the flow, which is not
committed. Their figures are therefore a little below the clock check's, which reads late
derated arrivals after repair.

.. list-table::
   :header-rows: 1

   * - level
     - tree
     - SS (ps)
     - FF (ps)
   * - lane
     - ``BUFx16f`` branch points, a driver stage for every six leaf buffers
     - 277.8 to 333.0
     - 193.3 to 227.6
   * - lane
     - no driver stage, gates drive their registers
     - 265.8 to 312.9
     - 184.5 to 214.9
   * - lane
     - as above, ``BUFx24`` for arms of 40 um and more, ``ICGx5``
     - 273.3 to 319.6
     - 191.0 to 221.3
   * - lane
     - as above, ``ICGx8DC``
     - 273.3 to 321.5
     - 191.0 to 224.6
   * - lane
     - ``BUFx12f`` branch points
     - 254.3 to 308.2
     - 172.6 to 207.2
   * - lane
     - as above, ends and taps sized by the arrival below them, three rounds
     - 261.9 to 307.2
     - 176.1 to 210.7
   * - lane
     - ``BUFx12f`` branch points, ``BUFx16f`` ends
     - 255.5 to 301.6
     - 173.9 to 203.9
   * - lane
     - ``BUFx12f`` branch points, ``BUFx24`` ends
     - 259.4 to 299.1
     - 176.9 to 204.5
   * - node cache
     - ``BUFx16f`` branch points, a driver stage
     - 280.8 to 317.7
     - 196.5 to 218.1
   * - node cache
     - no driver stage
     - 267.3 to 308.2
     - 187.4 to 215.0
   * - node cache
     - ``BUFx12f`` branch points
     - 254.6 to 301.5
     - 174.6 to 204.6

A stronger buffer on the long arms made every sink later, since its input loads the stage
before it. The stronger gates were no faster than ``ICGx4``. Sizing ends and taps by the
arrival below them moved the mean up and left the latest register where it was. The
latest sinks were the slot table's gated registers in the dense regions at the lane's east
end, whose H-tree ends drove up to seven taps (53.6 fF at SS), so only the ends became
``BUFx24``. At the clock tree stage the node cache's root drove its 86 um line to the
centre without the repeater, and every register came 11.7 ps earlier (259.6 to 312.2 ps
with the repeater, 247.9 to 300.5 ps without, at SS).

Clock tree stage
----------------

The committed trees, built by ``make`` to ``9_cts`` at 4 threads from the same placed scan
databases, and read by the project's clock check (``make check-clock-LEVEL-CORNER-MODE
CHECK_STAGE=9_cts``):

.. list-table::
   :header-rows: 1

   * - level
     - SS, both modes (ps)
     - FF, both modes (ps)
     - window SS, FF
     - hold buffers at the stage
   * - lane
     - 264.2 to 309.1, skew 44.9
     - 182.1 to 213.6, skew 31.5
     - met
     - 12 (13 on the earlier tree)
   * - node cache
     - 254.1 to 297.9, skew 43.8
     - 178.8 to 208.0, skew 29.2
     - met
     - 981 (1,950 on the earlier tree)

The two partitions' windows together span 254.1 to 309.1 ps at SS and 178.8 to 213.6 ps
at FF, 55.0 and 34.8 ps. After the stage's repair, setup was -0.9 ps at SS in the lane and
-7.3 ps in the node cache, and hold -2.9 ps at FF in the node cache. The lane has 280 taps
and 540 leaf buffers, and its 220 clock gates became 1,115 with their copies; the node
cache has 103 taps and 570 leaf buffers.

The check failed once on the node cache's first tree at the tighter limits that the
budget first had (insertion 305 ps and skew 50 ps at SS): ``over: clk insertion 312.2 ps,
limit 305 ps``.

Top on the trees' early views
-----------------------------

The top's clock tree stage ran again on the seventh build's placed scan database (the
placement of 6c096c1), with views written from the partitions' clock tree stage above,
at 3 threads in a scratch checkout. The project's clock check then read all three levels
flat at that stage, with parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - top's trees below the taps
     - flat ``clk``, SS (ps)
     - flat ``clk``, FF (ps)
     - top's own registers, SS (ps)
   * - tree builder, low threshold, as on the seventh build
     - 560.2 to 687.5, skew 127.3
     - 346.1 to 492.0, skew 145.9
     - 570.4 to 687.5, median 608.5
   * - tree builder, super-low threshold
     - 560.2 to 686.2, skew 125.9
     - 368.8 to 505.0, skew 136.2
     -
   * - H-trees below the taps (8ea49ce)
     - 555.6 to 635.1, skew 79.5
     - 362.5 to 451.5, skew 89.0
     - 555.6 to 635.1, median 628.5

In the last run the lanes' registers read 560.3 to 619.5 ps flat at SS and the node
cache's 572.0 to 615.8 ps, so the partitions alone span 59.2 ps. Shift mode gave the same
figures. ``axi_clk`` read 547.8 to 553.2 ps. The latest registers of the seventh build's
tree were in the west strip, behind a copy of a leaf buffer that served a lone register
far from its tree (97.9 ps in that buffer alone), and the tree builder's low-threshold
trees there.

In these three runs the top's own registers arrived late at flat level, although the flow
balanced every tap to within 9 ps of the partitions' mean. The flow estimates the top's
clock wires on M7, and the check's netlist of that stage estimated them on M5, which is
more resistive: the trunk read 296.6 ps at lane 0's root buffer in the check against
254.7 ps at its clock pin in the flow. The check's stage netlist now estimates each
level's clock wires on the level's own layer (8ea49ce). Read so, the run with H-trees
below the taps meets the budget across both levels:

.. list-table::
   :header-rows: 1

   * - sinks
     - SS (ps)
     - FF (ps)
   * - every ``clk`` sink, flat
     - 515.8 to 571.1, skew 55.3
     - 351.4 to 400.5, skew 49.1
   * - lanes
     - 515.8 to 571.1
     - 360.8 to 400.5
   * - node cache
     - 520.3 to 564.1
     - 370.0 to 399.2
   * - top's own registers
     - 534.7 to 568.1
     - 351.4 to 390.9
   * - ``axi_clk``
     - 546.9 to 552.1
     - 348.2 to 351.6

The clock check passes at both corners in the functional mode on it (shift mode was not
run with this estimate).

With the node cache's leaf buffer moved from the north branch's end to a branch of its
own 60 um north of the centre (a3122d5 and the commit after it), the partition clock pins
came within 7.0 ps of one another in the flow's estimate (lanes 251.7 to 254.3 ps, node
cache 247.3 ps), against 14.7 ps before and 26.4 ps with the branch buffer at the centre
itself. Flat, in both modes: 502.9 to 566.0 ps and 63.1 ps of skew at SS, 351.4 to 394.5
ps and 43.1 ps at FF. The west strip's tap stopped 14.5 ps early, since its one delay
buffer added more than twice that.

Routed
------

Both partitions were routed from these clock tree stages at 6 threads, the lane and the
node cache side by side: global route with no overflow, then detailed routing to no
violation in about an hour each (lane 54 minutes, peak 13.3 GB). Read with the extracted
parasitics of the detailed route, the trees came out later and wider than the clock tree
stage had estimated them:

.. list-table::
   :header-rows: 1

   * - level
     - clock tree stage, SS (ps)
     - detailed route, SS (ps)
     - setup and hold after detailed route
   * - lane
     - 264.2 to 309.1
     - 278.7 to 350.7, 5% to 95% from 284.1 to 323.8
     - -18.8 ps at SS, -16.2 ps at FF
   * - node cache
     - 254.1 to 297.9
     - 267.9 to 345.4, 5% to 95% from 276.5 to 336.8
     - -85.2 ps at SS (TNS -4.4 ns), +0.3 ps at FF

The routed figures are late arrivals read by OpenROAD on the routed database with the
flow's extraction, not by the project's clock check, which reads the final stage.

The latest lane register sat behind an H-tree end in the dense region at the east end
that drove 32 taps, 99.4 fF once routed, where the clock tree stage had estimated its
regions' ends at about 50 fF. That end's output slew was 56.6 ps and its taps took 70.2 ps.
In the node cache the same held for an end in the middle bank rows (69.4 fF, its tap
59.7 ps), and the first H-tree arms, 95 um long, took 61.2 ps in their branch buffer
against 49 ps estimated. The node cache's worst setup path runs from bank 3's collar
register ``wrapper_mode``, clocked at 326.9 ps, through the collar's write-data multiplexers
and ten repeaters to the data-high macro's ``wd_in``, clocked at 265.0 ps early.

An end now gets copies on its own input for every eight taps (539d675). At the clock tree
stage that gave:

.. list-table::
   :header-rows: 1

   * - level
     - SS (ps)
     - FF (ps)
   * - lane
     - 264.2 to 299.0, skew 34.8
     - 182.1 to 204.5, skew 22.4
   * - node cache
     - 254.1 to 295.9, skew 41.8
     - 178.8 to 206.1, skew 27.3

The node cache's long first arms are not yet cut by repeaters. Neither change has been
routed.

The trunk's partition pins spread over 14.7 ps in the flow's estimate (lanes 251.1 to
261.7 ps, node cache 265.8 ps), against the budget's 10 ps: the node cache's leaf buffer
hangs on the north branch 95 um from the branch's end.

Not run here: the routes and sign-off of the trees with the end copies, and the top built
again on routed partitions with them, which flat timing needs.
