# Isabelline-RTU

Isabelline-RTU is the ray traversal tile of a mobile GPU's ray-tracing core, one per shader
core. It takes rays from the shader core, walks a compressed four-wide bounding-volume
hierarchy held in the L1 with four traversal lanes of 64 rays each, hands hit leaves to the
primitive unit and takes back closest-hit distances. It is built in ASAP7 at 800 MHz in three
levels: the lane partition (`rtu_lane`, placed four times), the node-cache partition
(`rtu_node_cache`, four banks behind a 4x4 crossbar) and the top (`isabelline_rtu`), with 28
SRAM macros.

The design is not signed off. The RTL is frozen (b55aced), and the benches, reference model
and node-cache protocol models are complete and pass. The lane, rebuilt on the frozen
RTL with a clock buffer for each cluster of its small clock gates' registers and an ECO
stage that clears the signal wires first (167db5c), passes 26 sign-off checks and misses
slack alone: -35.1 ps of setup at SS at five endpoints and -0.2 ps of hold at FF at one.
The top is still built on the lane of 4bec0e2. The node
cache takes the width that its crossbar needs (DR15), routes clean, and passes sign-off's
routing, DRC, LVS and IR checks and meets the clock-pin slew limit after its second ECO
round; it misses up to 15 ps of slack and the slew limit at four pins. The top's seventh build routes clean with the clock trunk at the plain width
and finishes through an ECO stage; with the partitions' views it meets setup, hold, port
skew and the clock-pin slew limit in sign-off, and four pins miss the slew limit. Its full
sign-off run finds no DRC marker on the 480 windows that it checks, so the trunk's new rule
answers the sixth build's two markers; power and IR drop could not run on it, because the
partitions' build folders that it linked to were deleted by mistake during the run. On the
seventh build
the project's flat timing check meets hold everywhere and misses setup by 9.1 ps inside
lane 2, and its flat clock check fails on insertion and skew (see below).

![routed top](runs/isabelline_rtu_routed.png)

## Targets and results

| target | specification | measured | commit and run |
|---|---|---|---|
| node visits per cycle (workload) | at least 1.0 | 1.008 over the window in which the tile is full, 0.929 over the whole run | b55aced, top bench `+test=workload`, runs/workload.rst |
| node-cache hit rate (workload) | 90 to 95% | 93.02% | 9791b6d, top bench `+test=workload` |
| BIST, all 28 macros | at most 10,000 cycles | 1,301 cycles | 9791b6d, top bench `+test=bist` |
| node-cache hit latency | at most 7 cycles | 7 | 46bf381, node-cache bench `+test=latency` |
| lane cells | 67,000, measured at the first synthesis with `BOX_TESTS_PER_CYCLE` at 1; sign-off's ceiling 134,000 | 67,222 at synthesis | 4bec0e2, sign-off's size check, runs/lane_frozen_rtl.rst |
| node-cache cells | 42,000 | 36,552 at synthesis | 46bf381, `make rtu_node_cache-synth` |
| top cells, own logic | 18,000 | 10,926 at synthesis | 46bf381, `make isabelline_rtu-synth` |
| placed WNS at SS | no worse than -63 ps | lane +1.0, node cache +3.9 (172.8 um), top +54.1 | 4bec0e2 and b2dec04, runs/runs.rst |
| outline and starting utilization | 3:2 die; lane 54%, node cache 48% | die 596.16 by 397.44 um; lane 53.7%; node cache 28.8% (missed, DR15) | b2dec04, Specification, RTL freeze and outline |
| mutants caught | 26 of 30 and 14 of 20 | top 30 and 20, lane 27 and 20, node cache 29 and 20 | 7aa7a9d for the top and lane (`signoff run --only bench,mutants`), 0c0674b for the node cache |
| coverage, lines and branches | 90% | top (with the lanes and node cache) 98.9% and 98.0%, node cache alone 100% and 100% | 9f18ae5 and 46bf381, `signoff run --only coverage` |
| clock insertion and skew | at most 595 and 100 ps | flat at SS: 566.7 to 682.4 ps, skew 115.7 ps (open); node cache alone 281.7 to 375.9 ps (9be697f), lane alone 298.3 to 395.1 ps (4bec0e2) | top's sixth build (b12097f) with the lane of 4bec0e2 and the node cache of 9fa28e5, Own checks, Sixth build of the top |
| SLVT cells | at most 35% | flat 12.6%, node cache 11.9%, lane 12.3% | the same runs |
| routed setup and hold slack | 0 | lane -35.1 ps setup at SS at ``disp_valid`` (5 endpoints) and -0.2 ps hold at FF at one input (open; 167db5c), which the top does not yet take: the lane of 4bec0e2 in it missed by -28.1 ps setup at SS at the dispatch inputs (216 endpoints) and -14.1 ps at one output, and -23.0 ps hold at FF; node cache after its second ECO round -15.2 ps setup at SS on the BIST command inputs and -9.2 ps hold at FF (open; -10.2 and -5.0 ps after the first, 9fa28e5); top alone with the partitions' views: setup and hold met at every corner in both modes (sixth and seventh builds); flat on the sixth build across the levels -9.1 ps setup at SS inside lane 2 and -1.3 ps hold at FF at lane 0's reset input (open) | sign-off runs of the lanes of 167db5c and 4bec0e2, the node cache of 9fa28e5 and the top's sixth build (b12097f) and seventh build (6c096c1, slack and clocks only), flat timing of the sixth build, runs/lane_frozen_rtl.rst, runs/node_cache_wide.rst, runs/top_backend.rst |
| routing, DRC, IR drop, LVS | clean, 3% | lane: routing, DRC, LVS, IR and electrical pass in sign-off (4bec0e2, and again on 167db5c); node cache: routed clean after its ECO stage, and its full sign-off run passes routing, DRC, LVS and IR, with 0.97% of drop (9fa28e5); top: routed clean in eleven passes, routing, LVS and IR pass in sign-off, DRC finds 2 M6.W.3 markers on the clock trunk's double-width wires in a fifth of the die's windows (sixth build b12097f); the seventh build (6c096c1), with the trunk at the plain width, routes clean after its ECO stage, and passes DRC (no marker in 480 windows), LVS and routing in its full sign-off run; power and IR could not run there (see Full sign-off of the seventh build) | runs/lane_frozen_rtl.rst, runs/node_cache_wide.rst, runs/top_backend.rst |

Each run record in runs/ names its commit and says what was not run.
The CI test command took 20 minutes on a clean checkout of 24cc067 with an empty HOME.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (reStructuredText), interface, traversal rules, partitions, test, floorplan, verification plan, design review |
| `rtl/` | SystemVerilog: `common/` (macro wrappers, BIST collar, clock gate), `lane/`, `node_cache/`, `top/` |
| `tb/` | the top and node-cache benches, unit benches, and behavioural models of the kit's macros |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `murphi/` | Murphi models of the node cache's protocol and bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library (synthesis, floorplan, power grid, pins, placement, scan, clock tree, routing, final database, GDS, views) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for sign-off, written by `scripts/design_json.py` |
| `scripts/` | the project's own checks, the scan-chain map, the floorplan check and the layout pictures |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys
(with `read_slang`), OpenROAD, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`, for the GDS and the layout pictures), Python 3 with NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs rumur, from
Debian's packages.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command (24 minutes on a clean checkout of 5d28a1a, mostly the top's mutant run): sign-off's lock, design, bench and mutant checks at every level, the lane through global placement with its checks, `signoff run --early` on every level and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs the Murphi models (outside CI) |
| `make place` | synthesis, floorplan, power grid, pins and placement of every level |
| `make LEVEL-route`, `make LEVEL-final` | scan insertion, clock tree, global and detailed routing, then the final database and GDS of one level (`FIRST_PASS=1` leaves out the repair after global routing and `ROUTE_ITERATIONS=N` stops the router after N passes, as in the node cache's first pass). Each level's final stage reads its ECO stage (`make LEVEL-eco`), and `ROUTED_STAGE_LEVEL=11_route` (for example `ROUTED_STAGE_rtu_lane=11_route`) finishes a level from detailed routing instead |
| `make LEVEL-views`, `make runs/LEVEL_routed.png` | a level's hand-off views, each corner in a session of its own, and the picture of its routed layout |
| `make signoff` | every level from a clean checkout to GDS and views, partitions before the top, then `signoff run` at each level and the project's own checks (hours; outside CI) |
| `make checks` | the project's own checks: four-state reset, scan shift, clock tree and flat timing (Project checks) |

## Open items

- The node cache's width follows from its crossbar, so its starting utilization is 28.8%
  against the specification's 48%, a listed miss of the floorplan check. At 48% and as
  high as the lane column it was 105 um wide, and the crossbar overflowed its vertical
  tracks (DR15). At 172.8 um, with a quarter of the tracks held back at global route, it
  routes clean, also after its ECO stage. A second ECO round on the same route (Node cache
  at the crossbar's width, Second ECO round) cuts the long clock leaves in parts behind
  copies of their buffers, where the first round had put a buffer in series in front of
  30 of 31 loads; the clock-pin slew limit is then met. Its full sign-off run passes 26
  checks, DRC, LVS and IR among them, fails clocks only on the stale pending row for
  clock-pin slew (now removed), and stays open on slack and electrical:
  -15.2 ps of setup at SS on the BIST command inputs, whose collar registers are clocked
  about 60 ps before the port budgets' reference, -9.2 ps of hold at FF, worst on scan
  shift paths in bank 0's MSHR, and four pins over the slew limit by up to 4.6 ps. A third
  round that repaired hold to 20 ps put in 3,323 hold buffers, and its ECO route still had
  229 violations after twelve passes, so it was stopped (Third ECO round). The top is
  still built on the node cache of the first round (9fa28e5).
- The lane of 4bec0e2, which the top takes, passes 25 sign-off checks (routing, DRC, LVS, IR, clocks,
  electrical, gatesim, equiv, mutants) and misses slack at its ports: -28.1 ps setup at SS
  and -23.0 ps hold at FF at the dispatch inputs, -14.1 ps at one BIST output. The dispatch
  registers are clocked 41 ps before the port budgets' reference register at SS and 72 ps
  after it at FF, so hold repair takes the setup margin (Lane on the frozen RTL). The
  lane's clock hook now gives the dispatch column a branch of its own, which at the clock
  tree stage takes every delay cell off the dispatch inputs (setup -0.5 ps at SS, hold
  -19.4 ps at FF) (Clock tree with a branch for the dispatch column).
- The top's sixth build gives each register far from its leaf buffer a buffer of its own,
  times the shift paths from ``scan_en`` in its hold repair, and aims its repair after
  global routing at 60% of the slew limit. Its full sign-off run (Sign-off of the sixth
  build) passes slack, clocks, constrained, sdc, exceptions, LVS, IR and power. DRC found
  two M6.W.3 markers in the central channel, where the clock trunk's rule gave M6 and M7
  twice the minimum width, an even multiple that the deck bars at a wire's end. Flat timing
  across the levels gives -9.1 ps setup at SS inside lane 2 and -1.3 ps hold at FF at lane
  0's reset input, and flat insertion of 566.7 to 682.4 ps with 115.7 ps of skew at SS,
  which the lanes' own trees set (Own checks, Sixth build of the top).
- The top's seventh build takes the trunk at the plain width and finishes through the ECO
  stage, and routes clean (Seventh build, the trunk at the plain width and an ECO stage).
  Its full sign-off run passes slack, clocks, LVS, routing and DRC, which finds no marker
  in 480 windows, and misses the slew limit at four pins at SS, worst 369.1 ps. Those pins
  are the inputs of south-strip repeaters whose drivers the ECO stage's own repair_design
  made: a ``BUFx2`` a few um from the channel's repeater, left to drive 163 um, judged
  without parasitics (The slew misses traced). Power and IR drop could not run, because
  the partitions' build folders were deleted by mistake during the run. Flat timing meets hold at every corner in both
  modes and misses setup by 9.1 ps at SS inside lane 2; flat insertion is 566.3 to 682.5
  ps with 116.2 ps of skew at SS, and ``axi_clk`` reaches 596.0 ps, 1.0 ps over (Own
  checks, Seventh build of the top). The levels check waits for clean runs of both
  partitions; the top's figures are now recorded.
- The lane routed with the dispatch column's own branch (Routed with the column branch)
  ended at -12.9 ps of setup at SS inside the lane and -6.5 ps of hold at SS at the dispatch
  inputs, and its slot table's small clock gates left 89.4 ps of clock-pin slew at SS. The
  clock hook now gives each small gate a leaf buffer for each cluster of its registers:
  routed, the worst clock-pin slew is 42.6 ps (Clock clusters behind the small gates). Its
  ECO stage first stopped in repair_design with RSZ-0074, on global routes that missed
  pins of some nets while their detailed wires were kept. The stage now clears the signal
  wires before it, since the ECO route routes them all again, and it then ran through (ECO stage with the signal wires cleared). That lane's full sign-off run fails
  slack alone, at -35.1 ps of setup at ``disp_valid``, where a delay cell of the ECO stage
  took the margin, and -0.2 ps of hold at one input (Sign-off of the lane with clock
  clusters).
- The lane is 67,222 cells at synthesis. The specification's planned size is 67,000, as
  measured at the first synthesis with `BOX_TESTS_PER_CYCLE` at 1, and sign-off's ceiling
  is twice that.
- The workload's sustained rate is 1.008 node visits per cycle over the window in which the
  tile is full, within 1% of the node test's own ceiling of 1.015 at one box test a cycle.
  Over the whole run, with the cold start and the drain, it is 0.929 (Sustained node visits
  per cycle).
- Sign-off's own runs and their misses are in signoff/pending.
