Verification
============

The top-level testbench ``isabelline_rtu_tb`` checks the tile at its ports. It was
written from the specification and the reference model's cases, without reference to
the RTL. Models of the shader core, the primitive unit, the L1 and an AXI4-Lite master
drive every port, and every leaf and end-of-ray record is compared with the record that
the reference model expects. The same testbench tests the lane partition where it
stands (instance ``dut.u_lane0``), because the lanes are exercised only through the top.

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
       case, with random ``leaf_ready`` back-pressure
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
       and a transaction overtaken by a core reset ends with SLVERR
     - AXI4-Lite master
   * - ``RAYS_DONE``, ``L1_REQUESTS`` and ``DROP_COUNT`` equal the bench's counts at the
       ports since the last clear, ``ERROR`` is set exactly when a distance was dropped,
       and ``STATUS`` shows the tile idle after traffic
     - testbench
   * - ``NODE_FETCHES`` is at least the case's node visits, and ``CYCLES_BUSY`` lies
       between the busy window at the ports and the cycles since the clear
     - testbench (workload)
   * - register values after reset, after writes with random strobes and with address
       bits 1:0 set, and at unmapped offsets
     - testbench

The L1 and the primitive unit models drop every fill and distance that they owe when
they see ``rst_n`` low, as the specification requires of the real ones. In the
``resets`` run they also put random fill beats and distances on the ports while the
core is in reset, which the tile must ignore.

Runs
----

The runs are the plusargs entries of the bench in the design description. ``+seed``
sets the models' random draws (1 unless given).

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - plusargs
     - cases
     - what the run holds
   * - ``+test=directed``
     - directed, parallel, extreme
     - The three cases in turn, each after an ``INVALIDATE``, in the normal setting.
   * - ``+test=overflow``
     - overflow, tags
     - Stack overflow and backtracking to the root. Then repeated tags are offered with
       no gap, so that a repeated tag waits in the dispatch register.
   * - ``+test=workload``
     - workload
     - Every ray in the fast setting after ``CLEAR_COUNTERS``. The run prints the
       throughput and hit-rate figures and gives the activity for power.
   * - ``+test=random +seed=7``
     - workload
     - 512 rays in the harsh setting, then 256 more in the normal setting with no gap
       between rays.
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

A fault run names the macro by a part of its instance path and gives the expected
``BIST_FAIL`` word, so a macro model that is not found leaves ``BIST_FAIL`` clear and
the run fails.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - definition
   * - ``node_visits_per_cycle``
     - workload
     - the case's node visits (the reference model's count, backtracking fetches
       included) over the cycles from the first ray taken to the last end-of-ray record
       taken
   * - ``hit_rate_pct``
     - workload
     - 100 times (1 minus the L1 requests taken at the port over the case's node
       visits)
   * - ``cycles``
     - workload
     - the cycles of that window
   * - ``bist_cycles``
     - bist
     - the cycles for which ``ray_ready`` is low after a ``BIST_START`` write on an idle
       tile with ``CTRL.ENABLE`` set

The hit rate divides by the case's visit total and not by ``NODE_FETCHES``, because
that register also counts a woken ray's second request and every retried request, which
would raise the rate without a single line more being found in the cache. The bench
reads ``NODE_FETCHES`` and checks only that it is at least the visit total. The goals
(node visits per cycle at least 1.0, hit rate 90% to 95%, BIST within 10,000 cycles)
are judged by sign-off on these figures and do not fail a run.

What is not checked
-------------------

* The cycle in which a write-one-to-clear acts is not given by the specification, so
  the bench cannot show that an event in exactly that cycle is kept. It checks that
  the outcome moves once, from clear to set, as a single drop moves later through the
  write, and that no drop after a kept one is lost.
* ``DROP_COUNT`` saturation and the wrap of the 32-bit counters need more cycles than a
  run has.
* ``BIST_FAIL`` is cleared when a BIST starts, but a fault run keeps its stuck bit in
  every BIST, so the clear is not seen at the port.
* The reserved bits of the registers are not checked, because the specification does
  not give their values.
* A run without ``INVALIDATE`` after the image changes would be answered from stale
  lines. The bench shows only that ``INVALIDATE`` is refused with rays in flight.

Results
-------

The eleven runs pass on the RTL of all three levels, built with Verilator 5.046 (``--binary
--timing``) and run through ``signoff run --only design,bench``. The runs take 9.3 s of
simulation together.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - ``node_visits_per_cycle``
     - 0.948
     - at least 1.0, missed
   * - ``hit_rate_pct``
     - 93.13
     - 90 to 95
   * - ``bist_cycles``
     - 1,301
     - at most 10,000
   * - ``cycles``
     - 7,973
     -

In the workload run the L1 took 519 requests for 7,555 node visits, and
``NODE_FETCHES`` read 9,936, so about one node request in four was a retry or a woken
ray's second request.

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
