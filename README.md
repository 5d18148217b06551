# Isabelline-RTU

Isabelline-RTU is the ray traversal tile of a mobile GPU's ray-tracing core, one per shader
core. Four traversal lanes of 64 rays each walk a compressed four-wide bounding-volume
hierarchy, served through a 4x4 crossbar by a four-bank node cache that fills from the L1,
and hand hit leaves to the primitive unit. The tile is built in ASAP7 at 800 MHz in three
levels with 28 SRAM macros: the lane (`rtu_lane`, placed four times), the node cache
(`rtu_node_cache`) and the top (`isabelline_rtu`) with ray dispatch, the AXI4-Lite
registers and the BIST controllers.

**The design is not signed off.** The RTL was mended after the second release build for four faults that directed tests found (a node-cache livelock on a crowded set, read data across core reset, a stray distance taken for a waiting record, a ray taken as core reset acts; 8588621, run records, RTL mend after the second release build), and the benches test each. The seventh release build of that RTL (Seventh release build, flow of 3796cb5), from an empty build folder, finished both partitions. The lane passes sign-off (SIGNOFF PASS, setup +2.9 ps, hold +9.4 ps). The node cache now meets setup, since its ECO stage takes a repeater out of the BIST command input path and delays the clock of two BIST collar registers (DR19). Its sign-off fails on one open net and on one slew pin: the open net is a repeater that the ECO stage put back on that path before the incremental global route opened, and the flow now puts it back inside the route (3db373f), but the node cache has not been laid out again with it; the slew pin is 326.4 ps against 320 ps on a register fed by bank 3's low data macro. Both partitions miss their own clock windows, the lane's by up to 11 ps. The top reached detailed routing on the partitions' plan views; after 18 passes its router still left between 401 and 481 violations in the last five, mostly shorts on M2 to M6, and it was stopped unfinished. The last finished layout of the top is therefore still that of the second release build, of ca1fda3, whose RTL is the one before the mend, so the four faults stay open until the top is laid out again. The figures below that name the second release build are from the RTL before the mend. On the second release build,
whose inputs are those of ca1fda3 (Second release build), the lane and the node cache pass sign-off (SIGNOFF PASS, the lane also with `--release`),
and the project's flat timing, flat clock tree, scan shift and four-state checks pass across
all three levels. The top meets setup and hold in sign-off (+60.4 and +7.5 ps) and DRC, LVS and the levels check pass, but it is SIGNOFF FAIL: it misses slew at
three pins on nets across lane 3, its IR drop fed at the bumps (5.35% on `VDD`, 10.31% on
`VSS`, against 2%), and one spacing rule at the node cache's edge. The node
cache misses its own clock window by 0.4 ps at SS and 2.3 ps at FF. The kit's SRAM macros
have typical-only timing views, so every timing figure below is an estimate.

<img src="runs/isabelline_rtu_routed.png" width="480" alt="routed top, release build">

The routed top of the release build: the west strip, the lane column, and the node cache
at the east edge.

## Targets and results

Run records are cited by title and section, each with the commit that gave the figure.

| target | specification | measured | status | run record, commit |
|---|---|---|---|---|
| node visits per cycle, workload | at least 1.0 | 1.001 while the tile is full, 0.934 over the whole run | met | RTL mend after the second release build, 9cd4b41 |
| node-cache hit rate, workload | 90 to 95% | 92.42% while the tile is full, 92.73% over the whole run | met | the same |
| node-cache hit latency | at most 7 cycles | 7 | met | RTL mend after the second release build, `make bench-records` on a33bf11 |
| BIST of all 28 macros | at most 10,000 cycles | 1,301, and a stuck bit in one macro reads fail at that macro alone | met | the same |
| cells at synthesis | lane 67,000 planned and 134,000 at most, node cache 42,000, top's own 18,000 | 67,222, 36,552 and 10,926 | met | Lane on the frozen RTL (4bec0e2), `make LEVEL-synth` (46bf381) |
| die area | top 236,938 um2 (596.16 by 397.44 um, 3:2), lane 24,612 um2 (271.296 by 90.72 um), node cache 65,692 um2 (172.8 by 380.16 um) | the same | met, and sign-off's goals pass at the lane and the node cache | Release build, 09b9f30 |
| starting utilization | lane 54%, node cache 48% | 54.6% at the lane's fixed outline with the mended RTL, 28.8% | node cache missed (DR15) | Third and fourth release builds, c9abc3b; Node cache at the crossbar's width, 4bec0e2 |
| plain top channels | at most 12 um | central 10.4 um, middle 12.96 um | middle channel missed, listed | Top through scan and clock tree, Fourth build, 51693ea |
| placed WNS at SS | no worse than -63 ps | lane +1.0, node cache +3.9, top +54.1 ps | met | Runs, 4bec0e2 and b2dec04 |
| pin edges, layers | as specified | sign-off's routing check passes at the lane and the node cache on the release build, and passed at the top on the seventh build | layers met, pin sides in no record | Release build, 09b9f30; Full sign-off of the seventh build, 6c096c1 |
| setup and hold at SS and FF, both modes, port budgets included | no negative slack | lane +5.2 ps setup and +3.7 ps hold; node cache +3.1 ps and +7.3 ps; top +60.4 ps setup and +7.5 ps hold in sign-off on the partitions' views; flat +7.5 ps setup at SS and +8.7 ps hold at FF | met | Second release build, ca1fda3 |
| slew (320 ps), capacitance, fanout | sign-off's | lane and node cache pass; top 3 pins up to 788.7 ps at SS, on nets across lane 3 between the south strip and the channel between lanes 2 and 3 | top missed | the same |
| clock-pin slew, port skew, routing, DRC, LVS | sign-off's, clean | lane and node cache pass; the top's clocks and LVS pass, its routing check finds one M2 spacing violation at the node cache's edge, DRC passes on the 480 of 2,400 windows that it samples | top missed | Second release build, ca1fda3 |
| clock insertion and skew across the levels | at most 595 and 100 ps | flat at SS 484.3 to 578.6 ps and 94.3 ps of skew, at FF 347.9 to 420.6 ps and 72.7 ps; `axi_clk` 502.2 to 511.8 ps at SS | met | Second release build, project checks, ca1fda3 |
| SLVT cells | at most 35% | flat 14.5%, lane 14.2%, node cache 13.4% | met | the same |
| static IR drop | 3% per rail, 1% in each partition and 2% at the top | lane 0.92% and 0.86%, node cache 0.97% and 0.93%; top 5.35% on `VDD` and 10.31% on `VSS`, fed at the bumps | top missed | Second release build, ca1fda3 |
| test logic on macro paths | at most one mux ahead of a macro input | one 2:1 mux in each macro wrapper (Test, Macro wrappers) | not measured | none |
| scan chains | every flop on a chain inside its partition, at most 800 flops | 102 chains at the top's pins, through the lane's 21 chains of 674 and 675 flops, the node cache's 14 of 617 and the top's own of up to 602, shift as mapped | met | the same |
| mutants caught | 26 of 30 and 14 of 20 | top 29 and 20, lane 27 and 20, node cache 30 and 20 | met | `signoff run --only bench,mutants`, 7aa7a9d and 0c0674b (lane), 5f9655a (top and node cache; Verification, Mutants) |
| line and branch coverage | 90% | top with the partitions 98.9% and 98.0%, node cache 100% and 100% | met | `signoff run --only coverage`, 9f18ae5 and 46bf381 |

## Open items

signoff/pending lists each miss with its figure and cause.

- Top: not routed or signed off on the mended RTL. On the seventh release build its detailed route on the partitions' plan views left 9,696 violations after its first pass and 481, mostly shorts on M2 to M6, after its eighteenth, no fewer than after its sixteenth, when it was stopped; their places were not read, since the router writes its report only at its end (Seventh release build). The last finished layout of the top is the second release build's, of ca1fda3, with the RTL before the mend. Its power grid has a strap of each rail every 6.25 um on M8 and M9, and a ring of routing obstruction around each partition; neither is yet measured (design review, DR30 and DR31). The rows below that name the second release build were not measured again.
- Node cache, seventh release build: one open net, `net1179213525`, the output of a repeater that the ECO stage put back before the incremental global route opened; the flow now puts it back inside the route (3db373f), not yet laid out. One slew pin, 326.4 ps at SS against 320 ps, on a register fed by bank 3's low data macro; not traced. The ECO stage's clock buffer in front of bank 3's collar register is not checked against the clock window.
- Top: one of the mutants in the top's draw survives (29 of 30), a fault of bank 2's woken-request compare that changes only when rays end; the node cache's bench catches it (Verification, Mutants).

- Top: slew at 3 pins, up to 788.7 ps at SS, on nets across lane 3 between repeaters in the 4.32 um channel between lanes 2 and 3 and repeaters in the south strip (Second release build). The global router had routed them on M5 inside the lane, since with M7 at the top of its range it closed M7 over every partition; M8 now stands in its range with no capacity (design review, DR29), measured only at global route.
- Top: static IR drop fed at the bumps, 5.35% on `VDD` and 10.31% on `VSS` against the top's 2% share, over 2% at the partitions' supply pins across the middle of every lane; the cause was not traced (Second release build).
- Top: one spacing violation, found by sign-off's routing check and in the router's report, between the net of an ECO repeater placed 2.3 um from the node cache and the node cache's edge; the stage that routes it again left it (Second release build).
- Both partitions miss their own clock windows (250 to 315 ps at SS, 170 to 215 ps at FF): the lane 269.3 to 323.0 and 188.8 to 226.2 ps, the node cache 244.4 to 316.4 and 172.2 to 222.0 ps (Seventh release build). The flat clock targets were met on the second release build and are not measured on the seventh.
- Node cache: the BIST command inputs' register stage in each bank is not built (DR19); on the seventh release build their paths meet setup through the ECO stage's repeater removal and clock buffers.
- Node cache: starting utilization, since its width follows from the crossbar (DR15).
- Top: the middle channel is 12.96 um wide, over the 12 um limit.

## Tools

The machine's `signoff` command is the project's sign-off (`signoff help`). The flow also
needs Yosys with `read_slang`, OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog,
KLayout with its Python module (`$PYTHON_EXE`, for the GDS and the layout pictures),
Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` also needs rumur, from Debian's packages.

## Commands

| command | what it does |
|---|---|
| `make ci` | the model's self-test, sign-off's lock, design, bench, mutant and coverage checks at every level, the lane through global placement with its checks, `signoff run --early` at every level and the floorplan check. 20 minutes on a clean checkout of 24cc067 before coverage. With coverage the top's set took 15:00 at `-j 4` on bf725e1, and coverage alone 1:44 (lane), 0:35 (node cache) and 2:01 (top) |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs the Murphi models (outside CI) |
| `make place` | synthesis, floorplan, power grid, pins and placement of every level |
| `make LEVEL-route`, `make LEVEL-final` | scan, clock tree, global and detailed routing, then the final database and GDS of a level through its ECO stage (`make LEVEL-eco`). Trial settings: `FIRST_PASS=1` leaves out the repair after global routing, `ROUTE_ITERATIONS=N` stops the router after N passes, `ROUTED_STAGE_LEVEL=11_route` (for example `ROUTED_STAGE_rtu_lane=11_route`) finishes from detailed routing |
| `make LEVEL-views`, `make runs/LEVEL_routed.png` | a level's views, each corner in its own OpenROAD run, and its routed picture |
| `make flow-status` | each flow stage (of one level with `LEVEL=`) as current or why it would run. A stage reruns only when what it reads changes: its scripts, the level's RTL and constraints, its settings with `FLOW_THREADS` among them, the kit, the tool version or a stage before it. Dates don't count, so a new checkout with the build folder kept rebuilds nothing |
| `make signoff` | the release run: the two partitions side by side and the top beside them on their plan views from their clock-tree stage (`SIGNOFF_JOBS`, default 3; Floorplan, Views), at pinned thread counts (`FLOW_THREADS`, default 6, for the partitions; `FLOW_THREADS_isabelline_rtu`, default 4, for the top). It refuses trial settings, keeps every current stage, then runs `signoff run` at each level and the project's own checks (hours, outside CI). On the first release build each partition took about 95 minutes from synthesis to views, side by side, and the top 95 minutes more; on the second, the partitions from their ECO stage took 35 minutes and the top from its floorplan about 155 (its ECO route 52 minutes, the stage that routes violating nets again 30). On the sixth, from an empty build folder, the partitions took 3 hours from synthesis to their final databases side by side, and the top reached global route on their plan views 40 minutes after synthesis began. The lane's sign-off takes about 45 minutes at `-j 3`, the node cache's about 55, and the top's over two hours at `-j 8` with a main process of 17.4 GB and children up to 9.2 GB; on the first release build it was stopped at 27.5 GB beside other runs, so it needs the machine to itself |
| `make handoff` | hand-off views of every level from the final databases (GDS, LEF, Liberty, netlist, SPEF, SDC) into `build/handoff`, with a manifest |
| `make bist-map` | `runs/bist_map.csv`, the map of macros to BIST controllers, from the RTL |
| `make checks` | the project's own checks: four-state reset, scan shift, clock tree and flat timing (Project checks) |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (reStructuredText), interface, traversal rules, partitions, test, floorplan, verification plan, project checks, design review, integration notes and release notes |
| `rtl/` | SystemVerilog: `common/` (macro wrappers, BIST collar, clock gate), `lane/`, `node_cache/`, `top/` |
| `tb/` | the top and node-cache benches, the lane bench (`tb/lane/rtu_lane_tb.sv`, run `woken_order`, the directed test of design review DR14), unit benches, and behavioural models of the kit's macros |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `tests/cases/` | the test inputs that the model generates |
| `murphi/` | Murphi models of the node cache's protocol and bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library (synthesis, floorplan, power grid, pins, placement, scan, clock tree, routing, ECO, final database, GDS, views) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for sign-off, written by `scripts/design_json.py` |
| `scripts/` | the project's own checks, the scan-chain and BIST maps, the hand-off, the flow's stamps, the floorplan check and the layout pictures |
| `runs/` | the run table, run records, sign-off figures, maps and layout pictures |
