Floorplan
=========

The tile is placed as three levels. The lane partition ``rtu_lane`` is placed once and
instantiated four times, the node-cache partition ``rtu_node_cache`` once, and the top
``isabelline_rtu`` places both as blocks with the abstracts of the partitions: a LEF
written from each routed database and a Liberty timing model written in a session of
its own for each corner. The flow is in ``flow/``, the constraints in
``constraints/``. ``make place`` runs every level through detailed placement, and
``make LEVEL-final`` runs one level to its GDS.

Flow
----

Each level runs the same stages, and each stage saves its database under
``build/LEVEL/``, so that a run restarts from the stage whose script or input changed.
The per-level settings are in ``flow/LEVEL/``.

.. list-table::
   :header-rows: 1

   * - stage
     - result
     - work
   * - synthesis
     - ``1_synth.v``
     - Yosys with ``read_slang``, flattened, mapped to the LVT, RVT and SLVT cells at SS
   * - floorplan
     - ``2_floorplan.odb``
     - outline, rows, tracks, macros or partitions, keep-outs and tap cells
   * - power grid
     - ``3_pdn.odb``
     - rails, straps and the macros' connections
   * - pins
     - ``4_pins.odb``
     - ports on their edges
   * - global placement
     - ``5_global.odb``
     - routability-driven placement
   * - resizing
     - ``6_resize.odb``
     - port buffers, slew, capacitance and fanout repair, setup repair with ideal clocks
   * - detailed placement
     - ``7_place.odb``
     - legal placement, the placed database
   * - scan
     - ``8_scan.odb``
     - scan flops swapped in place, chains stitched by location (Scan chains)
   * - clock tree
     - ``9_cts.odb``
     - the clock tree, then setup and hold repair with the clock propagated (Clock tree)
   * - global route
     - ``10_groute.odb``
     - global route, congestion report, repair with routed parasitics (Routing)
   * - detailed route
     - ``11_route.odb``
     - detailed route and antenna check
   * - final
     - ``final.odb``, ``final.gds``
     - filler, the final database, DEF, netlist, extracted parasitics and the GDS
   * - views
     - ``views/``
     - abstract LEF, one Liberty model for each of SS, TT and FF, constraints, netlist
       and parasitics (Views)

Synthesis follows the kit's notes for this clock. The adders stay generic with a
Kogge-Stone carry chain in place of the kit's full-adder map. ``DFFHQx4_ASAP7_75t`` is
not used because it has no scan twin, so every flop is a ``DFFHQN`` that scan insertion
can swap for an ``SDFH``. Clock gates stay as instantiated, and flops are named after
their registers. FSM extraction is left out, because on the lane's scheduler it ran for
over 20 minutes without an end. Global placement is driven by routability alone. In its
timing-driven mode it spent over 30 minutes on the lane taking out and putting back
buffers, and the resizing stage repairs timing instead.

``make lane-gpl-check`` runs the lane to global placement and fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply
pin. ``make check-floorplan`` holds each placed level to the targets of this chapter:
starting utilization, keep-outs, pin edges and layers, macro orientation and the side
that macro pins face, the 3:2 outline and channel widths of the top, supply layers, and
scan chains once they are stitched. ``make lane-floorplan-check`` runs the same check on
the lane's global placement, which is as far as CI places it, and leaves out the keep-outs,
which only detailed placement clears.

Placement grid
--------------

The top places a partition exactly, without snapping, at a multiple of 1.728 um in x
and 4.32 um in y. These are the least common multiples of the site width (0.054 um)
and the M5 and M7 track pitches (0.048 um and 0.064 um) in x, and of the row height
(0.27 um) and the M4 track pitch (0.048 um) in y. Every partition pin on M4, M5 and M7
then lies on a track of the top. M6's pitch of 0.064 um meets the 4.32 um grid only every
8.64 um, so an M6 pin of a partition on an odd step lies half a track off the kit's M6
tracks. The detailed router found no path into seven such pins of lanes 1 and 3
(DRT-0255). A second set of M6 tracks half a pitch up reached them, but gave 2,086 M6
shorts in the first routing pass, since wires on the two sets stand half a pitch apart
(run records, Third build, on the node cache at the crossbar's width). Every partition
therefore stands on a multiple of 8.64 um in y, and the top has the kit's tracks only.
The partitions' die sizes are multiples of the 1.728 um by 4.32 um grid.

Every level keeps a core margin of 1.08 um (four rows) inside its die, and its rows
use the site ``asap7sc7p5t``.

Outline
-------

The die is a 3:2 rectangle. Each lane faces the bank row of its number across the
central channel, so that the wires between them cross the channel with at most one short
turn. The node cache is therefore as high as the lane column, and with the strips above
and below it sets the die's height:

.. math::

   H = y_{cache} + h_{cache} + s + 1.08\ \mu m

rounded up to the grid, where :math:`s` = 7.56 um is the north strip and
:math:`y_{cache}` = 8.64 um is the node cache's south edge, the core margin and a south
strip of 7.56 um rounded up to the grid. The lane column, four lanes and the middle
channel with one grid step above and below, must also fit, and does. The width is
:math:`1.5 H`, rounded up to the grid. Across the die lie the west strip, a lane, the
central channel and the node cache, which stands at the east core edge, so the partitions
fit when

.. math::

   w_{lane} + w_{cache} + c_x + 2.16\ \mu m \le 1.5 H.

Each plain channel is the widest multiple of the grid that is at most 12 um wide:
:math:`c_x` = 10.368 um across and :math:`c_y` = 8.64 um between lanes 1 and 2.

The lanes' places level with the bank rows (``lane_offsets``) put lanes 1 and 3 on odd
steps of 4.32 um. North of the middle channel the top moves each lane up, and south of it
down, to the next multiple of 8.64 um that keeps the lanes apart: lane 0 up by 8.64 um,
lane 1 up by 4.32 um, lane 2 in place and lane 3 down by 4.32 um. The middle channel
becomes 12.96 um, lanes 0 and 1 and lanes 2 and 3 stand 4.32 um apart, the south strip
below lane 3 is 7.56 um high, and lane 0 ends 3.24 um below the core's north edge. The
node cache's ports stay level with the places facing the bank rows, so the wires of
lanes 0, 1 and 3 turn by 8.64 or 4.32 um in the central channel. Soft blockages keep
global placement out of the two 4.32 um steps and the sliver above lane 0, as out of the
middle channel. A ring of routing obstruction on M1 to M3, 0.3 um wide, surrounds every
partition, so that the top's low wires keep off the partitions' edges, where the second
release build left a spacing violation (design review, DR31). The partitions' pins are
on M4 to M6, and the 1 um placement keep-out holds the top's cells clear of the ring. The west
strip holds logic and is no plain channel. It takes what the die leaves over, from the
core edge to the lanes. A strip of 11 um could not take the dispatch and leaf buffers,
whose cells spilled across the die (run records, Top through scan and clock tree).

With the partitions at RTL freeze (lane 271.296 by 90.72 um, node cache 172.8 by
380.16 um) the die is 596.16 by 397.44 um, and the west strip is 139 um wide.

.. list-table::
   :header-rows: 1

   * - region
     - place
   * - west strip
     - ray dispatch, leaf arbiter, distance broadcast, and the ray, leaf and distance
       pins
   * - lane column
     - ``u_lane0`` at the north to ``u_lane3`` at the south, each touching the west
       strip, unmirrored, each level with its bank row
   * - middle channel
     - between lanes 1 and 2, 12.96 um
   * - central channel
     - between the lane column and the node cache, 10.368 um, with the clock trunk, the
       status registers and each lane's clock, reset, BIST and scan nets
   * - node cache
     - east of the central channel, from the south strip to the north strip
   * - north strip
     - above the node cache, 7.56 um, the L1 pins and the L1 request registers
   * - south strip
     - below the node cache and the lane column (7.56 um): registers,
       AXI4-Lite slave, command unit, BIST controllers, reset pipeline, the clock trunk,
       and the clock, reset, AXI4-Lite and test pins along the south edge below the node
       cache

The bank rows are 94.5 um apart and the lanes 90.72 um. The lane column stands where the
mean of the lanes' centres meets the mean of the rows', so each lane is within 2.5 um of
its row before the top moves it onto M6's track period. The node cache places its ports to
the lanes level with the lanes' own pins at those places, from the lane's placed pins
(Node cache). The flow stops with the width it needs when the
partitions do not fit. A die width can be forced for a trial run (``TOP_WIDTH``), and the
floorplan check then fails on the aspect.

The lane column first set the die's height, with the node cache 198.72 um high below the
L1 pins. In a global-route trial of the top, 20,000 tiles overflowed around the central
channel: lanes 2 and 3 lay beside no bank row, so their 512 response wires had to turn
north inside the 10.4 um channel (run records, Top through scan and clock tree). A strip
of 25.92 um east of the tall node cache then held the registers and BIST controllers, and
their wires to the lanes crossed the node cache's outline, which the top can cross only
on M7 (run records, Node cache on a tall outline).

The plan's estimate of 24,000 cells a lane gave a lane of about 174 by 58 um and a die
of about 368 by 245 um. The first synthesis of the lane gave 84,654 cells, 14,032 of them
flops, and 12,053 um2 of cells counted at the scan flop's area. With the 2,352 um2 of
macros at 54%, a lane needs 26,700 um2 of core, which at 58 um high is a lane 500 um long
and no 3:2 die. The lane height was therefore set when the lane column still set the
die's height, :math:`H = 4 h_{lane} + c_y + 8.64\ \mu m`, with the node cache 200.4 um
wide beside it. With :math:`A` the lane's core area and :math:`x = h_{lane} - 2.16\ \mu m`,
the condition :math:`w_{lane} + w_{cache} + 2 c_x + 2.16\ \mu m \le 1.5 H` became

.. math::

   6 x^2 - 186.6 x - A \ge 0,

so :math:`x \ge 84.0` um and :math:`h_{lane} \ge 86.2` um. The lane is 90.72 um high (21
grid steps), one step above the least. The taller and narrower node cache leaves the
lane's height as it was.

Lane
----

The lane is 271.296 by 90.72 um, the outline fixed at RTL freeze, which the goal on the
lane's die area holds. The width was first derived from a starting utilization of 54%:

.. math::

   w_{lane} = \frac{A_{cells} + A_{macros}}{0.54 \cdot (h_{lane} - 2.16\ \mu m)} + 2.16\ \mu m

rounded up to 1.728 um. :math:`A_{cells}` counts every flop at the area of the scan flop
``SDFHx1`` that replaces it (0.29 um2 becomes 0.36 um2), because scan insertion comes
after the floorplan. The four macros take 2,352 um2. The flow no longer derives the width:
with the slot table's hand-over queue of the RTL mend the same rule gave 274.752 um, over
the goal (run records, Third release build), so the outline is set, and the mended RTL
starts at 54.6%.

.. list-table::
   :header-rows: 1

   * - macro
     - place
     - orientation
   * - ray records (``fakeram7_64x256``)
     - west end, on the south edge, 16 um from the core edge
     - MY, pins east
   * - traversal state (``fakeregfile_64x64``)
     - north edge, at 40% of the core width or the first place east of it where two
       pairs of M5 straps cross it
     - MY, pins east
   * - ring stack 0 (``fakeregfile_128x64``)
     - north edge, at 55% of the core width or the first place east of it where two
       pairs of M5 straps cross each stack
     - R0, pins west
   * - ring stack 1 (``fakeregfile_128x64``)
     - north edge, 0.5 um east of stack 0
     - MY, pins east

All macro pins are on one edge on M4, and the macros block M1 to M4. The 16 um column
west of the ray-record macro holds the registers and buffers of the west pins, and there
those pins climb from M4 to M5 and M6. Without it, the detailed placement found no row for
the buffers of the pins in front of the macro, and at 8 um the clock tree's hold buffers
for the 290 dispatch registers did not fit. The two stacks stand back to back with their
pins outward, and the 0.5 um between them keeps the snap of their pins to the tracks from
making them overlap. Rows are cut 2 um around every macro, and no cell is placed there.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``disp_valid``, ``disp_data``, ``slot_release``, ``leaf_*``, ``dist_*``, ``busy``
   * - east
     - ``node_*``, ``disp_root``, ``clk`` (at the middle, on M6), ``rst_n``, ``bist_*``,
       ``scan_*``, ``test_mode``

``disp_root`` comes from the ``ROOT`` register in the south strip, so it enters
beside the central channel. On the west edge it crossed the lane on M7 and missed by up
to 242 ps at the top.

Pins are on M4 and M6, at least two tracks apart. Buses keep their bit order along the
edge, so that the top's wires to them do not cross.

Node cache
----------

The node cache is four bank rows of 94.5 um (350 rows), 380.16 um high with its margins
(88 grid steps). Bank 0 is the northmost row and faces lane 0, and so on. A row holds
the two data macros of its bank, stacked, 93.96 um on the row grid. The twelve macros
take 12,721 um2.

The width is set by the crossbar, not by the starting utilization. Every horizontal cut
between banks 1 and 2 is crossed by about 2,900 wires: a 512-bit line for each lane from
a bank on the other side of the cut, the 512-bit fill and the requests. They run north
and south on M3 west of the data macros, whose 33.25 um and keep-out block M1 to M4, and
on M5 across the whole width, of which the straps take 6%. At the starting utilization
of 48% the core was 103 um wide, and these wires with the cells' own wiring overflowed
the middle rows' vertical tracks by 18,306 track units at global route (DR15, run records,
Node cache on a tall outline). The cells' own wiring across the cut is taken as 2,200
wires, and the width is chosen so that both fill at most 72% of the tracks:

.. math::

   w_{core} = \frac{(2900 + 2200) / 0.72 + 34.25 / 0.036}{1 / 0.036 + 0.94 / 0.048}
   = 169.6\ \mu m,

so the die is 172.8 um wide (100 grid steps) and the starting utilization is 28.8%,
against the specification's 48%. The die's size does not change with it, because the lane
column and the 3:2 aspect set the die (Outline), and the node cache takes part of the west
strip.

.. list-table::
   :header-rows: 1

   * - macro
     - place in the bank row
     - orientation
   * - low half of the line (``fakeram7_64x256``)
     - upper, 2 um from the east core edge
     - R0, pins west into the bank logic
   * - high half of the line (``fakeram7_64x256``)
     - lower, under the low half
     - R0, pins west into the bank logic
   * - tags (``fakeram_32x46``)
     - 24 um west of the data macros, at the row's middle
     - R0, pins west

A macro's bank is the number after ``bank`` in its instance name, and the data macro
named ``hi`` or ``high`` holds the high half. Both halves of the line are captured west
of the data macros, so no line bit crosses a macro (design review, DR8). The crossbar
and the bank logic fill the 134 um west of the data macros. Each data macro has its 523
pins on M4 along its west edge, on almost every track, and no cell is placed within 6 um
of that edge (the 2 um keep-out and a strip of 4 um), so that the pins can turn to M3 and
M5 there.

The rows were first 49.14 um high, with the node cache 198.72 um high and 200.4 um wide
below the L1 pins, the low half facing the crossbar at 40% of the core and the high half
at the east edge. That outline could not meet the lanes at the top (Outline).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``laneI_*`` level with lane I's ``node_*`` pins, ``wake_*`` and ``clk`` (on M6)
       at the middle, in the middle channel
   * - north
     - ``l1_*``
   * - south
     - ``rst_n``, ``invalidate``, ``busy``, ``bist_*``, ``scan_*``, ``test_mode``

Each ``laneI_X`` port goes on the layer of the lane's ``node_X`` pin, at the height that
the lane's pin has in the top, with the lane's placed pins (``build/rtu_lane/4_pins.odb``)
read in the pin stage. The lanes' places against the node cache come from one
procedure that the top's floorplan uses too (``lane_offsets``), and the top then moves
lanes 0, 1 and 3 by up to 8.64 um onto M6's track period (Placement grid, Outline).

The port registers of the lanes, every flop that a ``laneI_*`` port reaches through at
most two gates of one or two inputs (518 response and 32 request registers a lane), stand
in an 8.64 um column at the west core edge, each in the row nearest its pin. They are held
there through global placement and then resized and legalized with the rest. The port
budget leaves 250 ps inside the partition, and the placer, driven by wire length alone,
had put lane 0's response registers midway to the banks, 70 ps short at the output pins.
A fence (an exclusive region for each lane's registers) made global placement diverge
(GPL-0305).

The scan inputs drive nothing until the chains are stitched, and the pin placer holds
such ports to their edge only as a group, so they form one.

Top
---

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``ray_*``, ``leaf_*``, ``dist_*``
   * - north, over the node cache
     - ``l1_*``
   * - south, below the node cache
     - ``clk`` and ``axi_clk`` (on M5, 20 um and 22 um from the east edge), ``rst_n``,
       ``axi_rst_n``, ``s_axi_*``, ``scan_*``, ``test_mode``

The corner's pins first stood within 100 um of the east edge. Their 320 or so wires then
ran west under the node cache, in the 8.64 um of the south strip, and 270 of the 462
overflowed tiles of a global-route trial lay there, at x = 440 to 520 um (trial from the
third release build's clock tree). Spread along the node cache's whole south edge, the scan
wires reach the lanes' east-edge pins up the central channel, and the same trial left 209
tiles, none under the east part of the node cache.

The L1 fill data keeps its bit order in groups of 64 bits, because the pin placer put a
single group of 256 outside its region. The top routes signals on M2 to M7 and crosses a
partition only on M7. Rows are cut 1 um around each partition.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - width
     - pitch
     - use
   * - partitions and top
     - M1, M2
     - 0.018 um
     - 0.54 um
     - cell rails
   * - partitions and top
     - M5
     - 0.12 um
     - 5.4 um
     - straps, joined to the macros' M4 supply pins
   * - partitions and top
     - M6
     - 0.288 um
     - 5.4 um
     - straps, and the partitions' supply pins
   * - top
     - M7
     - 0.544 um
     - 10.8 um
     - over the whole die, joined to the partitions' M6 pins
   * - top
     - M8, M9
     - 1.524 um
     - 6.25 um
     - mesh, with the tile's supply pins on M9

The bumps stand 50 um apart for each rail on M9. The drop at the top is mostly the spread
from each bump through M8 and M9, whose straps are thin, and the top routes no signal
above M7, so each rail has a strap every 6.25 um on both layers, four times the density
of the second release build's mesh. The width is the most that pdngen allows at that
pitch with 1.6 um between the rails. The ``VSS`` straps are centred on their bumps and
the ``VDD`` bumps stand 76 nm off their straps' centres. The via arrays from M6 to M7 use a cut pitch of 0.34 um by 0.08 um, and
those from M8 to M9 a pitch of 0.114 um, to keep the cut spacing of the kit. The drop
limit of 3% is shared: 1% inside a partition and 2% at the top.

A lane's register files are 8.36 um wide, so the core's M5 straps cross each once or
twice. Fed by one pair, the traversal state's file dropped 1.161% on ``VDD`` and 1.019%
on ``VSS`` (run records, Third release build). Each register file now stands where two
pairs cross it: from its nominal column the floorplan moves it east, on the site grid, to
the first such place. Straps of each macro's own at a quarter of the core's pitch were
tried first (Fourth release build): they cut the core's straps at every macro's keep-out,
and a clock buffer on the first row above the ray-record macro then dropped 1.169%.

Clocking
--------

``clk`` and ``axi_clk`` enter at the south edge near the southeast corner. The top's trunk
carries ``clk`` to the clock pins of the four lanes, at the middle of their east edges, and
to the node cache's, at the middle of its west edge. Each partition builds its own tree
from its clock pin, and the top hangs its own registers on taps of the trunk (Top clock
tree and routing, Clock trunk). The limits hold across both levels, at SS and at FF in
both modes: every register and macro clock pin at most 595 ps after the tile's clock pin,
and at most 100 ps between the earliest and the latest.

The budget splits the insertion between the trunk and the partitions, and places every
sink of both partitions in one window after the partition clock pin, so that the skew
across the levels is the window plus the trunk's mismatch. All figures are late arrivals
with the constraints' 5% late derate, as the project's clock check reads them (Own checks,
Clock tree).

.. list-table::
   :header-rows: 1

   * - part
     - SS
     - FF
   * - trunk, tile clock pin to each partition clock pin
     - at most 270 ps, every partition pin within 10 ps of the others
     - every partition pin within 10 ps of the others
   * - partition tree, clock pin to each register and macro clock pin
     - 250 to 315 ps
     - 170 to 215 ps
   * - top's own registers, on ``clk`` and ``axi_clk``
     - the partitions' window after the trunk
     - the partitions' window after the trunk
   * - flat, both levels
     - at most 585 ps, skew at most 75 ps
     - skew at most 55 ps

The trunk's figure is what the seventh build's trunk took at SS (268 ps between the
tile's clock pin and the earliest lane register less that register's own arrival). A
partition's latest sink then has 315 ps, and 10 ps of insertion are left for the routes.
The windows are 65 and 45 ps wide, so the flat skew is at most 75 ps at SS and 55 ps at
FF, and 25 ps remain for the routes and for the top's registers. The FF window is placed
from the trees' own scaling: a tree whose every branch is built from the same cells over
about the same wire shrinks alike in every branch from SS to FF, which is why the
partitions' trees below have no delay buffers and no branch of another threshold. The
top's delay chains, which bring its near registers into the window, are held to the same
rule (Top clock tree and routing, Clock trunk).

Hold between two partitions is the top's to close. Each partition's port budgets have
minimum delays of 0 ps from its own mean arrival, while the two windows allow a launch
register 65 ps earlier than a capture register across the boundary. The top repairs such
paths at FF with the partitions' views, which carry each port's clock arrival.

Partition trees
~~~~~~~~~~~~~~~

Each partition builds an H-tree from its clock pin over a grid of regions: the lane over
8 by 4 regions of 33.9 by 22.7 um, the node cache over 4 by 8 regions of 43.2 by 47.5 um.
A root buffer beside the clock pin drives a line of repeaters, at most 70 um apart in the
lane, to the centre of the die, and from there each branch point drives two branches of equal length
to the centres of the two halves of its part of the grid, the longer side halved first,
down to the centre of each region. Regions with no register, such as those over the node
cache's macros, get no branch.

Below each region's end of the H-tree, the registers are taken in groups of at most 20
that span at most 25 um in width and height together. A group of free registers gets a
leaf buffer at its centre. A group of a clock gate's registers gets the gate or a copy of
it, with the same enable inputs, at its centre. A tap buffer at the centre of each set of
at most 8 groups drives their leaf buffers and gates. A region with more than 8 taps gets
a copy of its H-tree end, on the end's own input, for every further 8 taps, so that no end
drives more than 8. Every register is therefore reached
through the root, the repeaters, the H-tree's branch points, one tap and one leaf buffer
or gate. The trees use ``BUFx24_ASAP7_75t_SL`` at the root and at the H-tree's ends,
``BUFx12f_ASAP7_75t_SL`` for the repeaters, the other branch points and the taps,
``BUFx16f_ASAP7_75t_SL`` for the leaves and ``ICGx4_ASAP7_75t_SL`` for the gates, all of
the super-low threshold. The RTL's gates are
``ICGx1_ASAP7_75t_R``, and the tree swaps them.

The gates are the slower stage: in the lane their registers arrive about 12 ps after the
free registers, on average, and the slot table's gates in the dense regions at the lane's
east end are its latest sinks. The H-tree's ends are therefore ``BUFx24_ASAP7_75t_SL``,
which took 9 ps off the lane's latest register and 14 ps off its spread against
``BUFx12f`` ends at the clock tree stage. Once routed, an end there that drove 32 taps
(99.4 fF) made its taps 70 ps late, which the end copies above answer (run records,
Partition H-trees). The node cache's clock pin is 86 um from the centre of its die, and its root
drives that line without a repeater, which took 12 ps off every register.

Clock tree
----------

The partitions build the trees above on their placed scan databases. Clock wires are
estimated on M5, which has 19 ohm/um against the 51 ohm/um that the platform assumes for
clock wires. The settings are in ``flow/LEVEL/cts.tcl``, and the tree in
``flow/htree.tcl``. The top builds its trunk in a hook of its own (Top clock tree and
routing, Clock trunk).

OpenROAD's tree builder puts macros on a tree of their own, balanced apart from the
registers, and the top still uses it below its taps. The macro clock pins are therefore
taken off the clock before any tree is built.
Afterwards each one gets a buffer of its own beside it, a copy of the leaf buffer of the
nearest register that no clock gate drives, fed from that leaf buffer's input. A macro clock pin loads as much as 50 register clock pins, and
on a leaf net itself it made the node cache's macros about 80 ps later than the
registers.

Once the tree is built, the constraints are read again with the clock propagated, so
that every port budget counts from the registers' mean clock arrival (Port budgets).
Setup is then repaired at SS and hold at SS and FF, both corners in one session with
their own kit views. Hold repair may use the kit's delay cells (``HB1xp67`` to
``HB4xp67``), which the flow otherwise leaves out with the other weak cells, and keeps a
margin of 10 ps, because hold inside a block reads a few picoseconds worse in flat
timing than alone. The shift paths from one scan flop to the next are repaired in the
same session, because the scan input's hold check holds in both modes.

The hold repair puts its buffer at the driver, ahead of every load that it moves,
functional ones too. After global routing it therefore keeps 40 ps of setup slack, since
a buffer put in front of a scan input there took a box-tester path of the lane to -87 ps
once routed. What it leaves is repaired in the ECO stage after detailed routing, with the
extracted wiring, which keeps 25 ps of setup slack. Each net with loads still short of the
hold margin gets a buffer or delay cell in front of those loads alone, the smallest first,
grown while setup keeps the 25 ps. Paths left between zero and the margin came out below
zero after the route of every signal net that follows (Release build). A cell that would
leave a path under the setup margin is taken out again, and the hold miss stays, since on
the lane of 167db5c a delay cell of 33.8 ps took ``disp_valid`` to -35.1 ps of setup. Every level runs that stage (ECO stage on the routed lane). In both
partitions the ECO stage also repairs setup by sizing and threshold swaps, without new
buffers, whose nets would have no guides on the routed database. In the node cache, whose
BIST command inputs run from the south edge to the collars of every bank and reach
registers that are clocked ahead of the port budgets' reference (design review, DR19),
the repairs after global routing and in the ECO stage aim those inputs 25 ps inside their
budget, since the route of every signal net after the ECO stage slows them by several
picoseconds; the final stage and sign-off read the budget unchanged. Before the
incremental global route opens, the ECO stage there takes out each repeater that an
earlier repair put on an input path short of the setup margin, where all its loads lie
within 5 um of it, the removal raises the worst setup slack at the repeater's driver and
hold keeps its margin; a repeater whose removal does not pay goes back inside the
incremental global route, so that its nets get guides (flow/eco_inputs.tcl). After the
sizing, the registers at which such paths are still short get a clock buffer in front of
their clock pins on their leaf net, where each of them keeps 20 ps beyond the hold margin
at its data pin and beyond 25 ps of setup on the paths that it launches, and the stage
stops if the buffer breaks either margin. The step does not check the level's clock
window (Clocking). The BIST collars'
registers drive the memories' pins with hundreds of picoseconds to spare. At every level, the
scan flop behind an output whose path has less than 10 ps of setup grows a size at a time
while that helps, since the route that follows took the node cache's ``busy`` output from
no miss in the stage to -0.4 ps on the first release build. After it, every signal
net is routed again along its kept guides, since a route of the touched nets alone stopped
with ``DRT-1231`` at pins beside new cells that had no access point left. The clock nets
keep their wires there, as the tree was balanced on them and the ECO stage has already
cleared those that it touched.

The ECO stage also mends the clock-pin slew limit. A leaf net with pins over 60 ps at the
slowest corner gets a second buffer for the loads within 15 um of those pins. Where they
are three quarters of the net or more, such a buffer only adds a stage: 30 of the 31 loads
of a node-cache leaf net 94 um tall, behind a ``BUFx12f``, came out at 107.3 ps (Node
cache at the crossbar's width). A net like that, driven by a buffer, is cut instead into
parts at most 40 um wide and high together, by halving the longer side at the median load,
and each part but the one nearest the buffer gets a copy of it on the same input net.

Since every signal net is routed again after it, the ECO stage clears the signal wires
before it opens the incremental global route; the timing keeps the extracted parasitics
read before. With the wires kept, ``repair_design`` stopped on the lane with clock clusters
with ``RSZ-0074``, a global route that reaches only some pins of a net, on a new net each
time the last was left out (Clock clusters behind the small gates); without them it ran
through. Why the wires spoil those routes was not traced. After ``repair_design``, the driver of each pin of a kit cell that is still
over 288 ps, the limit less 10%, on its extracted wires grows a size at a time within its
family while that lowers the pin's slew, and its own inputs' slew is counted as well.
Loads that no size brings under 288 ps are cut into parts at most 40 um wide and high
together, and each part of two loads or more gets a ``BUFx6f`` at its centre on the
driver's net. On the node cache's fifth release build the scan-enable pins of 12
clock-gate copies, 19 loads up to 116 um from one ``BUFx16f``, read up to 365.5 ps at SS
once routed, and a larger driver only slowed its own input. The
stage reads the placement's estimate for every net before it reads the extraction, which
then stands on every net that the router made, so the nets that ``repair_design`` and hold
repair make are timed with an estimated wire. Without the estimate they were timed as if
they had no wire: on the top's seventh build a ``BUFx2`` that repair put in drove a
repeater 160 um away, whose input read 369 ps at SS once routed, and on the first release
build a repeater on the node cache's ``bist_cmd_data`` made that path read short of hold,
so that it got a delay cell of 78.5 ps (design review, DR28). A level that bounds its wires
between repeaters keeps the bound in this repair: the top's is 130 um. A
level may repair hold to a margin of its own in this stage. None does now: the node
cache's second ECO round, repaired to 10 ps, missed by up to 9.2 ps at FF after its ECO
route, and a third at 20 ps put in 3,323 hold buffers, whose ECO route did not converge
(Node cache at the crossbar's width, Third ECO round).

The clock slew limit of the specification is 60 ps at the register clock pins at TT. The
final stage reports the worst slew at those pins over its three corners, which is the
slow corner's and so bounds the typical one.

Port budgets
------------

Every port budget counts from the mean clock arrival at the port registers
(``at_mean_arrival``), so insertion delay does not consume it. Uncertainty is 40 ps for
setup and 8 ps for hold, derates are 5% on cells and nets and 10% on the macros, which
have a typical view only. Drivers are ``BUFx4_ASAP7_75t_R`` and loads 10 fF.

The tile's own budgets are the requirements'.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the tile, func
     - outside the tile, shift
   * - ``ray_*``, ``leaf_*``, ``dist_*``, ``rst_n``
     - ``clk``
     - 500 ps
     - 2,500 ps
   * - ``l1_*``
     - ``clk``
     - 680 ps
     - 2,500 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,100 ps
     - 2,500 ps
   * - ``axi_rst_n``
     - ``axi_clk``
     - 500 ps
     - 2,500 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``clk``
     - 500 ps
     - 2,500 ps

Every partition port goes straight to or from a flop, so a path between partitions is
a flop, the partition's wire to its edge, the top's wires and buffers, the other
partition's wire from its edge, and a flop. Of the 1,250 ps period, 40 ps go to
uncertainty. Each partition keeps 250 ps on its side, which covers a clock-to-output or
a setup time and about 100 um of buffered wire to the edge, and the top's wires take the
other 710 ps, enough for the longest top net, the wake from the node cache to lane 0 or
lane 3, about 250 um. The partition's budget outside is then 1,250 - 40 - 250 = 960 ps.

The node response is the exception. It crosses only the central channel, about 10 um,
from the bank row that faces the lane, so the lane keeps 410 ps of it. On the lane's
earlier clock tree the node-buffer registers that capture it sat behind clock gates whose
clock arrived up to 55 ps before the mean, and their hold delay cells, up to 170 ps at
SS, did not fit in 250 ps. The H-tree puts every register in the budget's window, and
the 410 ps stay. The node cache keeps its 250 ps for the same path, and the top's wire
then has 550 ps.

The node cache's L1 ports are the tile's, so their budget outside is the tile's 680 ps
and 60 ps for the top's port buffers in the north strip, 740 ps in all. In shift mode
every partition port has 3,000 ps outside: the tile's 2,500 ps and 500 ps of top wiring.

.. list-table::
   :header-rows: 1

   * - partition
     - ports
     - input delay (max)
     - output delay (max)
   * - lane
     - ``disp_*``, ``leaf_credit``, ``dist_valid``, ``dist_data``, ``node_wake_*``,
       ``rst_n``, ``bist_*``, ``scan_*``, ``test_mode``
     - 960 ps
     -
   * - lane
     - ``node_rsp_*``
     - 800 ps
     -
   * - lane
     - ``slot_release``, ``leaf_valid``, ``leaf_data``, ``dist_match``, ``node_req_*``,
       ``busy``, ``bist_fail``, ``scan_out``
     -
     - 960 ps
   * - node cache
     - ``laneI_req_*``, ``rst_n``, ``invalidate``, ``bist_*``, ``scan_*``, ``test_mode``
     - 960 ps
     -
   * - node cache
     - ``laneI_rsp_*``, ``wake_*``, ``busy``, ``bist_fail``, ``scan_out``
     -
     - 960 ps
   * - node cache
     - ``l1_req_ready``, ``l1_fill_*``
     - 740 ps
     -
   * - node cache
     - ``l1_req_valid``, ``l1_req_addr``
     -
     - 740 ps

Every minimum delay is 0 ps. The partitions' timing views are written from the same
constraints without drivers, because a timing model counts the clock port's driver into
every arc.

Modes and exceptions
--------------------

The constraints of each level hold ``scan_en`` and ``test_mode`` low by case analysis in
``func`` and high in ``shift``, where both clocks run at 10,000 ps. Sign-off names the
mode, and the flow through placement times ``func``, since no chain is stitched before
then. There is no false path, multicycle path or clock group.

Scan chains
-----------

Scan is inserted on the placed database by ``flow/scan.tcl``. Every ``DFFHQN`` flop is
replaced in place by the ``SDFH`` scan flop of the same size and threshold flavour,
under its own name. ``SDFH`` has only ``QN``, which follows the inverse of ``SI`` in
shift, so each chain inverts at every stage. The chains use the scan ports that the RTL
already declares. At each level they take the scan inputs that drive nothing and the
scan outputs that are tied low, so that at the top the ports wired to the partitions'
chains are left as they are.

The flops of each clock are cut into strips of equal count along the edge that holds
the scan ports, one chain for each strip and each chain on one clock. A chain runs out
from the edge through the half of its strip nearer its scan input, in bands of 3 um
whose direction alternates, and back through the other half, so that both of its ends lie
near the ports. The last ``QN`` drives the buffer that was tied low in front of the scan
output. A scan input more than 15 um from the flop before it is driven by a buffer beside
that flop, so that the scan wire does not load the flop's functional net. The scan enable drives every ``SE`` pin, and it and each scan input get a buffer
beside their pins. Repair leaves a net under case analysis alone, so the enable's case
is lifted while its fanout is buffered.

``scripts/scan_map.tcl`` traces the chains of a database from its scan inputs, through
any buffers that repair put in, and writes the chain map (``make scan-map``). The node
cache's 8,638 flops form 14 chains of 617 flops (the node cache of 9fa28e5).

Routing
-------

Global routing runs on the level's own layers (M2 to M6 in the partitions, M2 to M7 at
the top, clock nets from M4) and holds back a share of every track for the detailed
router, set in ``flow/LEVEL/route.tcl``. Its congestion report marks each overflowed
tile, and the stage counts the tiles over and within 5 um of each macro, which shows the
crossings of the node cache's west data macros (design review, DR8). With the platform's
share of a quarter and a crossbar column of a quarter of the core, 7,782 tiles of the
node cache overflowed, nearly all of them in the crossbar and beside the west data macros
of banks 1 and 2. With a tenth held back none did, but the detailed route then left
43,114 violations after the first pass, 17,943 after the third and 5,862 after the sixth,
and was stopped there. Every cut between the middle bank rows is crossed by about 2,048
response wires and 512 fill wires, which run on M3 and M5 in the crossbar column, so the
column now takes 40% of the core, and the quarter is held back again: 626 tiles overflow,
beside the pins of the west data macros. Design rules, setup and hold are then repaired
with the routed parasitics. Each repair moves cells, and only the nets that the moves
touch are routed again.

At the top, M8 is in the global router's range with no capacity. The router closes a
lone free layer between a block's obstruction and the top of its range, so with M7 as its
top layer it put no wire over a partition: nets between the south strip and the north
went round the lanes through the channels, and the few that a repeater in a channel forced
across lane 3 were routed on M5, inside the lane's obstruction, where the detailed router
had to detour (the slew misses of the second release build, design review, DR29). With M8
closed only by its adjustment, a trial from the third release build's clock tree ran such
nets straight over lane 3 on M7 and left no overflow over the lanes; the detailed router
keeps to M7.

``FIRST_PASS=1`` leaves out the repair after global routing, and ``ROUTE_ITERATIONS=N``
stops the detailed router after N passes, for a first pass through routing whose leftover
misses are then reported. Neither is set by default.

The detailed router works on the same layers. ASAP7 has no antenna rules, so the antenna
check has nothing to find. Filler goes in after routing and is plain filler only, since
decap cells placed after routing can break the spacing to wires. The final stage writes
the database, the DEF and the netlist before extraction, which drops the router's
patches, and then extracts parasitics with the platform's rules. The kit has one set of
rules, so each corner's SPEF is the same extraction.

The GDS is streamed by KLayout as the platform does it (``flow/gds.tcl``), with a
technology file whose LEF paths count from the DEF's folder, since a GDS streamed without
them loses its vias with only a warning. The kit has no layout for the fakeram and
fakeregfile macros, which stay empty cells, and the top takes the partitions' own GDS.

Views
-----

``make LEVEL-views`` writes a level's views from its final database, each corner in an
OpenROAD session of its own, because with several corners loaded every view gets the
slow clock-to-output. The timing models are written with the clock propagated, the
extracted parasitics and constraints without drivers.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/LEVEL/views/``
   * - abstract
     - ``LEVEL.lef``
   * - timing model
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
   * - constraints as applied
     - ``LEVEL.sdc``
   * - netlist
     - ``LEVEL.v``
   * - parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``

A partition's plan views (``make LEVEL-plan-views``, in ``build/LEVEL/plan_views/``) are
its abstract, timing models and constraints, written in the same way from its clock-tree
database with the placement's wire estimate. They carry the partition's pins, abstract
and clock insertion. The top is floorplanned, placed, treed and routed on them, so that
it is built while the partitions are routed. Its ECO stage and every stage after it read
the final views. The ECO stage stops unless each final abstract is the plan's, byte for
byte, because the top's database keeps the abstract that it was placed on.

The GDS is ``build/LEVEL/final.gds``. ``make signoff`` builds every level to its GDS and
views in three jobs, the top on the partitions' plan views beside their routes, and then
runs sign-off at each level, the partitions before the top.
