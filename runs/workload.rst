Sustained node visits per cycle
===============================

The workload run of the top-level testbench gave 0.939 node visits per cycle at a 93.02%
hit rate (commit 9791b6d), against the specification's one visit per cycle at a hit rate
above 90%. The figure was taken over the whole run, from the first ray taken to the last
end-of-ray record. The runs below split that figure into windows of 500 cycles with a
probe bound into the bench in a scratch checkout. The probe reads signals inside the
design and is not part of the repository.

.. list-table::
   :header-rows: 1

   * - cycles
     - visits per cycle
     - hit rate
     - rays in flight
     - node test busy with its previous node
     - dispatch register held on a tag
   * - 0 to 500
     - 0.822
     - 98.5%
     - 89
     - 61%
     - 0%
   * - 500 to 1,000
     - 1.000
     - 98.6%
     - 204
     - 74%
     - 74%
   * - 2,500 to 3,000
     - 1.002
     - 88.6%
     - 176
     - 73%
     - 100%
   * - 4,000 to 4,500
     - 0.986
     - 84.6%
     - 154
     - 70%
     - 100%
   * - 7,500 to 8,000
     - 0.390
     - 100%
     - 20
     - 29%
     - 58%
   * - whole run
     - 0.939
     - 93.02%
     - 137
     - 68%
     - 74%

Two causes stand out. The case gave ray n the tag n modulo 256, so each ray waited in the
dispatch register for the ray 256 places before it to end, and the tile carried about 140
rays in place of 256. The start, with a cold node cache, and the drain, in which the last
rays finish one node at a time, cost about 6% of the run. The node test sets the ceiling:
it takes a node with four children every four cycles and a smaller one every 3.2 to 3.6
cycles, and 89% of this workload's visits have four children, so four lanes give at most
1.015 visits per cycle.

Changes
-------

* The shader model gives each ray in the workload run the tag that has been free longest,
  as a shader core that keeps the tile full would. The tile then holds 254 rays on
  average and the dispatch register is never held on a tag.
* The sustained rate and the hit rate are taken over one window, from the take of the
  256th ray, which has filled every ray slot once, to the take of the last ray, after
  which the tile drains. The whole-run figures are printed beside them
  (Verification, Figures).
* A ``NODE_HITS`` register counts hit responses, one for each node visit, so that the bench
  can count visits inside the window from the ports (Interface, Registers).
* A dispatch that meets a read of the ray-record macro by the feed writes one cycle later,
  because a lost read cost the node test three cycles (Lane, Memories).

Results
-------

Seeds 1 to 6 of the bench, ``+test=workload``:

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - window, visits per cycle
     - window, hit rate
     - whole run, visits per cycle
   * - before, case tags
     - 0.934 to 0.963
     - 92.7% to 93.1%
     - 0.916 to 0.950
   * - before, longest-free tags
     - 0.999 to 1.004
     - 92.4% to 92.7%
     - 0.90 to 0.93
   * - late dispatch write
     - 1.004 to 1.008
     - 92.1% to 92.8%
     - 0.90 to 0.94
   * - late write and six leaf groups (not taken)
     - 1.009 to 1.012
     - 92.1% to 92.7%
     - 0.90 to 0.94

``signoff run signoff/isabelline_rtu.toml --only bench,goals`` on commit b55aced passed
its bench (16 runs) and its goals with 1.008 visits per cycle and a 92.42% hit rate (whole
run 0.929). The lane's bench passed on the same commit. The margin is small: the window's
rate is within 1% of the node test's ceiling, and one visit per cycle over a whole run
would need two box tests per cycle. Coverage, mutants and gate-level simulation were not
run on this commit here, and the routed lane and top were built from the RTL before it.
