Verification
============

The top-level testbench ``isabelline_rtu_tb`` checks the tile at its ports. It was
written from the specification and the reference model's cases, without reference to
the RTL. Models of the shader core, the primitive unit, the L1 and an AXI4-Lite master
drive every port, and every leaf and end-of-ray record is compared with the record that
the reference model expects. The same testbench tests the lane partition where it
stands (instance ``dut.u_lane0``) as the lane's own bench in sign-off. The lane
testbench adds the order of the lane's node requests, which only the lane's ports show.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - module
     - role
   * - ``isabelline_rtu_tb``
     - clocks and resets, the device under test, the test sequences, figures and the
       verdict
   * - ``rtu_tb_shader``
     - offers the case's rays with random gaps and checks each tag's records against the
       case, with random ``leaf_ready`` back-pressure. In the workload run it gives each
       ray the tag that has been free longest in place of the case's own
   * - ``rtu_tb_primitive``
     - answers each leaf record with the case's distance after a random delay, one
       distance a cycle, and sends distances with unknown tags when the test asks
   * - ``rtu_tb_l1``
     - holds the case's node image and returns two beats per request in request order,
       low beat first, after a random latency and with random gaps
   * - ``rtu_tb_axi_master``
     - register reads and writes on ``axi_clk``, and the slave's response rules
   * - ``rtu_tb_monitor``
     - handshake and reset rules at the ports, and the count of distances seen

The cases come from ``tests/cases/`` as the reference model writes them (Reference
model). The node image is loaded into the L1 model, and the rays, records and distances
into the shader core and primitive unit models. The macro models in ``tb/macros/`` stand
in for the kit's macros.

Hand-made cases
---------------

Nine cases are not built from a scene. Their nodes are written directly by
``model/gen_cases.py``, with the node test vector generators of the reference model
(ordinary, axis-parallel, tied, extreme, scaled and random nodes) and one more kind on
coarse grids, whose origins are multiples of 1/8 or 1/16 and whose inverse directions
have at most two significant bits. Differences, products and sums are then often exact,
so that a rounding step taken where none is due changes a bound. In ``boxes`` and
``nearest`` the leaf records show the box tester's hits and the sorter's order with
little traversal in between. The node indices and leaf bases lie where the built cases'
do not: the node base indices are ``0x15A4000`` and above, whose bits 25:14 are the
complement of ``0x2A5A000``, and the leaf bases are drawn over all 32 bits, some of them
next to the wrap.

The rays of these cases come in groups, and each group starts at its own root.
``groups.hex`` gives each group's root index in bits 63:32 and its number of rays in
bits 31:0, and word 9 of ``totals.hex`` gives the number of groups (zero in the other
cases). The bench writes ``ROOT`` before each group on an idle tile. Every ray of
``boxes``, ``nearest`` and ``climb`` is offered four times in a row with different tags,
because the dispatch hands consecutive rays to the lanes in turn when every lane has a
free slot, so each lane tests every ray.

Many rays are boundary rays. For a ray and a child that it hits, the reference model
gives the entry and the exit, and the boundary rays repeat the ray with ``t_max`` set to
the entry and to the binary32 number below it, and with ``t_min`` set to the exit and to
the number above it. The child is hit by the first of each pair and missed by the
second, so an error of one unit in the last place of the bound that sets the entry or
the exit changes a record.

.. list-table::
   :header-rows: 1

   * - case
     - groups
     - rays
     - contents
   * - ``boxes``
     - 28
     - 13,304
     - A root whose four child boxes reach from the most negative binary32 number to
       infinity, with four nodes below it whose present children are all leaves and whose
       empty slots hold planes too. Every ray with a finite origin visits the root and
       all four nodes, so consecutive node tests in a lane differ. Each group has one ray
       from the generator of each node, 24 boundary rays drawn from theirs, and two rays
       for each node that are parallel to two axes inside one child's slabs, each with
       all its boundary rays, so that the entry and exit of that child come from the
       third axis alone. Half of these start 16 to 2^24 box widths away on that axis,
       where the plane product is small beside the difference of the origins. Three
       more rays repeat a hitting ray with a NaN, an infinity or a zero in ``t_min``,
       ``t_max``, one inverse direction component or one origin component. Last come
       two more such parallel rays for each node, each with all its boundary rays. Two
       in five start on the node's origin or on a child's plane on the third axis,
       exactly or up to 2^22 places beside it, so that a difference or a sum cancels to
       zero or nearly. The others start far away on that axis, half of them with an
       origin and an inverse direction whose significands are dense in ones, so that
       carries run far, and half with an inverse direction of one or two significant
       bits, so that the sum of the large base and the small plane product is exact.
       Four more groups hold nodes at the origin in which the low plane of one child
       lies one to three plane steps above zero on every axis, and rays parallel to two
       axes that start up to eight places below that plane on the third, with an inverse
       direction that is a power of two. The near bound then cancels exactly to a few
       units of the plane product and takes the longest normalization. These rays and
       groups come from a random generator of their own, so that the first 24 groups
       begin with the rays of the earlier bench.
   * - ``nearest``
     - 24
     - 576
     - A root with three leaf children and one inner child, all hit by every ray, whose
       inner child is a node of leaf children. The three distances returned for the
       root's leaves are an entry of the inner child's hit children, the number below or
       above it, special values (NaNs, infinities, zeros of both signs, subnormal numbers,
       the smallest normal and the largest finite number) or random words, in any order,
       and some rays are dispatched with such a ``t_max``. The inner child's records then
       show the ``t_max`` that the lane formed.
   * - ``climb``
     - 1
     - 320
     - A chain of four nodes whose four inner children are all hit, under a root. The
       chain continues in slot 0, and the other children have one leaf child each and no
       inner child, so that a node visited twice or skipped changes the records. Every
       ray pushes twelve entries on the way down, loses four and backtracks from every
       slot of the root and of the first chain node, in 23 node visits and 13 leaf
       records. The 320 rays give every slot of every lane a backtracking ray.
   * - ``spread``
     - 2
     - 320
     - A tree of four levels of disjoint boxes along x, four children a node, 85 nodes
       in all, whose last level has four leaf children each. Every ray runs along z, with
       an infinite inverse direction on x and y, and hits one box a level. The 64 rays of the first group pass above the
       boxes of the last level and end after three visits, which brings the other 21
       nodes into the node cache. Each of the 256 rays of the second group hits its own
       leaf child, so that every four consecutive rays share a node of the last level and
       go to the four lanes. These 64 nodes are 16 for each bank, four times the MSHRs of
       a bank. Both groups start at the root.

``wake`` holds four nodes, one in each bank, each with one leaf child whose box every
ray hits. Every ray is a group of its own, and ray ``n`` starts at node ``n`` mod 4, so
that the rays of one lane all start at the node of one bank and the lanes never meet in
the crossbar. The bench offers them one at a time with ``ROOT`` written before each, and
with the L1 latency set long enough for every ray to miss and park before the fill.

``held`` has a root with two inner children. Below the first is a node whose four leaf
children every ray hits, and below the second a chain of 16 nodes with one inner child
each and no leaf child. The first 16 rays, four for each lane, send four leaf records
each, and the other 32 walk the chain and end without a leaf record. In each of four
more groups of 64 rays the rays of one lane walk the chain, and the others miss the root's
children and end at once.

``backtrack`` holds two trees of 14 nodes, with four copies of one ray for each. Under the
root, the first child and its first child have four inner children each, all hit by every
ray, so that the ninth push loses the root's slot 3. Every other child has no children,
except the side node, which has an inner child in slot 0 and leaf children in slots 1 to
3. In the first tree the side node takes the root's slot 1, where a pop reaches it, and in
the second it takes slot 3, where the climb from slot 2 finds it. The ray makes the same
node tests in both trees, and in the second its last climb passes through the side node,
one level more (16 and 17 node visits, with 2 and 3 backtracking fetches).

``set_clash`` puts the four nodes of the last level in one set of one bank, so that its
seven rays want four lines of a set of two ways. ``stray`` holds one ray with tag 7 under
a root at index ``0x400``, which sends two leaf records from the root and four from the
root's inner child. Both are described in Reference model, Test cases.

``nearest`` runs with the distance delay at zero or one cycle and ``leaf_ready`` always
high, so that the three distances of a ray often arrive on consecutive cycles, before
the lane has written the first one back.

The ``tags`` case also offers every tag twice in a row after its first 20 rays, in a
random order of tags. The second ray of each pair waits in the dispatch register for
the first to retire, and most pairs miss the root, so that the wait is short. Then every
tag is offered once more in rising, falling and rising order, each ray missing the root.
Each tag then comes back after its own retire both before and after the retire of every
other tag, so that a retire that frees the wrong tag leaves a tag in flight for good and
the run stops at its time limit.

Clocks and resets
-----------------

``clk`` has the period given by ``+period_ns`` (1.25 ns unless given), and ``axi_clk``
has twice that period, its rising edges on every other rising edge of ``clk``. The
bench drives every input with a non-blocking assignment after a rising edge and samples
every output before it, so the device under test sees no race. ``scan_en``,
``test_mode`` and ``scan_in`` are held at zero.

Each run starts with both resets low for their minimum lengths (32 ``clk`` cycles and 8
``axi_clk`` cycles). The checks that depend on a reset take their timing from the
specification's reset pipeline (Specification, Resets). A ``rst_n`` low first sampled at
edge *k* clears the last partition flop at edge *k* + 4, so the bench expects quiet
outputs from edge *k* + 5 until the fourth edge after the first high sample. The
AXI4-Lite slave learns of the core reset across the clock boundary, so its readies are
held to the rule from edge *k* + 8.

Environment
-----------

The models' latencies and back-pressure come in three settings. A delay is drawn
uniformly from its range for every request, record or ray.

.. list-table::
   :header-rows: 1

   * - setting
     - L1 latency (cycles)
     - gap between beats
     - ``l1_req_ready``
     - distance delay
     - gap between rays
     - ``leaf_ready``
   * - fast (workload)
     - 20 to 40
     - none
     - always
     - 4 to 16
     - none
     - always
   * - normal
     - 0 to 40
     - 0 to 2
     - 80%
     - 0 to 20
     - 0 to 3
     - 80%
   * - harsh
     - 0 to 120
     - 0 to 6
     - 50%
     - 0 to 60
     - 0 to 8
     - 40%

A distance delay of zero puts the distance on the port in the cycle after the record
is taken, the earliest that the specification allows. The L1 model counts a request as
outstanding until the edge at which the tile samples its second beat.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - model
   * - every record of a tag equals the case's record at its position, the end-of-ray
       record comes last, and no record arrives for a tag with no ray in flight
     - shader core
   * - a repeated tag's records follow the end-of-ray record of the ray before it
     - shader core
   * - a ray taken while its tag is in flight holds the ray port until the end-of-ray
       record of the ray before it is taken, and in the ``tags`` case the ray after it is
       taken at most 8 cycles after that record, which leaves margin over the registers of
       Top level, Ray dispatch (the bench measured 3)
     - shader core
   * - in ``wake``, the rays of each lane send their first records in slot order from the
       lowest slot, because the woken rays are picked round robin from the slot after the
       last grant, which is the lane's last ray (Lane, Scheduler and request launch)
     - shader core
   * - in ``wake``, a lane sends at most one leaf record for each end-of-ray record between
       a ray's finish and its own end-of-ray record, and three more that may already wait in
       the top's leaf buffer and output register, because the two kinds take turns and the
       lowest finished slot goes first (Lane, Leaf unit). A ray counts as finished 12
       cycles after its last distance is on the port (the bench measured at most one leaf
       record more than end-of-ray records)
     - shader core
   * - every ray of a batch ends within 4,000 cycles plus 400 a ray and 100 a record
     - testbench
   * - an L1 request is line aligned, lies in the image, is not for a line already
       outstanding, and is not taken with 16 outstanding
     - L1
   * - ``leaf_valid`` and ``l1_req_valid`` stay high with their data unchanged until
       taken
     - monitor
   * - ``ray_ready``, ``leaf_valid`` and ``l1_req_valid`` are low while the core is in
       reset, and no AXI4-Lite address or data is taken
     - monitor
   * - each AXI4-Lite transaction gets one response, responses are held until taken,
       and a transaction taken before the ninth ``clk`` edge that samples ``rst_n`` low in
       a core reset and answered after that edge ends with SLVERR
     - AXI4-Lite master
   * - a write whose address or data is taken at an edge that samples ``rst_n`` low ends
       with SLVERR and leaves ``CTRL`` clear, and a write taken after the reset ends with
       OKAY and sets it
     - testbench (``write_across_reset``)
   * - ``s_axi_bresp`` and ``s_axi_rresp`` hold OKAY or SLVERR in every ``axi_clk``
       cycle out of reset, valid or not
     - AXI4-Lite master
   * - ``RAYS_DONE``, ``L1_REQUESTS`` and ``DROP_COUNT`` equal the bench's counts at the
       ports since the last clear, ``ERROR`` is set exactly when a distance was dropped,
       and ``STATUS`` shows the tile idle after traffic
     - testbench
   * - ``NODE_HITS`` equals the case's node visits, ``NODE_FETCHES`` is at least that,
       and ``CYCLES_BUSY`` lies between the busy window at the ports and the cycles since
       the clear
     - testbench (workload)
   * - the two ``NODE_HITS`` reads that bound the window of the sustained rate take the
       same number of cycles
     - testbench (workload)
   * - register values after reset, after writes with random strobes and with address
       bits 1:0 set, and at unmapped offsets
     - testbench
   * - ``BIST_FAIL`` reads zero while a BIST runs, and holds the expected word after it
     - testbench
   * - in ``held``, with ``leaf_ready`` held low, ``NODE_HITS`` reaches the case's node
       visits, because the first rays' records take every leaf group of each lane and the
       chain's nodes, which have no leaf children, need none (Lane, Node test feed)
     - testbench (``random``)
   * - in each later group of ``held``, ``NODE_HITS`` rises by at least 95% of one node
       every 3.2 cycles over 400 cycles while one lane walks the chain alone, the node
       test's sustained rate for nodes of one child (Node test, Latency and throughput),
       because the feed can offer a node every second cycle (Lane, Node test feed). The
       bench measured 0.311 to 0.312 a cycle in every lane
     - testbench (``random``)
   * - with the L1 stalled and most node requests retried, ``NODE_FETCHES`` rises by at
       least 95% of 2.4 a cycle, every ray stays in flight, and every ray ends once the
       L1 takes requests again
     - testbench (``random``)

The L1 and the primitive unit models drop every fill and distance that they owe when
they see ``rst_n`` low, as the specification requires of the real ones. In the
``resets`` run they also put random fill beats and distances on the ports while the
core is in reset, which the tile must ignore.

Stalled L1
~~~~~~~~~~

The ``random`` run ends with the ``spread`` case. Its first group runs with the L1 as in
the fast setting and leaves the 21 upper nodes in the node cache. Then ``l1_req_ready``
is held low, and the 256 rays of the second group are offered. The first 16 nodes of the
last level to miss take every MSHR and are never filled, the rays on them park, and the
rays on the other 48 nodes get a retry at every request, 48 in each lane. The bench
waits until the last ray is taken and 1,000 cycles more, while the last rays test their
three upper nodes, and reads ``NODE_FETCHES`` twice, 800 cycles apart.

A retried request holds its node-buffer entry for eight cycles (Lane, Sizing). The
scheduler picks a ray in the cycle after the entry is freed, and the launch reserves the
entry again at the second edge after it was freed (Lane, Scheduler and request launch).
Each of the six entries of a lane then takes a request every ten cycles, so the four lanes
launch 2.4 requests a cycle. The bench takes the count over the 800 cycles between the two
reads, which is the most that the rate can be, because the counter is sampled inside each
read, and requires at least 95% of 2.4. With seeds 1 to 7 the lanes launched 1,949 to
1,956 requests, 2.44 a cycle over the 800 cycles and 2.35 over the 830 from the start of
the first read to the end of the second. Four lanes that have each lost one entry for
good launch at most 2.0 a cycle. The L1 then takes requests again, and every ray must end
with its records.


The runs are the plusargs entries of the bench in the design description. ``+seed``
sets the models' random draws (1 unless given).

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - plusargs
     - cases
     - what the run holds
   * - ``+test=directed``
     - directed, parallel, extreme, boxes, nearest
     - The five cases in turn, each after an ``INVALIDATE``, in the normal setting, with
       the distance delay and ``leaf_ready`` of ``nearest`` set as above.
   * - ``+test=overflow``
     - overflow, climb, tags
     - Stack overflow and backtracking to the root, in the ``overflow`` case and then
       in every ray slot with ``climb``. Then repeated tags are offered with no gap, so
       that a repeated tag waits in the dispatch register, every tag once. Last, the
       first 256 and then the first 80 rays of ``wake``, so that the last grant of each
       lane before the wake lies in its last group of eight slots and then in its third.
       Last, the backtracking cost (Backtracking cost).
   * - ``+test=workload``
     - workload
     - Every ray in the fast setting after ``CLEAR_COUNTERS``, each with the tag that has
       been free longest. The run prints the throughput and hit-rate figures and gives
       the activity for power.
   * - ``+test=random +seed=7``
     - workload
     - 512 rays in the harsh setting, then 256 more in the normal setting with no gap
       between rays. Then, after an ``INVALIDATE``, the ``spread`` case in the fast
       setting with the L1 stalled (Stalled L1). Last, the first group of the ``held``
       case in the normal setting with ``leaf_ready`` held low until 3,000 cycles after its
       last ray is taken, and its other groups in the fast setting.
   * - ``+test=errors``
     - directed
     - The register access rules, then unknown-tag distances on idle ports in bursts of
       2, 2, 3 and 8 consecutive cycles starting at both ``axi_clk`` phases, each burst
       counted. A single drop is placed in each cycle around an ``ERROR`` clear in turn.
       Drops during traffic and ``CLEAR_COUNTERS`` follow.
   * - ``+test=bist``
     - directed
     - BIST on an idle tile. ``BIST_START`` and ``INVALIDATE`` are refused with rays in
       flight, and the traffic completes after each. Both bits are written together,
       traffic follows the BIST, and a core reset in the middle of a BIST is followed by
       traffic.
   * - ``+test=bist_fault +mem_fault=u_lane2.u_state_mem +bist_expect=00000200``
     -
     - Two BIST runs with a stuck bit in lane 2's traversal-state macro. ``BIST_FAIL``
       must hold bit 9 alone.
   * - ``+test=bist_fault +mem_fault=u_bank3.u_tag_mem +bist_expect=02000000``
     -
     - The same with a stuck bit in the tag macro of node-cache bank 3, whose bit is 25.
   * - ``+test=bist_fault +mem_fault=dut. +bist_expect=0fffffff``
     -
     - The same with a stuck bit in all 28 macros, so that every collar's fail flag and
       every ``BIST_FAIL`` bit must rise.
   * - ``+test=invalidate``
     - refit
     - The first image's rays, with an ``INVALIDATE`` refused while they are in flight.
       Then the second image is loaded into the L1 model, ``INVALIDATE`` is written and
       the second image's rays are run.
   * - ``+test=resets``
     - workload
     - Three core resets in traffic, each with fills and distances owed, a ray offered
       through the reset and a register read waiting on it. Then six AXI resets within a
       register transfer while rays flow, each followed by a transfer at the first legal
       edge.
   * - ``+test=reset_sweep``
     - directed
     - The core reset, the AXI reset, both with the AXI reset released first, and both
       with the core reset released first, each at its minimum length and starting in
       each cycle of a register transfer after random traffic. Then a core reset is
       released in each cycle of a read that waits on it.
   * - ``+test=set_clash``
     - set_clash
     - Seven rays offered with no gap, the L1 taking every request at once and returning
       both beats 34 cycles later, the leaf port always ready and each distance in the
       cycle after its record. Every ray must end with its records. The case is then run
       again after an ``INVALIDATE`` with each even L1 latency from 20 to 48 cycles, and
       at 34 cycles with the clashing nodes in banks 0, 2 and 3 (``set_clash_bank0`` and
       so on).
   * - ``+test=read_across_reset``
     -
     - A read of ``CTRL``, ``ROOT`` and ``DROP_COUNT`` in turn, each holding a value that
       the core reset clears, with ``rst_n`` first sampled low from 1 to 10 ``clk`` edges
       after the edge that takes the read address. The answer must be SLVERR or OKAY with
       the value from before the reset.
   * - ``+test=write_across_reset``
     -
     - A write of ``CTRL`` = 1 posted with the core reset starting from 6 ``clk`` edges
       before to 10 after, in 17 resets. A write whose address or data is taken at an
       edge that samples ``rst_n`` low must end with SLVERR, because the ``clk`` side is
       in reset and cannot act on it (Interface, Core reset alone). A write taken before
       the reset may end with either answer, and one taken after it must end with OKAY.
       ``CTRL`` must then read 0, 0 and 1 in turn. The run prints each write's edge and answer,
       and fails if no write was taken in reset. In ``signoff run --only bench`` on the
       bench that added the run and the RTL of 8588621, four writes were taken in reset,
       at the first, the second and, twice, the fourth edge that sampled ``rst_n`` low,
       and three writes taken one to three edges before the reset ended with SLVERR.
   * - ``+test=stray_distance``
     - stray
     - The ray of ``stray`` with the leaf port held and a distance of +0.0 with the ray's
       tag sent while no record of the ray has been taken, first ten cycles after the
       first record reaches ``leaf_valid``, then at every fourth cycle up to 120 cycles
       after the take of the ray, with the port held for 140. The distance must be
       dropped, ``DROP_COUNT`` and ``ERROR`` must show it, and the ray's records must be
       those of the case.
   * - ``+test=reset_entry``
     - workload
     - A ray offered in every cycle, also while the core is in reset, and 40 core resets
       at random cycles. No ray may be taken from the third edge that samples ``rst_n``
       low until ``CTRL`` is written after the reset. The run prints how many resets took
       a ray at the first edge, which is the phase that would leave ``ray_ready`` high at
       the third, and fails if none did.

A fault run names the macro by a part of its instance path and gives the expected
``BIST_FAIL`` word, which is compared with all 28 bits read. A macro model that is not
found leaves ``BIST_FAIL`` clear and the run fails, and a run whose expected word names no
macro fails at once, because it would pass with no fault in any model. Each BIST run prints
the word it read.

``+test=backtrack`` runs the backtracking cost alone after the resets. The twelve runs of
the design description reach it through ``overflow``, so it has no run of its own there.
Sign-off takes at most twelve runs at each level, so five tests follow another in one run
with ``+then=``, which names one test or several with commas between them and brings the
tile up again before each: ``stray_distance`` after ``errors``, ``set_clash`` after
``invalidate``, ``reset_entry`` after ``resets``, and ``read_across_reset`` and then
``write_across_reset`` after ``reset_sweep``. An empty or unknown name in the list fails
the run. The node-cache bench runs its ``set_clash`` after ``woken_retry`` in the same
way, behind a core reset.

Backtracking cost
~~~~~~~~~~~~~~~~~

The bench runs every ray of the ``backtrack`` case once, so that the node cache holds
every line, and then each copy alone, with ``ROOT`` written before each tree, the leaf
port always ready and every distance returned four cycles after its record. The lanes take
rays round robin (Interface, Ray port), so copy ``n`` of both trees runs in the same lane.
A ray's time runs from its take at the ray port to the take of its end-of-ray record, and
the cost of one level is the second tree's time less the first tree's. The run fails when a
timed ray sends an L1 request, when ``NODE_HITS`` does not rise by the case's node visits
for it, when its records are wrong, or when the cost is below the seven cycles of a hit,
and it prints ``FIGURE backtrack_level_cycles``, the largest cost of the four lanes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - definition
   * - ``node_visits_per_cycle``
     - workload
     - the node visits that ``NODE_HITS`` counts over the window, from the take of the
       256th ray to the take of the last
   * - ``hit_rate_pct``
     - workload
     - 100 times (1 minus the L1 requests taken at the port in the window over those
       node visits)
   * - ``window_cycles``
     - workload
     - the cycles of the window
   * - ``run_node_visits_per_cycle``
     - workload
     - the case's node visits (the reference model's count, backtracking fetches
       included) over the cycles from the first ray taken to the last end-of-ray record
       taken
   * - ``run_hit_rate_pct``
     - workload
     - 100 times (1 minus the L1 requests taken at the port over the case's node
       visits), over the same cycles
   * - ``cycles``
     - workload
     - the cycles from the first ray taken to the last end-of-ray record taken
   * - ``bist_cycles``
     - bist
     - the cycles for which ``ray_ready`` is low after a ``BIST_START`` write on an idle
       tile with ``CTRL.ENABLE`` set
   * - ``backtrack_level_cycles``
     - overflow, backtrack
     - the cycles that one more level of backtracking adds to a ray alone in its lane,
       the largest of the four lanes (Backtracking cost)

The specification asks for a sustained rate at a hit rate above 90%, so both goals are
judged on one window in which the shader core keeps the tile full. The window opens when
the 256th ray is taken, which has filled every ray slot of the tile once, and closes when
the last ray is taken, after which the tile drains. The shader model gives every ray the
tag that has been free longest of the 256, as a shader core that keeps the tile full
would, and checks its records with that tag. With the case's own tags, the ray number
modulo 256, each ray waits in the dispatch register for the ray 256 places before it to
end. The dispatch register was then held in 74% of the cycles, the tile held about 140
rays, and the last rays ran with few others. The whole-run figures are printed beside the
window's.

The bench reads ``NODE_HITS`` when each edge of the window is reached, at an
``axi_clk`` edge and with the master's delays off. Both reads then sample the counter the
same number of cycles after they start, which the bench checks, so the window is the
difference of the two start cycles. The L1 requests are counted at the port from the same
two cycles, a few cycles ahead of the counter's samples.

The hit rate divides by node visits and not by ``NODE_FETCHES``, because that register
also counts a woken ray's second request and every retried request, which would raise
the rate without a single line more being found in the cache. The goals (node visits per
cycle at least 1.0, hit rate 90% to 95%, BIST within 10,000 cycles) are judged by
sign-off on these figures and do not fail a run.

What is not checked
-------------------

* The cycle in which a write-one-to-clear acts is not given by the specification, so
  the bench cannot show that an event in exactly that cycle is kept. It checks that
  the outcome moves once, from clear to set, as a single drop moves later through the
  write, and that no drop after a kept one is lost.
* ``DROP_COUNT`` saturation and the wrap of the 32-bit counters need more cycles than a
  run has.
* A fault run keeps its stuck bit in every BIST, so the clear of ``BIST_FAIL`` at the
  start of a BIST is seen only in the read while the second BIST runs.
* The round-robin order among lanes, among a lane's ready rays and among its finished
  rays is free at the tile's ports, so this bench does not see a pick that is unfair but
  never starves, except where every ray of a lane is woken together in ``wake``. The
  order among a lane's ready rays is checked at the lane's ports by the lane testbench.
  The order among lanes and among finished rays is not checked.
* A fault that only slows the tile shows in ``node_visits_per_cycle`` alone, which
  sign-off judges as a goal and the bench does not fail on, unless it slows a lane that
  walks the chain of ``held`` alone, as a lost read-ahead in the node test feed does. The request rate of the lanes is checked only while every
  request is retried (Stalled L1), where a node-buffer entry held too long or lost for
  good lowers it.
* A macro access that changes no data, such as a read while the BIST or ``test_mode``
  owns the macro, is not seen. The bench holds ``test_mode`` low, and the models of the
  macros cannot see it.
* The sign of a zero entry cannot be seen at the ports, because ``-0`` and ``+0`` are
  equal in the hit test and in the order.
* The reserved bits of the registers are not checked, because the specification does
  not give their values.
* A run without ``INVALIDATE`` after the image changes would be answered from stale
  lines. The bench shows only that ``INVALIDATE`` is refused with rays in flight.

Results
-------

The twelve runs pass on the RTL of all three levels, built with Verilator 5.046 (``--binary
--timing``) and run through ``signoff run --only design,bench``. The runs take 29.6 s of
simulation together at the top, on a machine busy with other jobs. ``directed`` takes
11.6 s, ``overflow`` 9.0 s, ``random`` 2.4 s and ``reset_sweep`` 2.2 s, and no other run
takes more than 1.1 s.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - ``node_visits_per_cycle``
     - 1.008
     - at least 1.0
   * - ``hit_rate_pct``
     - 92.42
     - 90 to 95
   * - ``window_cycles``
     - 6,694
     -
   * - ``run_node_visits_per_cycle``
     - 0.929
     -
   * - ``run_hit_rate_pct``
     - 92.76
     -
   * - ``cycles``
     - 8,129
     -
   * - ``bist_cycles``
     - 1,301
     - at most 10,000

In the window the tile took 6,745 node visits in 6,694 cycles and the L1 took 511
requests. Over the whole run the L1 took 547 requests for 7,555 node visits, and
``NODE_FETCHES`` read 9,741, so about one node request in five was a retry or a woken
ray's second request. With seeds 1 to 6 the window gave 1.004 to 1.008 node visits per
cycle at hit rates of 92.13% to 92.78%, and the whole run 0.90 to 0.94.

Mutants
~~~~~~~

The mutant check was run with ``signoff run CONFIG --only design,bench,mutants`` at the
top and at the lane, whose mutants are drawn from the lane's RTL alone and tested
through this bench in all four lanes at once. Before the hand-made cases, the fault run
over every macro, the response check and the dispatch check were added, both levels
caught 18 of 30 drawn mutants. The lane's RTL is the same in every run below, and the
bench is at the stage given.

.. list-table::
   :header-rows: 1

   * - level
     - seed
     - bench
     - all (at least 26 of 30)
     - control logic (at least 14 of 20)
   * - ``isabelline_rtu``
     - default
     - before Stalled L1
     - 27 of 30
     - 17 of 20
   * - ``rtu_lane``
     - default
     - before Stalled L1
     - 25 of 30
     - 18 of 20
   * - ``rtu_lane``
     - default
     - with Stalled L1, the leaves of ``climb`` and one plane ray a node in ``boxes``
     - 26 of 30
     - 19 of 20
   * - ``isabelline_rtu``
     - 2
     - without ``climb`` and the special rays of ``boxes``
     - 23 of 30
     - 17 of 20
   * - ``rtu_lane``
     - 2
     - with Stalled L1
     - 21 of 30
     - 18 of 20
   * - ``rtu_lane``
     - 2
     - with Stalled L1, the leaves of ``climb`` and two plane rays a node in ``boxes``
     - 24 of 30
     - 19 of 20
   * - ``isabelline_rtu``
     - default
     - before ``wake``, ``held`` and the last rounds of ``tags``
     - 27 of 30
     - 17 of 20
   * - ``isabelline_rtu``
     - default
     - with ``wake``, ``held`` and the last rounds of ``tags``
     - 30 of 30
     - 20 of 20
   * - ``rtu_lane``
     - default
     - before ``wake``, ``held`` and the last rounds of ``tags``
     - 26 of 30
     - 19 of 20
   * - ``rtu_lane``
     - default
     - with ``wake``, ``held`` and the last rounds of ``tags``
     - 27 of 30
     - 20 of 20
   * - ``rtu_lane``
     - default
     - as described here, with the lane testbench's ``woken_order``
     - 27 of 30
     - 20 of 20
   * - ``rtu_lane``
     - 2
     - as described here, with the lane testbench's ``woken_order``
     - 26 of 30
     - 20 of 20

The four groups of cancelling rays in ``boxes`` came after the last of these runs. In
the mutant simulation of its draw they catch a fault in the normalization of a near
bound, so that the seed-2 draw stands at 25 of 30 with the bench as described here. At
the top, the rays added to ``boxes`` catch the carry fault in the node setup's product
that survived there, in the mutant simulation of the top's draw, and the mutants that the
``overflow`` run caught before are still caught with the new ``climb``, so that the top's
draw stands at 28 of 30 and 17 of 20. Stalled
L1 caught the node-buffer entry that was never freed after a hit and a woken ray whose
request lost its woken flag, which left a line pinned and the tile busy.

The last rows were run with ``signoff run CONFIG --only bench,mutants`` and, at the top,
``--only lock,design,bench,mutants``. ``wake`` catches the round-robin faults of both
default draws, the lane's comparison of the last grant's group and its update and the
top's comparison for another group, because every ray of a lane is woken at once and must
be picked in slot order. Its turn check catches the top's leaf unit that never preferred
an end-of-ray record. ``held`` catches the top's feed that made a node without leaf
children wait for a leaf group, and, in its groups of one lane, the feed's two read-ahead
faults, which held a lane to one node every four cycles. The last rounds of ``tags`` catch
the top's in-flight map that cleared one tag on the retire of the tag 128 away, which left
that tag in flight for good and stopped the run.

The two rows with the lane testbench were run with ``signoff run signoff/rtu_lane.toml
--only bench,mutants``, the second with ``--seed 2``, on the lane's RTL of da4ca57. The
mutants check then runs the lane testbench as well (Lane testbench), and reports the
same figures for the top-level testbench alone. In the seed-2 draw ``overflow`` now
catches the test of the last grant's group in the round-robin pick and the wake of slot
33 on any wake, which survived before ``wake`` was added. Neither bench catches the
survivors below, and none of them can be seen at the functional ports of the lane or of
the tile.

* The NaN test of the right operand in the comparison of a returned distance with the
  ray's nearest one. That operand is the nearest distance written so far, or ``+inf``
  when there is none, and a distance is written only when the comparison finds it
  smaller, which it never does for a NaN. The operand is therefore never a NaN, and the
  ``nearest`` case returns a NaN first in 124 rays. The default draw holds the test stuck
  at zero and the seed-2 draw its significand term. A BIST writes only words of all
  zeros or all ones, and no distance compares below all ones, a NaN whose order key is
  the lowest, with or without the test. Even a BIST between a ray's distances could
  therefore not show it.
* The sign of an exact zero difference in the node setup, rounded down. It changes only
  the sign of a zero near or far bound and so of a zero entry or exit, and the hit test
  and the order treat ``-0`` and ``+0`` as equal (Traversal, Box-test arithmetic).
* The read enable of the traversal-state macro held high while the BIST owns it. The
  macro then reads the BIST address in every cycle, also in the cycles of its writes,
  but the collar compares only the words of its own reads, and after the BIST no logic
  uses the macro's output before its own next read. Under ``test_mode`` the collar's
  enables are held low (Test, Macro wrappers), and the mutant reads there too, but the
  bench holds ``test_mode`` low and the scan chains that would capture the macro's output
  exist only on the placed database.
* The seed-2 draw's write enable of the backtrack flag of node-buffer entry 2 held to a
  launch. It writes the entry only in cycles in which the entry is the lowest free one,
  and a free entry's fields are written again at its own launch before they are read.
* The seed-2 draw's exponent bit of the product's rounded-up bound that carries into a
  second power of two. That case needs the top 24 bits of the product ``(t + 1) * d`` of
  two 24-bit significands to be ones with a bit set below them. The largest such product,
  ``2^24 * (2^24 - 1)``, has zeros below, so the case never arises.

On the RTL as it stands, ``signoff run signoff/isabelline_rtu.toml --only bench,mutants``
caught 29 of 30 and 20 of 20 in the top's default draw. The survivor inverts bit 1 of the
bank number in bank 2's compare of lane 2's woken flag, so that in bank 2 a woken request
of lane 2 counts as woken only with an MSHR of bank 0, which no lane sends. Lane 2's
woken reads on bank 2 then take their turn in the round robin like plain requests, and
one that is refused no longer holds off the other requests. The MSHR table takes the
woken flag of the granted request from a compare of its own, which the mutant leaves
alone, so each such read still hits its pinned line and lowers its MSHR's count. Only the
cycle in which a request is granted changes. Every other request on the bank still makes
progress, so the mutant changes when rays end and not whether they do, and the
specification leaves that timing free where requests meet in the crossbar. The bench was
changed for one trial run, which was not kept, to run ``set_clash_bank2`` at every L1
latency from 16 to 64 cycles with the mutant. Every ray ended with its records, and each
batch took at most 13 cycles longer than without the mutant. The same cases in the other
banks took as long as without it, within one cycle.

The mutant shows at the node cache's ports, where ``collide`` tries every lane's woken
read on every bank (Node-cache testbench). The node cache's own draw does not hold it, so
that case was run on a copy of the RTL with this one fault, which was not kept. It failed
with seven errors, among them a woken read of lane 2 on bank 2 that got a retry while a
plain request of lane 3 hit, and a plain request of lane 3 that hit while a refused woken
read of lane 1 waited.

A fault that removes the write response's assignment in the AXI4-Lite slave, so that
``s_axi_bresp`` stays OKAY, is caught by ``write_across_reset``. On a copy of the RTL with
this one fault, which was not kept, the four writes taken in reset answered OKAY, and the
AXI4-Lite master's check saw two of them answered after the ninth edge of the reset. The
same fault in the read response, so that ``s_axi_rresp`` stays OKAY, is caught by
``read_across_reset`` on a one-fault copy, where reads that the reset overtook answered
OKAY with zero data.

Node-cache testbench
--------------------

The node-cache testbench (Node cache, Testbench) also drives the partition's BIST and
test ports, and it checks the crossbar's grant order and the victim choice in every
bank. Its runs are the plusargs entries of the node cache's design description. The
cases below are added to those of the node-cache chapter or extend them.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - case
     - what it adds
   * - ``collide``
     - Each bank grants the first requesting lane after the lane that it granted last
       (Node-cache RTL, Crossbar). One lone request on each bank sets where each bank
       starts. Then lanes launch on random banks for 400 cycles, every other cycle on
       banks 0 and 1 alone, all for cached lines. In each bank exactly the lane that
       this order names must hit, and every other lane on the bank must get a retry.
       Last, in each bank and for each lane, a lone request of the lane moves the
       bank's pointer past it, and in the next cycle its woken read meets plain requests
       of the other three lanes. The woken read must hit and the others must get a
       retry. Then the lane's woken read meets the woken read of the next lane, which the
       pointer favours and which must hit. A lone plain request in the next cycle must
       get a retry, because the bank grants only woken reads until the refused lane has
       had one, and the lane's woken read and a plain request after it must then hit.
       The woken flag counts only in the bank that the MSHR names, and each bank
       compares it lane by lane, so every lane is tried on every bank.
   * - ``hot_set``
     - The sequence of two pinned lines and a third line in one set runs in every bank.
       The second line must get a miss notice and not a retry, because the first line
       reserves only one way.
   * - ``bist``
     - A March C- through the ``bist_*`` ports with the timing of Test, Memory BIST, on
       a cache that holds lines and one pinned MSHR. ``bist_fail`` must be clear after
       ``bist_clear`` and eight cycles after the last operation, and ``busy`` must be
       low. Requests launched during the BIST must get retries. A read launched at the
       edge that first samples ``bist_mode`` low must miss, and so must every line that
       was cached or pinned before, and 1,500 cycles of random traffic follow. Then
       ``test_mode`` is held high for 300 cycles with traffic stopped, ``scan_en`` low
       and random values on ``bist_clear`` and every command input, and every line
       cached before must still hit with its data.
   * - ``bist_fault``
     - ``+mem_fault=TEXT`` holds bit 0 of word 0 at one in every macro model whose
       instance path contains TEXT. Two BIST runs follow. After each, ``bist_fail``
       must hold exactly the bits of those macros (bank ``b``: tags ``3b``, low data
       ``3b + 1``, high data ``3b + 2``), also after ``bist_mode`` falls, and the second
       run's ``bist_clear`` must clear them first. A TEXT that names no macro of the
       node cache fails the run.

The cycle between two March elements carries no operation. Its other fields ask for a
write of the inverse of what every word holds, at a random address, so that a collar
or wrapper that acts on a command without ``bist_cmd_valid`` fails the next element.
The top's controllers send no such cycle, but the partition's port allows it.

The fault run in the design description is
``+test=bist_fault +mem_fault=u_bank2.u_data_lo_mem``, whose bit is 7.

The mutants and coverage checks were run with ``signoff run --only mutants,coverage``
on the RTL as it stands, with the testbench before and after these cases, and with the
twelve runs of the design description, which take 0.3 s of simulation together. With
the ten runs that came before ``bist`` and ``bist_fault``, the new ``collide`` and
``hot_set`` alone raise the first figure to 26 of 30.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all
     - 23 of 30
     - 29 of 30
   * - mutants caught, control logic
     - 15 of 20
     - 20 of 20
   * - lines covered
     - 98.9%
     - 100%
   * - branches covered
     - 93.0%
     - 100%

The one survivor holds the test enable of the clock gate of the fill buffer's low half
at zero. It shows only when ``scan_en`` is high between the two beats of a fill and the
fill port's data changes meanwhile, because the RTL then reloads the low half and the
mutant does not. Scan shift overwrites that state in any case, so no case tests it.
Sign-off sets such a mutant aside when the configuration holds ``scan_en`` at zero under
``[[inserted]]``, and a run with that setting caught 30 of 30.

The RTL has changed since, and the draw with it. With the configuration as it stands,
``signoff run signoff/rtu_node_cache.toml --only bench,mutants`` sets the clock-gate
mutant aside and caught 29 of 30 and 20 of 20. The survivor inverted bit 0 of the term by
which MSHR 2 of bank 0 adds its way to the ways that a victim must avoid. Way 0 then
counted as free while MSHR 2 reserved it, so that a second miss in the set took way 0 as
well, and its fill overwrote the first line, whose woken read never hit again. The pair of
lines in one set that ``join`` ends with had only met MSHRs 0 and 1. The pair now runs
again with one and with two lower MSHRs of the bank held by pinned lines of other sets
(Node cache, Testbench), and the same command then caught 30 of 30 and 20 of 20, the
survivor in ``join``.

Lane testbench
--------------

The lane testbench ``rtu_lane_tb`` drives one lane at its ports and answers its node
requests in place of the node cache, so that it sees the order in which the lane
launches them, which the tile's ports do not show. The top-level testbench remains the
lane's own bench in the design description. This bench is listed under
``[[extra_bench]]`` in the lane's sign-off configuration. Sign-off's bench check runs only
the design description's runs, but the mutants and coverage checks run the extra bench
too, once without a mutant and then with each one, so CI runs it in the lane's mutants
check. The extra bench does not count for the mutants at a release.

Every ray of the bench starts at a node of its own and follows a chain of its own, so
that a request's index gives the ray and its depth. A chain node has one inner child whose
box holds the ray's origin, and a node without children ends the ray. A dispatch takes the
lowest free slot (Lane, Ray slots), which gives the bench the slot of every ray. Every
input is driven from the bench's clocked block after a rising edge, and the responses
come seven cycles after the request (Interface, Partition ports).

``+test=woken_order`` tests the scheduling rule of DR14 in the design review (Lane,
Scheduler and request launch). It runs in three parts.

1. One ray on an idle lane gets a retry, a miss, a wake 30 cycles later, a retry of its
   woken request and two hits. From it the bench takes the cycles from a request to the
   ray's next request after a retry (10), and from a wake on the port to the woken
   request (5).
2. For 3,000 cycles, 64 rays get mostly retries, so that they stay ready and the six
   node-buffer entries, not the rays, limit the launches. A request gets a miss on an
   MSHR of its own with 8% probability, woken 8 to 48 cycles later, and a hit with 5%.
   Every 250 cycles the next eight requests get misses whose wakes fall on consecutive
   cycles. Half of the woken requests get a retry, which keeps the woken flag.
3. Every request then gets a hit on a node without children, also after the last wakes,
   and every ray ends.

A ray counts as ready from the measured number of cycles after its retry or its wake.
The bench does not know when a ray is ready after a dispatch or a hit, so it holds no
such ray against another's launch until the ray has launched once more.

.. list-table::
   :header-rows: 1

   * - check
   * - each request is for the node that its ray has reached, from a ray that is neither
       fetching, parked nor ending, and not sooner after its retry or wake than on the
       idle lane
   * - ``node_req_woken`` is high on every request of a woken ray until one of them
       hits, also after a retry, and on no other request, and ``node_req_mshr`` then
       carries the ray's MSHR
   * - no ray that is not woken is launched while a woken ray is ready
   * - the launched ray is the first ready ray after the slot of the last launch, counting
       up and from slot 0 after slot 63, among the woken rays when one is ready and
       among all ready rays otherwise. A ray whose woken request has hit counts as not
       woken, so a priority that outlives the read of the pinned line fails here
   * - every ray ends with one end-of-ray record and one ``slot_release``, ``busy`` is low
       at the end, the top's leaf buffer never holds more than two records, and
       ``dist_match`` stays low
   * - the run judged at least 100 woken launches while a ray that was not woken was
       ready, 50 while another woken ray was ready, 1,000 launches while another ray of
       the same kind was ready, 30 of them past slot 63, and 100 launches after a hit

The run passes on the RTL in 0.1 s of simulation. With the default seed it judged 342
woken launches, all with other rays ready and 129 with another woken ray ready, 1,520
launches checked against the round-robin order, 59 of them past slot 63, and 233 launches
after a hit. Seeds 1 to 12 pass as well.

The run was also made on copies of the RTL with one fault each, which were not kept.
Each fault failed it.

.. list-table::
   :header-rows: 1

   * - fault
     - errors
     - first error
   * - the scheduler picks from all ready rays, with no preference for woken ones
     - 14,273
     - cycle 216, a ray launched ahead of a woken ray ready since that cycle
   * - the round-robin pick takes the lowest ready slot
     - 2,723, 94 of them among woken rays
     - cycle 199, slot 4 launched after slot 5 ahead of slot 6
   * - a second priority flag that is set with the woken flag and cleared only at
       dispatch, so the priority outlives the hit while ``node_req_woken`` clears
     - 3,787
     - cycle 270, slot 12 launched after slot 31 ahead of slot 0

In the lane's two draws of the mutants check (Results, Mutants), the run alone catches
15 of the default draw's 50 mutants and 21 of the seed-2 draw's. Among them are the
round-robin mutants of both draws and the seed-2 draw's wake of slot 33 on any wake. The
top-level testbench's runs come first and catch each of these too, so the counts do not
change.
