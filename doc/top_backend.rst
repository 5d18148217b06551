Top clock tree and routing
==========================

The top runs the flow's scan, clock tree, routing and final stages on its placed
database, with the lanes and the node cache as blocks. Its own settings for these stages
are in ``flow/isabelline_rtu/scan.tcl``, ``cts.tcl`` and ``route.tcl``. The top builds
its clock trunk itself, and below each of the trunk's taps an H-tree of the partitions'
kind over the registers of that tap.

Scan chains
-----------

The top's own flops form four chains on ``scan_in[101:98]`` and ``scan_out[101:98]``,
which are the scan ports that drive nothing and are tied low before the chains are
stitched. The flow gives each clock a share of the chains in proportion to its flops, so
``axi_clk`` has one chain and ``clk`` three. No chain enters a partition.

The partitions' chains are wired in the RTL from ``scan_in[97:0]`` and to
``scan_out[97:0]`` straight to the partitions' scan pins. Each scan input has its port
buffer only. The scan outputs have their port buffers and the repeaters that repair puts
on the long wires, one for the node cache and up to seven for lane 0.

.. list-table::
   :header-rows: 1

   * - ports
     - chains
   * - bits 20 to 0
     - lane 0
   * - bits 41 to 21
     - lane 1
   * - bits 62 to 42
     - lane 2
   * - bits 83 to 63
     - lane 3
   * - bits 97 to 84
     - node cache
   * - bits 101 to 98
     - the top's own flops

The last flop of a chain also drives a scan output, so it must not be the first stage of a
crossing. That is every flop whose data input comes, within three levels of logic, from a
reset pin or from a flop of the other clock: the pin registers of ``rst_n`` and
``axi_rst_n``, the AXI4-Lite slave's samples of ``core_ready``, of the acknowledge and of
the read data, and the ``clk`` registers that sample the request and the written data.
Where the chain order would end on such a flop, the nearest flop before it that may end the
chain is moved to the end.

Clock trunk
-----------

``clk`` enters at the south edge, 20 um from the east edge. The trunk runs from the pin
west along the south strip and north up the central channel to its middle,
where it splits north and south. Each branch ends midway between the clock pins of the
two lanes that it serves, and drives a leaf buffer beside each of their clock pins. The
north branch also drives the leaf buffer of the node cache, whose clock pin lies at the
middle of its west edge, level with the middle channel and about 95 um south of the
branch's end. Every partition clock pin is therefore reached through the same number of
buffers, and in the trials on the tall node cache they lay within 12 ps of one another
(run records, Top on the tall node cache).

.. list-table::
   :header-rows: 1

   * - buffer
     - place
     - drives
   * - ``clk_trunk_root``
     - above the ``clk`` pin
     - the first repeater
   * - ``clk_trunk_centre_1`` and on
     - along the south edge and the central channel, equally spaced
     - the next repeater
   * - ``clk_trunk_centre``
     - middle of the central channel, midway between the branch points
     - both branches, and the taps of the west strip and the middle channel
   * - ``clk_trunk_north``, ``clk_trunk_south``
     - central channel, midway between the clock pins of lanes 0 and 1, and of lanes 2
       and 3
     - the leaf buffers and the taps of the central channel and the southeast region
   * - ``clk_leaf_u_lane0`` to ``clk_leaf_u_lane3``, ``clk_leaf_u_node_cache``
     - 2 um from each partition clock pin, in the central channel
     - one partition clock pin

Every trunk buffer is a ``BUFx16f_ASAP7_75t_SL``, and repeaters stand at most 110 um
apart. Each stage drives only about 17 fF of wire and one buffer input, which this buffer
drives faster than the larger ``BUFx24``.

.. list-table::
   :header-rows: 1

   * - trunk buffer
     - repeaters at most
     - partition clock pins, SS
   * - ``BUFx24_ASAP7_75t_L``
     - 110 um
     - 325 to 331 ps
   * - ``BUFx24_ASAP7_75t_L``
     - 150 um
     - 308 to 315 ps
   * - ``BUFx24_ASAP7_75t_SL``
     - 110 um
     - 287 to 292 ps
   * - ``BUFx24_ASAP7_75t_SL``
     - 150 um
     - 272 to 278 ps
   * - ``BUFx16f_ASAP7_75t_L``
     - 110 um
     - 302 to 309 ps
   * - ``BUFx16f_ASAP7_75t_SL``
     - 110 um
     - 263 to 268 ps

The arrivals are estimated from the placement of the top with the partitions' placed views,
with the top's clock wires on M7.

The trunk's nets have a non-default rule of double spacing at the plain width. At double
width on every layer, the joints between wide wires and plain vias or pins broke the
rectangles-only rule of M2 to M5. At double width on M6 and M7 alone, a short M6 piece
broke M6.W.3, under which a wire's width on M6 or M7 may not be an even multiple of the
minimum (Sign-off of the sixth build), and the deck also wants each via from M5 to M7 as
wide as the wire that it lands on. The top's clock nets route
on M4 to M7. The router takes one layer range for all clock nets, so with M6 and M7 alone
the trees below the taps climbed to M6 at every register (run records, Fourth build, lanes
on M6's track period). The delay buffers in front of a tap stand evenly spaced on the line
from the chain's driver to the tap, and the nets between them are signal nets (run
records, Fifth build, delay chains spread out).

Top registers
-------------

The top's own registers are grouped by region, and each group hangs on a tap of the
trunk. East of the lanes, each register then joins the group whose mean place is nearest,
because the regions' edges split clusters of registers that serve one partition port.
Each tap drives an H-tree over the box of its registers, halved into regions of at most
40 um a side, with the partitions' taps of at most 8 groups, leaf buffers for groups of at
most 20 registers within 25 um, and the same super-low-threshold cells (Floorplan,
Partition trees). On the seventh build the tree builder's trees below the taps, of
low-threshold cells, put the top's own registers up to 70 ps after the partitions' at SS
once the partitions had H-trees, and a lone register far from its leaf buffer took 98 ps
in the copy of that buffer that served it (run records, Partition H-trees).

.. list-table::
   :header-rows: 1

   * - tap
     - registers
     - fed from
   * - ``clk_tap_west``
     - west strip
     - ``clk_trunk_centre``, along the middle channel to the middle of the west strip
   * - ``clk_tap_middle``
     - middle channel
     - ``clk_trunk_centre``, along the middle channel to their mean place
   * - ``clk_tap_channel_north``
     - central channel north of its middle, and the north strip above the node cache
     - ``clk_trunk_north``
   * - ``clk_tap_channel_south``
     - central channel south of its middle
     - ``clk_trunk_south``
   * - ``clk_tap_south``
     - the south strip, below the lane column and the node cache
     - ``clk_trunk_root``, west along the south strip to their mean place
   * - ``clk_tap_east``
     - any east of the node cache
     - ``clk_trunk_root``
   * - ``axi_clk_tap``
     - every ``axi_clk`` register
     - ``axi_clk_trunk_root`` above the ``axi_clk`` pin

Registers at the partitions' ports are timed against the partitions' registers, so the
mean arrival at each group is balanced to the mean arrival at the partitions' registers.
A partition's registers arrive at its clock pin's arrival plus its inside latency, which
is taken midway between the earliest and the latest register in the clock tree paths of
its slow view. After the trees are built, a tap whose registers arrive early gets delay
buffers (``BUFx4_ASAP7_75t_SL``, of the trees' own threshold) in front of it, one at a
time, until its mean arrival is within half a buffer of the partitions' mean. The first
buffer is taken to add 15 ps at the slow corner, and each later one what the one before
it added. ``axi_clk`` is timed
with ``clk``, so its registers are balanced to the same arrival.

A placed view has no tree, and its clock pin carries the load of every register in the
partition, where a routed view has one buffer's input. For such a view the flow gives the
leaf buffer 30 ps and the partition clock pin 20 ps of slew, which a routed view's root
buffer would see, and takes 200 ps inside the partition, the budget of the plan
(Floorplan, Clocking). Figures from a top built with placed views are estimates.

The clock stage of the top placed with the partitions' placed views gave these
arrivals, estimated from placement. They are estimates, because no view had a tree.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - partition clock pins
     - 260.5 to 266.4 ps
     - 186.8 to 190.4 ps
   * - the top's ``clk`` registers
     - 399.5 to 496.5 ps, mean 463.2 ps
     - 270.0 to 343.0 ps, mean 307.0 ps
   * - the top's ``axi_clk`` registers
     - 472.1 to 478.6 ps
     - 281.0 to 287.3 ps

Routing
-------

Global routing holds a quarter of every track back for the detailed router, as in the
partitions. The top crosses a partition only on M7, so every east-west wire between its
regions runs in a channel.

The repair after global routing aims at 60% of the slew limit, where the partitions aim at
80%. On the fifth build the extracted wires gave up to 1.63 times the slew that the global
route's estimate gave on the nets from the lanes' leaf outputs to the leaf return, which run
about 145 um on M3, and 1.3 times at the input ports' buffers, so that 54 pins ended over
the limit at SS (run records, Sign-off of the fifth build). At 60%, six pins were still
over it on the sixth build, four of them repeaters in the south strip about 177 um from
their drivers in the central channel (run records, Sign-off of the sixth build). The top
therefore finishes through the ECO stage, as the partitions do, whose repair reads the
extracted wires.

Power sources
-------------

The supply is fed at flip-chip bumps on M9, 50 um apart for each rail, and not over every
strap. The bumps of ``VDD`` stand on every other ``VDD`` strap of M9, at x = 34.28 + 50k
um and y = 40 + 50k um, and those of ``VSS`` at x = 6.08 + 50k um and y = 15 + 50k um.
M9 is thin, so each bump is given to sign-off as three feed points along its strap under a
16 um pad (at its centre and 6 um to either side), since a single point reads about twice
the drop. ``scripts/bump_sources.py`` writes the 288 points of each rail into
``signoff/isabelline_rtu.bumps.toml``, which the top's sign-off configuration includes.
Until that file was added, no sign-off run of the top had these feed points, so the IR
figures of the top's earlier builds are those of a grid fed over every M9 strap and read
lower than the bumps give.
