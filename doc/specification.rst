Specification
=============

Isabelline-RTU is the ray traversal tile of a mobile GPU's ray-tracing core. One tile
serves one shader core. It takes rays from the shader core, walks a compressed
four-wide bounding-volume hierarchy held in the L1, hands the leaves that a ray hits to
the shader core's primitive unit, and takes back the closest-hit distance of each leaf.
The tile is built in ASAP7 at 800 MHz and sustains one node visit per cycle at a
node-cache hit rate above 90%.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - macros
     - estimated cells
   * - top
     - ``isabelline_rtu``
     - 1
     - none of its own
     - 9,000
   * - lane
     - ``rtu_lane``
     - ``u_lane0`` to ``u_lane3``
     - 4 each
     - 67,000 each (corrected from 24,000: measured at synthesis with ``BOX_TESTS_PER_CYCLE`` at 1, its smallest value)
   * - node cache
     - ``rtu_node_cache``
     - ``u_node_cache``
     - 12
     - 21,000

The lanes and the node cache are hardened partitions. The top holds ray dispatch, the
leaf arbiter, the distance broadcast, the AXI4-Lite registers, the five BIST
controllers and the reset pipeline, in channels between the partitions and in a region
at the southeast corner.

Data flow
---------

A ray enters the dispatch register, is written into a free slot of one lane, and
starts at the root node. Each lane keeps 64 rays. Its scheduler sends one node request
a cycle to the node cache, which answers seven cycles later with the node, a miss
notice or a retry notice. The lane tests the node's children one a cycle, orders the
hits by entry distance, sends the hit leaves to the leaf port, and continues with the
nearest inner child, pushing the others onto the ray's stack. The rules are those of
the traversal chapter.

The node cache has four banks behind a 4x4 crossbar. A miss takes a miss-holding
register (MSHR) and requests the line from the L1. The fill is written into the bank,
and a wake makes the parked rays ready again. The protocol is given in the node-cache
chapter, which also gives what its model checks showed.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - per
     - count
   * - ray records (origin, inverse direction, ``t_min``, ``t_max`` at dispatch)
     - ``fakeram7_64x256``
     - lane
     - 4
   * - traversal state
     - ``fakeregfile_64x64``
     - lane
     - 4
   * - ring stacks, two
     - ``fakeregfile_128x64``
     - lane
     - 8
   * - bank tags, two ways a word
     - ``fakeram_32x46``
     - bank
     - 4
   * - bank node lines, low and high 256 bits
     - ``fakeram7_64x256``
     - bank
     - 8

The kit ships typical-only Liberty views of these macros, so timing derates them by
10%, and every figure that rests on them is an estimate. The kit's Verilog for several
of them is an empty stub or has other ports, so the project's own behavioural models are
used in simulation.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 1,250 ps
     - the partitions and the top's core logic
   * - ``axi_clk``
     - ``axi_clk``
     - 2,500 ps
     - the AXI4-Lite slave

Both clocks come from one source with their rising edges aligned, and are timed
together as synchronous clocks. There are no asynchronous clocks and no clock-domain
synchronizers. Register accesses cross between the domains through a four-phase request
and acknowledge (Interface, AXI4-Lite port), which is timed as an ordinary synchronous
path.

The functional mode ``func`` runs at the periods above, with the BIST on ``clk``. The
scan shift mode ``shift`` runs both clocks at 10,000 ps with ``scan_en`` high.

Resets
------

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk`` domain. Both are
active low and synchronous. Each is registered at its pin and pipelined into the
partitions. ``rst_n`` passes two flops in the top and the input flop of each
partition, so that it reaches the last partition flop three ``clk`` edges after the
pin. ``axi_rst_n`` passes two ``axi_clk`` flops. Every control flop (states, valid bits,
counters, pointers and port registers) has a synchronous reset, because no ASAP7 scan flop
has an asynchronous one. Data flops that are read only under a valid bit or a state that
the reset clears have no reset, which saves a gate and a share of the reset tree for each of
them.

``rst_n`` must stay low for at least 32 cycles of ``clk``. Three cycles carry it to the
last partition flop, one cycle clears every flop there, and the rest is the time the L1
and the primitive unit are given to discard the fills and distances they owe the tile.
``axi_rst_n`` must stay low for at least 8 cycles of ``axi_clk``, which covers its two
pipeline stages and lets the ``clk`` side of the register handshake return to idle. What
each reset does alone is given in the interface chapter (Interface, Clocks and
resets).

Throughput
----------

Four lanes at one child box a cycle give one node visit per cycle when each lane
visits one node every four cycles. A node whose children are fewer than four takes
fewer cycles in the box tester, so the tester is not the limit. The limit is the number
of node requests in flight. A lane reserves a node-buffer entry when it launches a
request and frees it when the node test takes the node, so each entry is held for the
seven cycles of the request, the wait for the node test unit, and, for a miss or retry,
another seven cycles of a response with no node. The lane chapter derives the number of
entries from these times.

``BOX_TESTS_PER_CYCLE`` sets the number of child boxes that a lane tests a cycle (1 or
2). Its value is chosen at the first synthesis and recorded in the run records.

RTL freeze and outline
----------------------

The RTL is frozen at commit b55aced, the last commit that changes ``rtl/``. A later RTL
change needs a reason from a report, a review finding or a failing test, and its commit
names that reason.

The outline is fixed with the RTL, as derived in the floorplan chapter (Floorplan,
Outline, Lane and Node cache).

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - starting utilization
   * - top, ``isabelline_rtu``
     - 596.16 by 397.44 um, 3:2
     - partitions and channels
   * - lane, ``rtu_lane``
     - 271.296 by 90.72 um
     - 53.7%, target 54%
   * - node cache, ``rtu_node_cache``
     - 172.8 by 380.16 um
     - 28.8%, target 48%

The lane's height follows from the 3:2 die and the lane column, and its width from the
starting utilization of 54%. The node cache is as high as the lane column, so that each
bank row faces its lane, and its width follows from the crossbar's wires across its
middle rows. At 48% the node cache is 105 um wide and its crossbar overflows the vertical
tracks (design review, DR15), so the node cache misses its starting utilization. The die
is set by the lane column and the aspect, and the wider node cache does not enlarge it.
