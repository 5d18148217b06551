ECO stage on the routed lane
============================

The ECO stage repairs hold, slew and clock-pin slew on a routed level and routes again only
the nets that its edits touch. It runs between detailed routing and the final stage in two
sessions. ``flow/eco.tcl`` reads ``11_route.odb`` with the parasitics extracted from it, makes
the edits, legalizes the new and resized cells with every other cell locked, removes the
wires of the nets whose pins changed or moved, routes those nets globally, and writes
``12_eco.odb``. ``flow/eco_route.tcl`` routes them in detail and writes ``13_eco_route.odb``,
which the final stage fills, extracts and streams. The stage was developed on the routed
lane of commit 46364e1 with ``FLOW_THREADS=4 make rtu_lane-eco``, in a scratch checkout whose
final stage read ``13_eco_route.odb``. Because of the setup loss below, ``make LEVEL-eco``
runs the stage on its own and the final stage still reads ``11_route.odb``.

The earlier attempt
-------------------

The first post-route repair of the lane extracted the routed database, repaired it and
removed the wires of 672 touched nets in one session. The detailed router then reported
2.6 million violations at 90% of its first pass and was stopped. Its own route of the whole
lane had left 27,429 after the first pass.

The extraction was the cause. ``extract_parasitics`` rewrites the wiring of every net as
ordered paths and drops the router's patches. The routed lane written as DEF in one session
before and after extraction shows it:

.. list-table::
   :header-rows: 1

   * - ``11_route.odb`` as DEF
     - wire and via segments
     - patch rectangles
   * - before ``extract_parasitics``
     - 1,752,841
     - 135,972
   * - after ``extract_parasitics``
     - 185,826
     - 1,027

The router takes every net that has wires as routed, and its first three passes route only
the others. Every missing patch, however, is a violation that it must repair, and the later
passes rip up the nets around each violation, so that the whole lane was routed again. The
final stage already writes its database before it extracts, for the same reason.

The ECO stage therefore extracts in a session of its own (``parasitics/11_route.spef``), and
the repair session reads that file for each corner and keeps the router's wires as they were.
The database had the global router's guides throughout, and ``global_route
-start_incremental`` comes before the first edit, so the guides of the touched nets were
written again at ``-end_incremental``. A scratch copy named ``11_route.odb`` under the
earlier attempt's folder is byte for byte the global-routed ``10_groute.odb``, which has
guides and no wires, so a router run on that copy would also route every net.

The first trial of this stage routed in the repair session, with three corners' parasitics
loaded. Its first pass routed only the touched nets (238 violations at 30%), but the session
grew to 15.9 GB, more than a run on this machine may take, and it was stopped. The detailed
route now runs in a session of its own without timing views. There the router alone grew
from 2.0 GB after track assignment to about 11.5 GB during its first pass. The second trial
left 2,741, 83 and 42 violations after its first three passes and was stopped at 12.3 GiB as
its fourth began. A third, with ``MALLOC_ARENA_MAX=1``, was stopped in pin access, which ran
at less than half the speed. The run below stopped the router after three passes
(``ROUTE_ITERATIONS=2``), which stay under 12 GiB.

Edits
-----

The repair session loads the SS, TT and FF corners, reads the extraction for each, and then
makes these edits.

.. list-table::
   :header-rows: 1

   * - edit
     - cells
   * - clock leaf nets with register clock pins over 60 ps at any corner get a second
       buffer for the loads within 15 um of the slow ones
     - 2 buffers
   * - ``repair_design`` with 10% slew and capacitance margins
     - 16 buffers, 21 resized
   * - ``repair_timing -hold`` with the flow's 10 ps margin, delay cells allowed
     - 149 buffers
   * - a delay cell in front of the failing loads of each net that still misses hold, grown
       from ``HB1xp67`` to ``HB4xp67`` while hold is short of the margin and setup stays
       positive
     - 341 delay cells

``repair_timing -hold`` found 2,101 endpoints and stopped with RSZ-0064 at -36.3 ps, the
node buffer's registers behind their clock gate, although those paths have 111 ps of setup
slack at SS. The delay cells mend what it leaves. In all, 529 cells are new or changed, and
1,047 nets lose their wires and are routed again.

Results
-------

Figures after the stage come from ``FLOW_THREADS=4 ROUTE_ITERATIONS=2 make rtu_lane-eco`` and
``make build/rtu_lane/final.odb``, measured in OpenSTA on the final netlist with the final
stage's extraction, one corner in each session, functional mode. Figures before are the same
measurement on the routed lane without the stage. The sign-off run was not repeated. At four
threads the extraction took 3 minutes, the repair session 9, the route session 53 (20 of them
in pin access, which the router does again for every cell) and the final stage 6.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - hold at SS (ps, failing endpoints)
     - -23.1 (1,636)
     - +23.0 (0)
   * - hold at TT
     - -23.2 (1,739)
     - +11.1 (0)
   * - hold at FF
     - -26.4 (1,818)
     - -3.8 (2)
   * - register clock-pin slew at TT (ps, pins over 60 ps)
     - 68.6 (8)
     - 54.5 (0)
   * - register clock-pin slew at SS
     - 73.4 (18)
     - 56.5 (0)
   * - pins over the 320 ps slew limit at SS
     - 13, worst 408 ps
     - 5, worst 411 ps
   * - setup at SS (ps, failing endpoints, TNS in ns)
     - -127.7 (844, -20.4)
     - -128.2 (2,462, -47.5)
   * - setup at TT
     - -42.3 (2)
     - -44.7 (2)
   * - router violations
     - 0
     - 42 after three passes
   * - wire length (um)
     - 571,189
     - 571,955

The flow's own report of the final stage, with the three corners in one session, gives
hold of +10.4, +4.1 and -3.8 ps at SS, TT and FF, and a worst clock-pin slew of 56.5 ps.

The five pins left over the slew limit are the SE pins of the node-record clock gates'
clones on ``scan_en``, which ``repair_design`` leaves alone because the functional mode holds
``scan_en`` by case analysis. The worst setup path is still ``disp_valid`` into the dispatch
clock gate's enable, which is for the RTL. Setup at SS lost ground at the node buffer's
registers, where 2,182 endpoints now fail. Their delay cells were grown while setup stayed
positive in the repair session, which times the new nets without wires, and the routed wires
then took the rest of the slack. The other new failures are 181 ``disp_q`` and 31 ``dist_data_q``
input registers and 53 in the node test.

The router's 42 violations are shorts and spacing on M2, M3 and M5 and cut spacing on V5.
The antenna check found none.

Open points
-----------

* The growth of the delay cells must keep a setup margin of its own (40 ps at SS, the
  setup uncertainty, is a first choice) in place of a positive slack, and the stage must be
  run again and measured. Until then it trades the hold misses for setup misses at SS.
* The router stopped after three passes with 42 violations, because a fourth pass took the
  session over 12 GiB at four threads. Run to convergence, it needs about 13 GB.
* The SE pins of the five clock-gate clones on ``scan_en`` stay over the slew limit and need a
  buffer placed by hand, since the repair leaves nets under case analysis alone.
* Two hold endpoints at FF miss by up to 3.8 ps.
* The shift mode, the sign-off run and the GDS of this database were not run, and the stage
  was not tried on the node cache or the top.
* The views of the lane must be written again from the new final database.
