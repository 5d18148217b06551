# Isabelline-RTU

Isabelline-RTU is the ray traversal tile of a mobile GPU's ray-tracing core, one per shader
core. It takes rays from the shader core, walks a compressed four-wide bounding-volume
hierarchy held in the L1 with four traversal lanes of 64 rays each, hands hit leaves to the
primitive unit and takes back closest-hit distances. It is built in ASAP7 at 800 MHz in three
levels: the lane partition (`rtu_lane`, placed four times), the node-cache partition
(`rtu_node_cache`, four banks behind a 4x4 crossbar) and the top (`isabelline_rtu`), with 28
SRAM macros.

The design is not signed off. The RTL, benches, reference model and node-cache protocol models
are complete and pass, and the lane and node cache have been taken through placement. Timing,
the lane's size and the throughput goal are still open (see below).

![node-cache placement](runs/rtu_node_cache_place.png)

## Targets and results

| target | specification | measured | where |
|---|---|---|---|
| node visits per cycle (workload) | at least 1.0 | 0.948 (open) | top bench `+test=workload` |
| node-cache hit rate (workload) | 90 to 95% | 93.13% | top bench `+test=workload` |
| BIST, all 28 macros | at most 10,000 cycles | 1,301 cycles | top bench `+test=bist` |
| node-cache hit latency | at most 7 cycles | 7 | node-cache bench `+test=latency` |
| lane cells | about 24,000 planned | 85,243 at synthesis (open) | runs/runs.rst |
| node-cache cells | about 21,000 planned | 36,396 at synthesis | runs/synthesis.rst |
| placed WNS at SS | no worse than -63 ps | lane -779, node cache -254, top -1,016 ps (open) | runs/runs.rst |

Figures come from the commits that introduced the benches and the flow; each run record in
runs/ names its commit.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification (reStructuredText), interface, traversal rules, partitions, test, floorplan, verification plan, design review |
| `rtl/` | SystemVerilog: `common/` (macro wrappers, BIST collar, clock gate), `lane/`, `node_cache/`, `top/` |
| `tb/` | the top and node-cache benches, unit benches, and behavioural models of the kit's macros |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `murphi/` | Murphi models of the node cache's protocol and bank pipeline |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library (synthesis, floorplan, power grid, pins, placement, views) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for sign-off, written by `scripts/design_json.py` |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with Yosys
(with `read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs rumur, from
Debian's packages.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command (34 minutes on a clean checkout of this landing, mostly the top's mutant run): sign-off's lock, design, bench and mutant checks at every level, the lane through global placement with its checks, `signoff run --early` on every level and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs the Murphi models (outside CI) |
| `make place` | synthesis, floorplan, power grid, pins and placement of every level |

## Open items

- Placed timing misses at every level, mostly on reset fan-out from partition ports and a
  merged top reset register (runs/placement.rst).
- The lane is 3.5 times its cell estimate, which also makes the die 2.4 times the plan's
  area (Floorplan, Outline). The outline is not frozen.
- The workload reaches 0.948 node visits per cycle against 1.0.
- The top and lane benches catch 18 of 30 drawn mutants (signoff/pending).
- Scan insertion, clock trees, routing, GDS, hand-off views and full sign-off runs are not
  done yet.
