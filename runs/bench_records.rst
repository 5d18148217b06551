BIST simulation and measured hit latency
========================================

These are the RTL simulations behind the hand-over's BIST simulation and measured hit
latency. ``make bench-records`` ran them on commit 5f3050f, with no uncommitted change
under ``rtl/``, ``tb/``, ``tests/cases/`` and ``designs/``. It builds the top-level and
node-cache testbenches with Verilator 5.046 (``--binary --timing``, two build jobs, one
simulation thread) from the files of the design descriptions, runs six simulations and
writes their key lines to ``build/bench_records/records.txt``. The build and the runs took
2 min 36 s. No netlist and no physical design was simulated.

BIST
----

The BIST run starts March C- on all 28 macros from the AXI4-Lite port on an idle tile, and
the bench counts the cycles for which ``ray_ready`` is low. The fault runs hold bit 0 of
word 0 at one in the macro models whose instance path holds the given text, run the BIST
twice and compare all 28 bits of ``BIST_FAIL`` with the expected word.

.. code-block:: text

   bist: isabelline_rtu_tb +test=bist +period_ns=1.25
   FIGURE bist_cycles 1301
   bist: BIST_FAIL reads 0x00000000 after the BIST

   bist_fault: isabelline_rtu_tb +test=bist_fault +mem_fault=u_lane1.u_stack_mem1 +bist_expect=00000080 +period_ns=1.25
   bist_fault: run 0 with a fault in u_lane1.u_stack_mem1 took 1301 cycles
   bist: BIST_FAIL reads 0x00000080 with a fault in u_lane1.u_stack_mem1
   bist_fault: run 1 with a fault in u_lane1.u_stack_mem1 took 1301 cycles
   bist: BIST_FAIL reads 0x00000080 with a fault in u_lane1.u_stack_mem1

   bist_fault_all: isabelline_rtu_tb +test=bist_fault +mem_fault=dut. +bist_expect=0fffffff +period_ns=1.25
   bist: BIST_FAIL reads 0x0fffffff with a fault in dut.

   bist_fault_wrong_mask: isabelline_rtu_tb +test=bist_fault +mem_fault=u_lane1.u_stack_mem1 +bist_expect=00000040 +period_ns=1.25
   miss: BIST_FAIL with a fault in u_lane1.u_stack_mem1 reads 0x00000080, expected 0x00000040 at 1956000
   BENCH FAIL

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - ``BIST_FAIL``
     - cycles
     - verdict
   * - ``bist``
     - none
     - 0x00000000
     - 1,301, against at most 10,000
     - pass
   * - ``bist_fault``
     - lane 1, ring stack 1, bit 7 (4i + 3 of the macro map with i = 1)
     - 0x00000080 in both runs
     - 1,301
     - pass
   * - ``bist_fault_all``
     - all 28 macros
     - 0x0fffffff in both runs
     - 1,301
     - pass
   * - ``bist_fault_wrong_mask``
     - lane 1, ring stack 1, with bit 6 expected
     - 0x00000080
     - 1,301
     - fails, as it must

With the fault in lane 1's second ring stack, bit 7 alone reads fail and the other 27 bits
read pass. The run with a fault in every macro shows that each of the 28 collars reaches
its ``BIST_FAIL`` bit, and the wrong mask shows that the comparison fails on a wrong
expected word. ``bench-records`` fails unless that run fails on the ``BIST_FAIL`` check.

Hit latency
-----------

The node-cache testbench's ``latency`` run reads a cached line once from each lane with
no other request in flight, and times it from the lane's launch edge to its capture edge.
Its figure is the largest of the four lanes. Its response check also requires every
response at the seventh edge after the launch.

.. code-block:: text

   hit_latency: rtu_node_cache_tb +test=latency +period_ns=1.25
   FIGURE hit_latency_cycles 7
   BENCH PASS

Backtracking cost
-----------------

The top-level testbench had no measure of what backtracking costs, so the ``backtrack``
case and run were added (Verification, Backtracking cost). One ray walks two trees with
the same node tests, and in the second its last climb passes through one node more. Each
copy runs alone in its lane with every line in the node cache.

.. code-block:: text

   backtrack: isabelline_rtu_tb +test=backtrack +period_ns=1.25
   backtrack: copy 0, 587 cycles with the side node under a popped slot, 624 with it on the last climb
   backtrack: copy 1, 587 cycles with the side node under a popped slot, 624 with it on the last climb
   backtrack: copy 2, 587 cycles with the side node under a popped slot, 624 with it on the last climb
   backtrack: copy 3, 587 cycles with the side node under a popped slot, 624 with it on the last climb
   backtrack: one level of backtracking costs 37 to 37 cycles over the four lanes
   FIGURE backtrack_level_cycles 37

One level costs 37 cycles in every lane, the seven cycles of the hit and 30 more. That is
the time of a whole node visit for a ray alone, since the first tree's ray takes 587
cycles for 16 node visits, about 36.7 a visit. The climbed node has one inner and three
leaf children.

Changes and checks
------------------

Besides the backtracking run, the fault run's check was found to pass when the expected
word names no macro. A fault text that no model holds then leaves ``BIST_FAIL`` clear and
matches an expected word of zero. The bench now fails such a run at once, and each BIST run
prints the word it read.

.. list-table::
   :header-rows: 1

   * - input
     - bench of 7781952
     - bench of 5f3050f
   * - ``+test=bist_fault +mem_fault=u_lane9.u_none_mem +bist_expect=00000000``
     - BENCH PASS
     - BENCH FAIL (``+bist_expect=00000000 names no macro or a bit above 27``)
   * - ``+test=backtrack``
     - no such run
     - BENCH PASS, 37 cycles a level
   * - ``+test=backtrack +cases=tests/missing``
     - no such run
     - BENCH FAIL (``case backtrack has no totals``)
   * - a copy of the ``backtrack`` case that gives the second tree 18 node visits
     - no such run
     - BENCH FAIL (``ray 4 has 18 node visits, ray 0 16, not one more``)

The script's own checks were each seen to fail once on a copy of it with a bad input:
a hit-latency limit of 6 (``the uncontended hit took 7 cycles, more than 6``), a BIST limit
of 1,300 (``the BIST took 1301 cycles, more than 1300``), a figure name that no line
carries (``0 lines 'FIGURE hit_latency', expected one``), and an uncommitted change under
``tb/``, which stops it before any build.

Not checked
-----------

The runs are RTL simulations with zero-delay models of the macros, so they show the BIST's
sequence and its result, not its timing at 800 MHz. The fault is one stuck-at-one bit at
address 0, injected in three ways here and in the three fault runs of the design
description. Coupling and address faults are not injected. The backtracking cost is that
of a ray alone with every line cached. A level whose parent misses in the node cache
costs an L1 round trip more, and with other rays in flight the lane interleaves their
visits. Neither is measured here.

Sign-off's bench check at the top (``signoff run signoff/isabelline_rtu.toml --only bench``)
passed on 5f3050f with 16 of 16 items, among them the ``overflow`` run with the
backtracking cost (``bench_backtrack_level_cycles=37``). The twelve runs took 30.9 s of
simulation together, against 20.6 s on 7781952, on a machine busy with other jobs. The
lane's bench check, the mutants, coverage and gate-level simulation were not run on the
new bench.
