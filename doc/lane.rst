Lane
====

A lane (``rtu_lane``) keeps 64 rays in flight and walks the BVH for each of them by the
rules of the traversal chapter. It requests one node a cycle from the node cache, tests
the children of each returned node in the node test unit (``rtu_node_test``, described in
its own chapter), sends leaf and end-of-ray records to the top, and lowers each ray's
``t_max`` with the distances that come back. The ports are listed in the interface chapter
(Interface, Partition ports).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - slot table
     - ``rtu_lane_slot_table``
     - state of each ray slot, tags, next node, stack control, free slot for the next
       dispatch, wake match and distance match over all 64 slots
   * - scheduler
     - ``rtu_lane_scheduler``
     - picks one ready ray a cycle and launches its node request from the request flops
   * - node buffer
     - ``rtu_lane_node_buffer``
     - holds a reserved entry for every request in flight, captures the returned line and
       queues hit entries for the node test
   * - feed
     - ``rtu_lane_feed``
     - reads the ray record and the nearest distance, forms ``t_max`` and hands ray and
       node to the node test
   * - result unit
     - ``rtu_lane_result``
     - decides the next node of the ray from the node test result, pushes and pops the
       ring stack, climbs on backtracking and commits the outcome to the slot
   * - leaf unit
     - ``rtu_lane_leaf_unit``
     - sends leaf records and end-of-ray records, and keeps the nearest distance of
       each ray in the traversal-state macro
   * - arbiter
     - ``rtu_lane_round_robin``
     - round-robin pick over 64 requests, used by the scheduler and the end-record pick
   * - comparator
     - ``rtu_lane_float_less``
     - binary32 less-than of the traversal chapter

Every partition input goes to a flop, and every output comes from one. Dispatch, distance,
wake and credit inputs have their own input registers. The node response is captured
straight into the reserved node-buffer entry.

Ray slots
---------

A slot passes through the states below. A ray in any state other than free counts as
held by the lane, which drives ``busy`` high one cycle later.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - left when
   * - free
     - no ray
     - a dispatch takes the slot
   * - ready
     - the next node is known and is to be fetched
     - the scheduler picks the ray
   * - fetching
     - the request is in flight
     - the response arrives: a hit makes the ray testing, a miss parks it, a retry makes
       it ready again
   * - parked
     - waiting for the wake of its MSHR
     - the wake for the MSHR arrives
   * - testing
     - the node is in the node buffer, the node test or the result unit
     - the result is committed
   * - leaf wait
     - leaf records are being sent or are owed a distance
     - the last distance has been written
   * - finished
     - the end-of-ray record is to be sent
     - the record is sent, and the slot is released

A ray that receives a miss notice in the same cycle as the wake for the notice's MSHR goes
straight to ready. The wake is matched against the MSHR of every parked slot in one cycle.
A ray that was woken keeps a woken flag until its request is answered with a hit. Its
requests carry ``node_req_woken`` and its MSHR number, also after a retry.

Each slot holds the following in flops.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - written
   * - state
     - 3
     - on every event above
   * - tag
     - 8
     - at dispatch, under a clock gate
   * - next node index
     - 26
     - at dispatch (``disp_root``) and at every commit, under a clock gate
   * - backtrack flag and slot in the parent
     - 1, 2
     - at every commit; the next fetch is a parent fetched for backtracking
   * - stack control: lost flag, entry count (0 to 8), top position
     - 1, 4, 3
     - at every commit
   * - woken flag, MSHR
     - 1, 4
     - by responses and wakes
   * - records owed a distance
     - 3
     - up by a sent leaf record, down by a matched distance
   * - sending, ends after the records
     - 1, 1
     - by the result unit and the leaf unit
   * - nearest distance valid
     - 1
     - cleared at dispatch, set when a distance is written

The next node index and the stack control are written by two sources, the dispatch and the
result unit, which can both act in one cycle on different slots. Each slot register
therefore selects between the dispatch bus and the commit bus.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - word
     - written
     - read
   * - ``u_ray_mem``
     - 64x256, single port
     - the ray as dispatched: origin in 95:0, inverse direction in 191:96, ``t_min`` in
       223:192, ``t_max`` in 255:224, at the slot's address
     - at dispatch
     - by the feed, once for every node test
   * - ``u_state_mem``
     - 64x64, two ports
     - the nearest distance returned so far in 31:0; bits 63:32 are written zero and
       not read
     - by the distance pipeline
     - by the distance pipeline and the feed
   * - ``u_stack_mem0``, ``u_stack_mem1``
     - 128x64, two ports
     - two ring entries, in 25:0 and 57:32
     - by pushes
     - by pops

A ring entry at position ``p`` (0 to 7) of slot ``s`` lives in ``u_stack_mem<p[1]>`` at
word ``{s, p[2]}``, in the half given by ``p[0]``. Any three consecutive positions then use
each macro for at most one word, so that a node's pushes take one cycle on the two write
ports. A pop reads one entry through one read port.

A dispatch writes the ray-record macro in the cycle after ``disp_valid``. A read of the
feed issued in that cycle is lost and is issued again. The traversal-state macro keeps the
nearest distance rather than ``t_max`` itself, so that no dispatch has to write it. The
feed forms ``t_max`` as the nearest distance when the slot has one and it is below the
dispatched ``t_max``, and as the dispatched ``t_max`` otherwise. This gives the value of
the traversal chapter, because a distance replaces ``t_max`` only when it is smaller. The
memories are driven from flops through their wrappers, and read through the wrappers'
capture registers, two cycles after the read address is registered.

Scheduler and request launch
----------------------------

The scheduler picks a ready ray when a node-buffer entry is free after the launch already
under way. Woken rays come first, round robin among themselves, because the node cache holds
their line pinned, and their MSHR, until every ray that joined has read it. Other ready rays
are picked round robin when no woken ray is ready. The pick is registered, and in the next
cycle the slot's next node index, woken flag and MSHR are loaded into the request flops,
which drive ``node_req_*`` directly. The entry is reserved at the same edge.

Node buffer
-----------

The response to a request launched at edge ``L`` is captured at edge ``L + 7``. A delay line
of entry numbers runs alongside the requests. It enables the clock gate of the reserved
entry for edge ``L + 7``, so that ``node_rsp_data`` is loaded into the entry straight from
the port, and it names the entry when ``node_rsp_kind`` is seen one cycle later.

.. list-table::
   :header-rows: 1

   * - ``node_rsp_kind``
     - entry
     - ray
   * - 1, hit
     - queued for the node test
     - testing; the woken flag is cleared
   * - 2, miss
     - freed
     - parked on ``node_rsp_mshr``, or ready when the wake for it arrives in the same cycle
   * - 3, retry
     - freed
     - ready, with its woken flag kept
   * - 0, none
     - freed
     - ready, as for a retry; a launched request is never answered with none

The entries hold the line (512 bits, under a clock gate), the slot number and the
backtrack state of the fetch. Hit entries go to the node test in the order of their
responses. An entry is freed when the node test takes its node.

Sizing
~~~~~~

An entry is held for 12 cycles on a hit when the node test is free: 7 cycles to the
response, one cycle to queue the entry, three cycles to read the ray record, and the
transfer cycle. It is held for 8 cycles on a miss or a retry. A node also waits behind the
node in the box tester, which takes ``n / BOX_TESTS_PER_CYCLE`` cycles for ``n`` present
children, four at most.

For one node visit per cycle over four lanes, each lane needs ``R`` = 1/4 visit per cycle
at one box per cycle. At two boxes per cycle a lane can feed one node every two cycles, and
``R`` = 1/2. At a hit rate of 90% there are about 0.11 miss notices for every visit, and
with 0.1 retries a visit assumed for crossbar conflicts and full MSHRs, about 0.21 requests
that bring no node. The mean number of entries held is

``N = R * (12 + W) + R * 0.21 * 8``

where ``W`` is the wait behind the tester, four cycles at one box and two at two boxes.
This gives 4.4 entries at one box per cycle and 7.8 at two. Bursts of misses hold entries
without bringing nodes, so about a quarter is added, and ``NODE_BUFFER_ENTRIES`` is 6 at one
box per cycle and 10 at two.

The lane unit testbench measured the rates below on the workload case (1,008 rays, all
in one lane, dispatched without gaps and answered within four cycles), with the node test
unit of this lane, the parameter set to each value in turn, misses on 10% of requests and
retries on 5%.

.. list-table::
   :header-rows: 1

   * - ``NODE_BUFFER_ENTRIES``
     - node visits a cycle, one box per cycle
     - node visits a cycle, two boxes per cycle
   * - 4
     - 0.221
     - 0.238
   * - 6
     - 0.245
     - 0.281
   * - 8
     - 0.248
     - 0.287
   * - 10
     - 0.249
     - 0.288

Six entries reach 98% of the lane's rate with unlimited entries at one box per cycle.
At two boxes per cycle the node test unit takes a node at most every third cycle, for its
node setup, so the lane stays below the rate assumed above, and eight entries would
already do. Note that a single lane measured alone stays just below 1/4 visit per cycle
with this node test unit, with misses and retries at the rates given.

Node test feed
--------------

The feed reads the ray record and the nearest distance of the slot at the head of the hit
queue. Both arrive in the capture registers of their macros two cycles after the read is
registered. ``t_max`` is formed in the cycle they arrive and is kept in a register, because
the distance pipeline may read the traversal-state macro in the next cycle. The ray record
stays in the ray-record capture register until the next read. The feed offers the node and
the ray to the node test until it is taken.

To offer a node every second cycle, the feed starts the read for the second node in the
queue once the head's record is about to arrive and the node test is ready. If the head is
not taken before the second record arrives, the head is read again. The distance pipeline
has the traversal-state read port first, and the feed waits for a free cycle.

A node with present leaf children needs a free leaf group before it is handed over, unless
it was fetched for backtracking, where no leaf records are sent. The group is reserved at
the handover and given back, or filled, when the result arrives, so that the result unit
never has to wait.

The context passed through the node test holds the slot (bits 5:0), the backtrack flag
(6), the slot in the parent the ray came from (8:7) and the group reservation (9).

Results
-------

The result unit takes one result a cycle and never stalls. Children are taken in the order
given by ``out_order``.

For a node fetched by an ordinary visit, the ray continues at the nearest hit inner child,
and the other hit inner children are pushed onto the ring, farthest first, at positions
``top + 1`` onward. When the ring holds eight entries, a push overwrites the oldest, the
count stays at eight and the lost flag is set. With no hit inner child, the ray pops the
entry at ``top``. With an empty ring and the lost flag set, the ray fetches the parent of the
node for backtracking, or ends when the node is the root. With an empty ring and the lost
flag clear, the ray ends.

For a parent fetched for backtracking, the ray continues at the first hit inner child
that follows, in key order, the slot it came from. When there is none, it fetches the parent
of this node, or ends at the root. No leaf records are sent for such a node, and the ring
is not touched.

The pushes are written in the cycle after the result. A pop's entry is read at the same
time and arrives two cycles later, so every outcome is committed to the slot three cycles
after the result: the next node index, the backtrack state, the stack control, and the new
state of the slot (ready, leaf wait or finished).

Leaf unit
---------

The hit leaf children of a node form a leaf group, in key order, with the slot number, the
primitive base and the count of each record. ``LEAF_GROUPS`` groups are kept. The head group
sends one record a cycle while the lane has a credit. A lane starts with two credits, gives
one up for every record or end-of-ray record sent, and gets one back for every cycle with
``leaf_credit`` high. The records of one node leave in key order, and the nodes of a ray are
tested one at a time, so a ray's records leave in the order of the traversal chapter.

A finished ray is picked round robin for its end-of-ray record. End-of-ray records and
leaf records take turns when both are waiting. The slot is freed when the end-of-ray
record is sent, and ``slot_release`` is high for one cycle. A ray finishes only after every
distance it was owed has arrived, so its end-of-ray record is always its last record.

Distances
---------

The distance in the input register is matched against the tags of all slots owed a
distance. The match is registered, and ``dist_match`` is high two cycles after the distance
was on the port. Tags are unique among rays in flight, so at most one slot matches. A
distance that matches no slot is dropped here, and the top counts it.

A matched distance is compared with the slot's nearest distance and written back when it
is smaller, with the comparison of the traversal chapter (any comparison with a NaN is
false, and zeros, subnormal numbers included, are equal). The read is issued in the cycle
after the match and the write three cycles later. Because the distances of one node often
arrive on consecutive cycles, a comparison takes the result of any of the three previous
distances for the same slot in place of the macro word, which they have not reached yet.

The last distance a ray is owed is marked at the match, when the slot is owed one distance
and its group has been sent. When it has been compared, the slot becomes ready, or finished
if the result unit ended the ray. The write reaches the macro one cycle later, and the feed
reads it at the ray's next node test, many cycles after that.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - cycles
   * - ``disp_valid`` on the port
     - first ``node_req_valid`` of the ray
     - 4
   * - ``node_req_valid``
     - response captured
     - 7
   * - response captured (hit, node test free)
     - node offered to the node test
     - 4
   * - ``out_valid`` of the node test
     - first ``leaf_valid`` of the node
     - 2
   * - ``out_valid`` of the node test
     - next ``node_req_valid`` of the ray, without leaf records
     - 6
   * - ``dist_valid`` on the port
     - ``dist_match``
     - 2
   * - last distance on the port
     - next ``node_req_valid`` of the ray
     - 7

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - default
     - meaning
   * - ``BOX_TESTS_PER_CYCLE``
     - 1
     - child boxes tested a cycle, passed to the node test unit
   * - ``NODE_BUFFER_ENTRIES``
     - 6, or 10 at two boxes per cycle
     - node-buffer entries
   * - ``LEAF_GROUPS``
     - 4
     - leaf groups in the leaf unit

Unit testbench
--------------

``tb/unit/lane/`` holds a testbench of the lane alone, which is not part of sign-off. It
reads a case from ``tests/cases/`` (plusarg ``+case=NAME``), dispatches its rays with slot
credits, answers node requests through a node-cache model that responds seven cycles after
each request with hits from the case's image, misses (``+miss_pct``, default 10) that are
woken up to 40 cycles later and joined by later requests for the same line, and retries
(``+retry_pct``, default 5). It returns credits after random delays, answers each leaf
record with the case's distance (``+delay``, default up to 12 cycles), and now and then
sends a distance whose tag is not in flight. It checks every record of every ray against
the case, ``dist_match`` two cycles after each distance, that the top's two-record buffer
never overflows, that the lane visits exactly as many nodes as the model, and that the lane
is idle at the end.
