Node cache
==========

The node cache serves the four lanes from four banks through a 4x4 crossbar. A node
index selects its bank with bits 1:0 and its set with bits 6:2. Bits 25:7 are the tag.
Each bank holds 32 sets of two ways. The tags of both ways of a set share one word of
the bank's tag macro, and the two halves of a line sit in the bank's two data macros at
address ``{set, way}``. The valid bits are flops. Each bank has four miss-holding
registers (MSHRs), numbered ``{bank, entry}``, and the four banks share the L1 request
port, the fill port and the wake output. The ports are given in Interface, Partition
ports.

Responses
---------

A lane launches at most one request a cycle, and every request gets exactly one
response, seven cycles after the lane launched it. Counted from the edge at which the
lane's request flop launches it (edge 0), the node cache samples the request at edge 1
and drives the response from its output register at edge 6, and the lane captures it at
edge 7. The response slot of a cycle belongs to the lane's own request of that cycle, so
no two responses reach a lane together.

.. list-table::
   :header-rows: 1

   * - ``rsp_kind``
     - response
     - sent when
   * - 0
     - none
     - no request was launched seven cycles earlier
   * - 1
     - hit, with the line on ``rsp_data``
     - the line is valid in its set
   * - 2
     - miss notice, with the MSHR on ``rsp_mshr``
     - the line is not valid and the request joins or takes an MSHR
   * - 3
     - retry notice
     - the request lost crossbar allocation, met a fill slot of its bank, found no free
       MSHR, or found no way of its set that is neither reserved nor pinned

A hit returns the line that the L1 holds at the node's address. The node cache answers a
woken read (``req_woken`` set) with a hit or a retry, never with a miss.

Miss, fill, wake and pin
------------------------

A request that misses in the tags and finds an MSHR of its bank holding the same line
joins that MSHR. The MSHR's join count rises by one, and the request gets a miss notice
with that MSHR. Otherwise the request takes a free MSHR and reserves a victim way of its
set, with a join count of one, and gets a miss notice. The victim must be a way that no
held MSHR names, so it is neither reserved by a miss in flight nor pinned. The choice
between two such ways is free. The line in a reserved way stays valid and keeps hitting
until the fill replaces it. A request that can neither join nor take an MSHR and a way
gets a retry.

An MSHR's L1 request is sent in allocation order, and when two banks allocate at one
edge, the lower bank's goes first. No line is requested twice while a request for it is
outstanding, because a second miss to the line joins. The L1 returns fills in request
order, so each fill belongs to the oldest outstanding MSHR. The low beat waits in a beat
register and the high beat completes the line in the fill buffer.

A complete fill takes two consecutive tag slots of its bank, starting with the slot after
the edge that captured its last beat. In the first it reads the set's tag word. In the
second it writes the tag word with its own way's tag merged in, sets the way's valid bit,
writes both data macros and marks its MSHR pinned. Requests that reach the tag slot in
either of these cycles get a retry. Because a fill keeps its two slots together and the
next fill of the port completes two cycles later at the earliest, fills to one bank never
interleave, one line buffer and one beat register are enough, and no fill can lose
another's tag.

The wake for the MSHR leaves with the write slot and passes through the same stages as a
response to a request in that slot, so the lanes see ``wake_valid`` and ``wake_mshr`` one
cycle after the node cache drives them, as with a response. The last request that can
join the MSHR is in the tag slot before the fill's read slot, and its miss notice reaches
its lane two cycles before the wake. A request in any later slot hits. A lane therefore
never receives a miss notice after the wake for its MSHR. The node cache never sends a
miss notice and the wake for one MSHR in the same cycle, but a lane that received both
would make the ray ready (Lane, Ray slots). Wakes of different banks never meet, because
their last beats are at least two cycles apart.

A pinned line stays in its way, and its MSHR stays held, until the join count reaches
zero. Every woken read that hits lowers the count of the MSHR on ``req_mshr`` by one, and
the read that brings it to zero frees the MSHR and the pin at the same edge. A read that
is not woken hits a pinned line like any other and leaves the count alone. A woken read
that gets a retry keeps its pin, and the lane sends it again as a woken read. Every ray
that joined therefore reads the line once before the way can be chosen as a victim, so a
wake always leads to a hit.

Crossbar allocation grants a woken read ahead of every request that is not woken. Once a
bank has refused a woken read, to another woken read or in a fill slot, it grants only
woken reads until every lane so refused has had one granted. No line is allocated or
joined in that bank meanwhile, so the woken reads that it can grant are those that its
held MSHRs already owe, and a refused woken read is granted after at most that many grants
and the fill slots of those MSHRs. Requests that are retried for want of a way therefore
never hold off the reads that would free it.

``invalidate`` clears every valid bit. It is taken only while ``busy`` is low and no
request is in flight, which the top ensures by issuing it on an idle tile (Interface,
Registers). A request launched at the edge that launches the pulse, or later, sees the
valid bits cleared. A core reset and the end of a BIST run clear every valid bit, MSHR
and pin.

Seen at the ports
-----------------

The node cache's fill input register captures each beat at the edge after the L1 drives
it. Let the L1 drive the high beat of a fill from edge ``h``, so that the node cache
captures it at edge ``h+1``. A lane request launched at edge ``e`` reaches its bank's
tag slot at edge ``e+2``. For a request to the fill's bank, the outcome therefore
depends on its launch edge as follows.

.. list-table::
   :header-rows: 1

   * - launch edge
     - tag slot
     - outcome
   * - ``h-1``
     - the last request slot before the fill's slots
     - a request for the filled line joins its MSHR, and its miss notice reaches the lane
       at ``h+6``, two cycles before the wake
   * - ``h`` and ``h+1``
     - the fill's tag read and write slots
     - a retry
   * - ``h+2`` or later
     - after the write
     - a request for the filled line hits

The lanes see the wake at edge ``h+8``, and ``wake_valid`` is high in the cycle before.

Bank pipeline
-------------

The table follows a request launched at edge 0, and a fill whose last beat is captured at
edge ``c``. The tag slot of a cycle is the one access of the bank's tag macro at that
edge, by one request or by the fill path.

.. list-table::
   :header-rows: 1

   * - edge
     - request
     - fill
   * - 0
     - the lane's request flop launches
     -
   * - 1
     - cache input register. Crossbar allocation picks one request per bank, round robin
       among the lanes under the rule for woken reads above, and sends every other request, and every request of a bank whose
       next tag slot is a fill slot, to the retry path
     - ``c``: the fill input register captures the last beat
   * - 2
     - the tag macro latches the winner's set (tag slot)
     - ``c+1``: tag read slot. ``c+2``: write slot, with the tag word, the valid bit, both
       data macros and the MSHR's pinned state written at this edge
   * - 3
     - compare of both ways with the valid bits and the MSHRs. MSHR allocation, joins,
       count changes and releases take effect at this edge, so the next slot's compare
       sees them. The data macros latch the hit way
     - ``c+3``: the wake enters the response stages
   * - 4
     - the bank's capture register takes the line
     - ``c+4``
   * - 5
     - response register on the crossbar side of the bank
     - ``c+5``
   * - 6
     - per-lane select of the bank responses and the retry path into the cache output
       register
     - ``c+6``: ``wake_valid`` is driven
   * - 7
     - the lane's input flop captures the response
     - ``c+7``: the lanes see the wake

A compare and a fill write can change one MSHR at the same edge, a join raising the count
while the write marks the MSHR pinned, and both changes must be kept. The data macros are
never read and written at one edge, because the slot before a write slot is the fill's
read slot, whose data stage is idle. A request in the slot before a write slot therefore
does not exist, and a request two slots before it reads the old line's data at the edge
before the write.

Decisions
---------

The models fixed these points.

.. list-table::
   :header-rows: 1

   * - question
     - rule
     - reason
   * - when a fill takes its slots
     - read in the slot after the last beat, write in the next
     - back-to-back fills to one bank keep up with two beats a fill and never interleave
   * - what a request in a fill slot gets
     - a retry
     - the tag macro is taken, and a retry keeps the join window closed before the read
   * - a join just before the fill write
     - the last join is in the slot before the read slot, and its notice leads the wake
       by two cycles
     - the wake follows every notice of its MSHR
   * - a woken read that loses allocation or meets a fill slot
     - keeps its pin and its woken state
     - dropping the pin let the line be evicted before the ray read it
   * - the old line of a reserved way
     - stays valid until the fill writes the way
     - it is still the L1's line, and it keeps hitting
   * - a read that is not woken and hits a pinned line
     - a hit that leaves the count alone
     - only rays that joined hold the pin
   * - wakes of four banks on one output
     - one wake a cycle is enough
     - last beats are at least two cycles apart

Models
------

``make model`` builds and runs both models with Rumur (``murphi/``), compiling its C
with ``cc -O2 -mcx16``, and fails if either reports an error or runs past five minutes.
``make model-faults`` runs each model with each seeded fault switched on through its
``seeded_fault`` constant and fails unless the expected check fires. The models use one
bank, one set of two ways and three lines, which are the fewest at which two ways can be
held while a third line misses. They use three MSHRs. In one set, at most two MSHRs can
hold a way at a time, so the third is free whenever a miss finds both ways held, which is
the case of finding DR5 (Design review). A fourth MSHR would never be used.

The message model has two lanes of two rays. A lane's request and the bank's lookup are
one step, and each lane has one ordered channel that carries its responses and the wakes,
as the response stages do. A bank may answer any request with a retry. Any message that
a state does not expect stops the run with an error.

The pipeline model fires one rule per clock edge and holds every register of the table
above, the valid bits, the tags and data of both ways, the MSHRs with their join counts,
the L1 request queue, the beat register and the fill buffer. Its lanes hold three rays,
two in lane 0 and one in lane 1. Crossbar allocation picks either lane, the victim is
either usable way, and the L1 sends each beat at any edge.

.. list-table::
   :header-rows: 1

   * - check
     - Murphi property
   * - ownership
     - ``one MSHR holds a way``, ``one MSHR holds a line``, ``victim way is reserved or
       pinned``, ``fill written into a way that another MSHR holds``, ``a line sits in
       one way``, ``a line in flight is not cached``, ``a pinned line stays in its way``
   * - data
     - ``hit returned another line's data``, ``a way holds the data of its tag``,
       ``woken read missed its pinned line``, ``woken read hit another way than its
       MSHR's``, ``fill buffer overrun`` (pipeline), ``high beat without a low beat``
   * - order
     - ``response for a ray that is not fetching``, ``request has no response seven cycles
       after launch`` and ``response earlier than seven cycles after launch`` (pipeline),
       ``two responses for one lane in one cycle`` (pipeline), ``wake overtook a miss
       notice`` (pipeline), ``join after the wake was sent`` (messages), ``line requested
       twice while outstanding``
   * - deadlock
     - ``every parked ray is woken and every MSHR released``, a liveness property: from
       every reachable state, a state with no parked ray and no held MSHR can be reached.
       Rumur's check for a state with no rule enabled is on. A schedule that never
       grants a woken read does not violate it, so the bound on that wait rests on the
       allocation rule and the benches

Each model also has cover properties for the states that the review findings need, such
as two lines pinned, a request meeting a fill slot, a join in the last slot before the
fill's slots, a woken read that is retried, and a miss that finds both ways held with an
MSHR free. A cover that is never reached fails the run.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - messages
     - 571,682
     - 52 s
     - no error, every cover reached
   * - pipeline
     - 343,731
     - 14 s
     - no error, every cover reached

The times are for four threads. With two rays in each lane, the pipeline model reached
13.7 million states in 215 s, and its liveness check had not finished after ten minutes,
so it keeps three rays.

The models leave out the other three banks and the crossbar between banks, the other 31
sets and lanes 2 and 3, a retry for want of a free MSHR (which needs MSHRs held by other
sets and is left to the testbench), the round-robin order and the replacement policy
(either choice is explored), invalidation, reset and BIST. Data is the identity of a line
and not its bits. In the message model, a lane with no ray waiting on an MSHR does not
queue its wake, and a retried read that was not woken may ask for any node next. In the
pipeline model, the L1 takes each request at the first edge it is offered, and only the
beats carry its delay.

Counterexamples
---------------

Each seeded fault gave the trace below. Lines are A, B and C, ways 0 and 1. The
testbench case that repeats each trace on the RTL is named in the next section.

Messages, wake on fill completion
   A ray of lane 1 misses line B and takes an MSHR for way 1. The L1 returns both beats,
   and the faulty bank sends the wake as the last beat arrives, before the write. A ray
   of lane 0 then misses B, finds the MSHR and joins it, after the wake. Its notice
   follows the wake in its lane's channel, so the ray would stay parked and the MSHR
   held. The check ``join after the wake was sent`` fails.

Messages, retry drops the pin
   A ray of lane 0 misses B, and its fill is written and pinned. The ray receives its
   notice and then the wake, and its woken read gets a retry. The faulty bank lowers the
   join count on the retry and frees the MSHR. The ray sends its woken read again and
   finds no pinned MSHR. The check ``woken read of an MSHR that is not pinned`` fails,
   and without it the way could take another line before the read.

Messages, victim among pinned ways
   A ray misses B, and the fill pins way 1. Another ray misses A, and the faulty bank
   offers the pinned way 1 as a victim while way 0 is free. The check ``victim way is
   reserved or pinned`` fails.

Pipeline, wake on fill completion
   Rays 0 and 1 of lane 0 launch requests for B at edges 0 and 1. Ray 0 misses at edge 3
   and takes an MSHR for way 0, and ray 1 joins it at edge 4. The L1 sends the beats at
   edges 5 and 6, and the faulty bank drives the wake straight to the lanes at edge 6.
   Ray 0 receives its notice and the wake together at edge 7 and becomes ready, but ray
   1's notice arrives at edge 8, after the wake. The check ``wake overtook a miss
   notice`` fails. With that check removed, the liveness property fails on the same
   fault.

Pipeline, victim among pinned ways
   Ray 1 misses B at edge 3 and takes an MSHR for way 0. The beats arrive at edges 5 and
   6, the fill reads the tags at edge 7 and writes way 0 at edge 8, and the line is
   pinned for ray 1. Ray 0, launched at edge 7 for A, reaches the tag slot at edge 9 and
   misses, and the faulty bank offers the pinned way 0 although way 1 is free. The check
   ``victim way is reserved or pinned`` fails.

Pipeline, request in a fill slot dropped
   Both lanes launch at edge 0, ray 1 of lane 0 for B and ray 2 of lane 1 for A. Lane 1
   wins the bank, and ray 1 gets its retry at edge 7. Ray 2 misses and takes an MSHR, and
   its beats arrive at edges 5 and 6. Ray 0, launched at edge 5, is in the input register
   at edge 6, so its tag slot would be the fill's read slot at edge 7. The faulty bank
   drops it, and the check ``request has no response seven cycles after launch`` fails
   at edge 13.

Testbench
---------

The testbench ``rtu_node_cache_tb`` (``tb/node_cache/``) drives the four lane request
ports as the lanes do and models the L1, which takes requests with a random ready,
returns fills in request order after a random delay, low beat first, with random gaps
between the beats, and drops what it owes at a reset. It was written from this chapter
and Interface, Partition ports. It checks every response at the lane's capture edge
against these rules.

.. list-table::
   :header-rows: 1

   * - rule
     - check
   * - exactly one response, seven cycles after the launch
     - a response must appear at the seventh edge after each launch, and at no other
   * - a hit returns the L1's line
     - the data equals the current image's line, and a fill of the line has arrived since
       the last reset or invalidation
   * - miss notices
     - never for a woken read, always an MSHR of the line's bank, the same MSHR for every
       miss of a line until its last woken read, never after or with the wake for it
   * - wakes
     - one for each allocated MSHR, after its fill arrived and its first notice
   * - pins
     - a woken read hits the line of its MSHR, and the MSHR is held until every ray that
       received a notice has read it
   * - L1 port
     - line-aligned addresses, at most 16 requests outstanding, no line twice, one L1
       request for each allocated MSHR, and ``busy`` high while a fill is owed
   * - progress
     - every case ends with every ray served, every MSHR released and ``busy`` low

The cases are chosen by ``+test=NAME`` (and ``+seed=N`` for ``random``). Launch edges
are given relative to the edge ``h`` at which the L1 drives a fill's high beat.

.. list-table::
   :header-rows: 1

   * - case
     - what it does
     - covers
   * - ``latency``
     - times an uncontended hit on each lane from the launch edge to the capture edge
       and prints ``FIGURE hit_latency_cycles``
     - the seven-cycle hit
   * - ``collide``
     - two lanes, then four lanes four times, on one bank in one cycle (one hit each
       time, each lane winning once), four lanes on four banks, a request to a fill's
       bank launched at each edge from ``h-3`` to ``h+5`` (retries at ``h`` and ``h+1``
       alone), a collision followed by a request in the fill's read slot, and in each
       bank each lane's woken read against plain requests that the round robin favours,
       then refused by another woken read and holding off a plain request
     - DR1; pipeline trace, request in a fill slot dropped; woken reads first
   * - ``join``
     - a second request for a line launched at each edge from ``h-4`` to ``h+3`` (joins up
       to ``h-1`` with the notice two cycles before the wake, retries at ``h`` and
       ``h+1``, hits after), then two requests of one lane for a line at every spacing up
       to the fill against a fast L1, then in each bank two lines of an empty set that
       miss while both are outstanding and both hit afterwards, with none, one and two
       lower MSHRs of the bank held by pinned lines of other sets, so that the pair takes
       entries 0 and 1, 1 and 2, and 2 and 3 in turn
     - DR2; both traces of the wake on fill completion; a victim way that another MSHR
       holds
   * - ``hot_set``
     - two lines of one set pinned by unread wakes, a third line retried, a plain read of
       a pinned line, the third line taking the first released way while the other line
       stays, then all lanes on the three lines
     - DR5; both traces of a victim among pinned ways
   * - ``woken_retry``
     - three woken reads of one line and a miss to its set collide on the bank while the
       set's other way is pinned, so retried woken reads must keep the pin and the miss
       is retried until all three have read
     - message trace, retry drops the pin
   * - ``set_clash``
     - in each bank in turn, both ways of a set pinned for woken reads of lanes 0 and 3
       while lanes 1 and 2 ask for two more lines of the set, each woken read launched
       with a request of lane 2 in the cycle after lane 1 asked alone, so that the round
       robin favours lane 2 every time. Each woken read must hit within 32 attempts, and
       every request must end. Then every lane on four lines of one set for 3,000 cycles
       with a fixed L1 latency. The run follows ``woken_retry`` behind a core reset
     - a woken read is granted after a bounded number of attempts
   * - ``mshr_pressure``
     - four held misses in each bank, 16 L1 requests outstanding, and a fifth miss in
       each bank retried
     - no free MSHR
   * - ``invalidate``
     - a new image in the L1 and an ``invalidate`` pulse on an idle cache, with a read
       launched at the pulse's edge that must miss
     - the invalidate input
   * - ``reset``
     - core reset in random traffic, once with fills owed, and a read launched at the first
       edge with ``rst_n`` high, which must miss
     - reset in traffic
   * - ``random``
     - eight rays a lane over 48 lines, with three lines of one set drawn for 30% of the
       nodes, and random L1 delays, run with two seeds
     - random traffic

Every case passes on the RTL at the time of writing. Each case was also run on copies of
the RTL with one fault seeded. A victim choice that ignores pins failed ``hot_set``,
``woken_retry`` and ``random``. Requests let into the fill's write slot failed
``collide``, ``join`` and ``random``. A wake one stage early failed ``join`` alone, on
the two-cycle gap, and a wake two stages early failed ``join`` and ``random``.
