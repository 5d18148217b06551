Node cache from placement to detailed routing
=============================================

The node cache of commit 46bf381 (reset registered at its input) was taken from its
placement through scan insertion, the clock tree, global routing and six passes of
detailed routing, with the stages that ``flow/flow.mk`` now names (``rtu_node_cache-scan``,
``-cts``, ``-groute``, ``-route``), at 8 threads. It did not reach ``final.odb``, so no
sign-off run beyond ``--early`` was made.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - TNS
     - hold (ps)
     - overflow
     - DRC
     - time
   * - ``7_place``
     - -2.2
     - -2.2 ps
     - not judged
     - 4.7% of placement tiles
     - not run
     - 8.5 min from synthesis
   * - ``8_scan``
     - -53.6
     - -122 ps
     - not judged
     -
     -
     - 1 min
   * - ``9_cts``
     - +1.1
     - 0
     - SS +2.6, FF -8.7
     -
     -
     - 4 min
   * - ``10_groute``, before repair
     - -289
     - -12.8 ns
     -
     - 0
     -
     - 18 min
   * - ``10_groute``, after repair
     - -109.6
     - -347 ps
     - SS -0.8, FF -18.3
     - 0
     -
     - 40 min in all
   * - ``11_route``, stopped after six passes
     -
     -
     -
     -
     - 43,114, 19,335, 17,943, 7,856, 6,756, 5,862
     - 28 min for the first pass, then 10 to 14 min a pass

Scan
----

odb would not swap a ``DFFHQN`` for an ``SDFH`` in place, because their pins differ
(ODB-0045), so each flop is rebuilt under its own name. 8,626 flops went onto 14 chains of
616 or 617, all on ``clk``, each running out from the scan-port edge and back. The first
insertion left ``scan_en`` unbuffered, because repair leaves nets under case analysis
alone, and global routing ran for over 20 minutes on its 8,629-pin net before it was
stopped. Lifting the case during repair added 292 buffers, and the largest net fell to
64 pins. The scan shift check (Project checks) passes through all 14 chains on ``8_scan``
and ``9_cts``.

Clock tree
----------

Of five settings tried, clusters of 30 registers within 60 um and buffers at most 80 um
apart gave the tightest spread. Macro clock pins hung on a leaf net arrived up to 380 ps,
against 280 to 300 ps at the registers, so each macro clock pin now gets its own copy of
the nearest ungated leaf buffer and arrives at 285 to 338 ps. Registers arrive at 251 to
340 ps at SS (mean 291 ps, spread 89 ps) with placement estimates, which the clock check
(Project checks) also measures, with 9.6% SLVT cells. With global-route parasitics the mean
arrival is about 363 ps. Either figure is well above the 200 ps that Clock and power
gives a partition, and a 300 ps trunk on top of it would exceed the 595 ps limit, so the
split of the insertion budget between the levels is open. Allowing the kit's delay cells
in hold repair cut the hold buffers from 4,026 to 560.

Global routing and finding DR8
------------------------------

With the platform's usual reserve of a quarter of each layer's tracks, 7,782 tiles
overflowed (11,303 in all after five iterations). They lie in the crossbar (x below 70 um,
y 60 to 120 um) and beside the west data macros of banks 1 and 2 (1,346 and 2,236 tiles).
With a tenth reserved, global routing ended without overflow after 30 iterations, and
that is the run recorded above. The demand of DR8 is therefore not met by this floorplan:
the wires pass, but only with too little room for detailed routing.

Setup fell from -289 ps before repair to -110 ps after. The worst paths leave output-port
registers whose ``QN`` also drives a scan wire of 22 to 47 fF. Scan insertion now adds a
buffer beside the flop for any scan load more than 15 um away, which was not yet routed.

Detailed routing
----------------

The violations fell by about 13% a pass after the third, at 10 to 14 minutes a pass, and
the run was stopped after the sixth with 5,862 left. The cause is the routing demand of
the crossbar column, which is a quarter of the core's width. The next run widens that
column, or lowers the placement density there, and starts again from the floorplan.

Crossbar width trial
--------------------

The same netlist was placed again with the crossbar column at 35% of the core's width
instead of 25% (``CROSSBAR_SHARE=0.35``, commit a21ddd5, scratch build folder, 8
threads), and both clock-tree databases were routed globally with the platform's quarter
of the tracks reserved and five congestion iterations (the trial script reads the
level's settings and changes only the reserve).

.. list-table::
   :header-rows: 1

   * - figure
     - crossbar 25%
     - crossbar 35%
   * - overflowed tiles, all
     - 7,700
     - 3,558
   * - beside bank 1's west data macro
     - 1,345
     - 409
   * - beside bank 2's west data macro
     - 2,164
     - 899
   * - beside bank 0's west data macro
     - 19
     - 409
   * - WNS at SS after detailed placement (ps)
     - -2.2
     - -99.5
   * - WNS at SS after the clock tree (ps)
     - +1.1
     - -34.1
   * - hold at FF after the clock tree (ps)
     - -8.7
     - -18.8

The wider column halves the overflow, but the worst paths then run from the BIST fail
flags in the collars of the east data macros to ``bist_fail`` on the south edge
(-99.5 ps at placement), because the bank logic sits further east. Those flags change only
at the end of a BIST run, so a register by the pins would take them off the critical
paths. Neither change is in the flow's default yet, and detailed routing was not run on the
wider column.

Not run: ``final.tcl`` and ``gds.tcl`` on a routed database (both were tried only on a
copy of the global-routed one, where extraction had no wires to read), the views from a
routed database, and every sign-off check after placement.

Crossbar at 40% of the core
---------------------------

The node cache with its BIST fail register was taken again from synthesis with the
crossbar column at 40% of the core and the platform's quarter of the tracks held back
(``make rtu_node_cache-groute``, 6 threads).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - TNS (ns)
     - hold, SS and FF (ps)
     - overflow
   * - ``7_place``
     - -14.2
     - -0.03
     - not judged
     -
   * - ``8_scan``
     - -21.2
     - -0.18
     - not judged
     -
   * - ``9_cts``
     - +0.5
     - 0
     - +16.7 and -10.0, 1,524 hold buffers
     -
   * - ``10_groute``, before repair, a quarter held back
     - -382.3
     - -11.7
     -
     - 626 tiles after 30 iterations

The 626 tiles lie beside the pins of the west data macros, most of them horizontal (395
beside bank 0's). The crossbar column itself no longer overflows. The repair after global
routing was stopped after two and a half hours: ``repair_design`` took 45 minutes with
global-route parasitics, and ``repair_timing`` ran for over 40 minutes without finishing
its first report line. A trial on the same clock-tree database at 2 threads with a fifth
of the tracks held back and ten iterations left 135 overflowed tiles and -46.0 ps before
repair (-0.80 ns TNS): with a quarter held back, detours lengthened the crossbar's wires.
The node cache now holds back a fifth, with ten iterations.

First pass through routing
--------------------------

The same clock-tree database was then routed globally with a fifth held back and ten
iterations, without the repair after global routing, and detailed routing was stopped after
seven passes (``FIRST_PASS=1 make rtu_node_cache-groute`` at 4 threads, then
``ROUTE_ITERATIONS=6 make rtu_node_cache-route`` and ``make rtu_node_cache-final`` at 8),
so that the level would reach a routed database, GDS and views in the time left.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
     - TNS (ns)
     - hold, SS and FF (ps)
     - overflow or violations
   * - ``10_groute``, no repair
     - -46.0
     - -0.80
     - -47.0 and -74.3
     - 135 tiles
   * - ``11_route``, seven passes
     -
     -
     -
     - 27,180, 7,126, 6,210, 1,097, 480, 350, 278
   * - ``final``, extracted
     - -128.0 (TT +12.2, FF +70.5)
     - -2.64
     - -34.5 and -56.9 (TT -48.3)
     - 278 router violations left

Detailed routing took 64 minutes (11:50 to 12:54), and the antenna check found none. The
routed node cache has 833,544 um of wire and 680,077 vias; the final stage reports 19,877 um2
of cells, 51% of the core, and a worst clock-pin slew of 71.2 ps over the corners loaded.
The project's clock check on the final netlist puts the registers and macro clock pins at
296 to 439 ps at SS and 173 to 308 ps at FF, a skew of 142.8 and 134.3 ps, over the 100 ps
limit (9.8% of cells SLVT). The scan check shifts all 14 chains of 617 flops on the final
netlist, and the scan map finds 8,638 of 8,638 flops on chains.

Sign-off run
------------

``signoff run signoff/rtu_node_cache.toml -j 4`` on the routed node cache took 37 minutes
and ended SIGNOFF FAIL with 21 checks passed, among them size (36,414 cells), bench,
coverage, mutants, gatesim, equiv, crossings, drc (on 84 of 420 windows), power (72.0 mW),
goals (hit latency 7 cycles) and the constraint checks. It failed:

* routing: 22 of the router's rule classes, where it was stopped after seven passes, in
  front of the pins of bank 1's west data macro (x = 72 to 76 um, y = 127 to 134 um);
* lvs: 44 shorts from the same violations;
* slack: setup -128.0 ps at SS into the L1 request address and -57.8 ps at lane 2's
  response outputs; hold down to -52.5 ps at FF (764 endpoints, the fill data into the
  data macros), with no repair after global routing;
* electrical: 627 pins over the 320 ps slew limit at SS, for the same reason;
* clocks: clock-pin slew 67.5 ps at TT against 60 ps, and two fill-beat port registers 70.6
  ps from the port registers' mean against 62.5 ps;
* ir: 1.15% on VDD and 1.17% on VSS at bank 2's tag macro, against the partition's 1%;
* structure: the L1 address's six zero bits, now listed under ``[[allow]]`` (a
  structure-only run then passed);
* record: no row in ``runs/signoff.csv``.

Each miss is in ``signoff/pending`` with its figure.

