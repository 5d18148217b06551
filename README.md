# Isabelline-RTU

Isabelline-RTU is the ray traversal tile of a mobile GPU's ray-tracing core, one per shader
core. Four traversal lanes of 64 rays each walk a compressed four-wide bounding-volume
hierarchy, served through a 4x4 crossbar by a four-bank node cache that fills from the L1,
and hand hit leaves to the primitive unit. The tile is built in ASAP7 at 800 MHz in three
levels with 28 SRAM macros: the lane (`rtu_lane`, placed four times), the node cache
(`rtu_node_cache`) and the top (`isabelline_rtu`) with ray dispatch, the AXI4-Lite
registers and the BIST controllers.

**The design is not signed off.** The RTL is frozen at b55aced. No level has passed
sign-off, and the release run (`make signoff`) has not been made. The kit's SRAM macros
have typical-only timing views, so every timing figure below is an estimate.

<img src="runs/isabelline_rtu_routed.png" width="480" alt="routed top, seventh build">

The routed top of the seventh build (6c096c1): the west strip, the lane column, and the
node cache at the east edge.

## Targets and results

Run records are cited by title and section, each with the commit that gave the figure.

| target | specification | measured | status | run record, commit |
|---|---|---|---|---|
| node visits per cycle, workload | at least 1.0 | 1.008 while the tile is full, 0.929 over the whole run | met | Sustained node visits per cycle, b55aced |
| node-cache hit rate, workload | 90 to 95% | 92.42% while the tile is full, 93.02% over the whole run on 9791b6d | met | the same |
| node-cache hit latency | at most 7 cycles | 7 | met | node-cache bench `+test=latency`, 46bf381 |
| BIST of all 28 macros | at most 10,000 cycles | 1,301 | met | top bench `+test=bist`, 9791b6d |
| cells at synthesis | lane 67,000 planned and 134,000 at most, node cache 42,000, top's own 18,000 | 67,222, 36,552 and 10,926 | met | Lane on the frozen RTL (4bec0e2), `make LEVEL-synth` (46bf381) |
| die area | top 236,938 um2 (596.16 by 397.44 um, 3:2), lane 24,612 um2 (271.296 by 90.72 um), node cache 65,692 um2 (172.8 by 380.16 um) | the same | met, not yet judged as goals | recorded by Full sign-off of the seventh build (6c096c1), Sign-off of the lane with clock clusters (167db5c), Full sign-off after the ECO stage (9fa28e5) |
| starting utilization | lane 54%, node cache 48% | 53.7% and 28.8% | node cache missed (DR15) | Lane on the frozen RTL, Node cache at the crossbar's width, 4bec0e2 |
| plain top channels | at most 12 um | central 10.4 um, middle 12.96 um | middle channel missed, listed | Top through scan and clock tree, Fourth build, 51693ea |
| placed WNS at SS | no worse than -63 ps | lane +1.0, node cache +3.9, top +54.1 ps | met | Runs, 4bec0e2 and b2dec04 |
| pin edges, layers | as specified | sign-off's routing check passes at every level | layers met, pin sides in no record | the runs below |
| setup and hold at SS and FF, both modes, port budgets included | no negative slack | lane -35.1 ps setup and -0.2 ps hold, node cache -15.2 and -9.2 ps, top on the partitions' views met, flat -9.1 ps setup inside lane 2 | missed | Sign-off of the lane with clock clusters (167db5c), Second ECO round (8e1d501), Full sign-off of the seventh build and Project checks, Seventh build of the top (6c096c1) |
| slew (320 ps), capacitance, fanout | sign-off's | lane passes, node cache 4 pins up to 324.6 ps, top 4 pins up to 369.1 ps | missed | the same |
| clock-pin slew, port skew, routing, DRC, LVS | sign-off's, clean | pass at every level (the top's DRC on 480 of 2,400 windows) | met | the same |
| clock insertion and skew across the levels | at most 595 and 100 ps | routed seventh build: flat at SS 566.3 to 682.5 ps and 116.2 ps, `axi_clk` 596.0 ps. H-trees at every level, at the clock tree stage with estimated wires: flat 515.8 to 571.1 ps and 55.3 ps at SS, 351.4 to 400.5 ps and 49.1 ps at FF | missed on the routed top; met at the clock tree stage, not yet routed | Project checks, Seventh build of the top (6c096c1); Partition H-trees, Top on the trees' early views (8ea49ce) |
| SLVT cells | at most 35% | flat 12.6%, lane 12.3%, node cache 11.9% | met | the same (6c096c1), Lane on the frozen RTL (4bec0e2), Node cache at the crossbar's width (9be697f) |
| static IR drop | 3% per rail, 1% in each partition and 2% at the top | node cache 0.97% and 0.93%, lane passes, top passed on the sixth build fed over every M9 strap | top open | Full sign-off after the ECO stage (9fa28e5), Sign-off of the lane with clock clusters (167db5c), Sign-off of the sixth build (b12097f) |
| test logic on macro paths | at most one mux ahead of a macro input | one 2:1 mux in each macro wrapper (Test, Macro wrappers) | not measured | none |
| scan chains | every flop on a chain inside its partition, at most 800 flops | 102 chains of 141 to 675 flops (fifth build) shift as mapped | met on the sixth build, unfinished on the seventh | Project checks, Sixth build of the top, b12097f |
| mutants caught | 26 of 30 and 14 of 20 | top 30 and 20, lane 27 and 20, node cache 29 and 20 | met | `signoff run --only bench,mutants`, 7aa7a9d and 0c0674b |
| line and branch coverage | 90% | top with the partitions 98.9% and 98.0%, node cache 100% and 100% | met | `signoff run --only coverage`, 9f18ae5 and 46bf381 |

## Open items

signoff/pending lists each miss with its figure and cause.

- Lane: setup at `disp_valid`, where a delay cell of the ECO stage took the margin, and 0.2 ps of hold (Lane on the frozen RTL).
- Node cache: setup on the BIST command inputs, hold at FF and four slew pins (Node cache at the crossbar's width, Second ECO round).
- Node cache: starting utilization, since its width follows from the crossbar (DR15).
- Top: four slew pins on repeaters that the ECO stage made (Top through scan and clock tree, The slew misses traced).
- Top: power and IR drop did not run on the seventh build (Full sign-off of the seventh build).
- Top: the middle channel is 12.96 um wide, over the 12 um limit.
- Flat: setup inside lane 2, clock insertion and skew (Project checks, Seventh build of the top).
- The top still takes the lane of 4bec0e2 and the node cache of 9fa28e5, so its levels check is open.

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
| `make signoff` | the release run: the two partitions side by side (`SIGNOFF_JOBS`, default 2), then the top, at one pinned `FLOW_THREADS` (default 8). It refuses trial settings, keeps every current stage, then runs `signoff run` at each level and the project's own checks (hours, outside CI) |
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
