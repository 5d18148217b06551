Project checks
==============

Sign-off judges most of the design. Four checks of the project's own cover what it
does not judge: a four-state simulation of every level after reset, a scan shift
through every chain, the clock tree measured across both levels, and timing of the top
read flat with its partitions. Each is a short script in ``scripts/`` with make targets
in ``scripts/checks.mk``, and ``make checks`` runs them all. Logs and reports are
written to ``build/checks/``.

A check passes only when its script ends with a line ``CHECK PASS`` and exits with
status zero. A missing netlist, database, map or parasitics file, a tool that stops,
or a simulation that does not reach its end fails the check.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - check
     - script
     - make targets
     - fails when
   * - reset
     - ``reset_unknowns.py``
     - ``check-reset-LEVEL-rtl``, ``check-reset-LEVEL-netlist``
     - a control output is unknown after reset
   * - scan shift
     - ``scan_shift.py``
     - ``check-scan-LEVEL``
     - a chain does not deliver its pattern after exactly its mapped length
   * - clock tree
     - ``clock_tree.tcl``
     - ``check-clock-LEVEL-CORNER-MODE``
     - insertion is over 595 ps, skew over 100 ps, SLVT cells over 35%, or a clock
       slew over the constraints' clock-path limit; a partition alone, insertion over
       305 ps or skew over 50 ps at SS, or skew over 35 ps at FF
   * - flat timing
     - ``flat_timing.tcl``
     - ``check-flat-CORNER-MODE``
     - setup or hold slack is negative

``LEVEL`` is ``rtu_lane``, ``rtu_node_cache`` or ``isabelline_rtu``, ``CORNER`` is
``SS`` or ``FF`` and ``MODE`` is ``func`` or ``shift``. The top is always read with the
netlists of its partitions.

Reset
-----

Each level is simulated in Icarus Verilog (``iverilog -g2012``) from an unknown start.
The testbench is generated from the level's port list. Every input other than the
clocks and resets is held at zero. ``rst_n`` is held low for 32 ``clk`` cycles and
``axi_rst_n`` for 8 ``axi_clk`` cycles, the minimum lengths of Interface, Clocks and
resets, with ``axi_clk`` rising on every other rising edge of ``clk``. The outputs are
then sampled in the middle of each of the next 200 ``clk`` cycles.

The control outputs are those whose names contain ``valid``, ``ready``, ``busy``,
``done``, ``fail``, ``error``, ``kind``, ``resp``, ``release`` or ``match``. An unknown
or floating bit on any of them fails the check. Other outputs with unknown bits are
listed and do not fail it, because the specification defines data only while its valid
is high. ``scan_out`` is among them, because once scan is inserted a chain can end on a
macro's capture register, which holds the macro's unknown output until its first read.
The log also lists the control outputs that are unknown before the first clock edge,
which shows that the run starts unknown.

The RTL is not read by Icarus directly, because Icarus rejects its assignment patterns
with member names and stops on an internal assertion in the node test unit. Yosys
elaborates it instead (``read_slang`` with the hierarchy kept, then ``proc``,
``bwmuxmap`` and ``memory_collect``, without optimization) and writes plain Verilog, in
which every register and its reset stay as written. The netlist run reads the
synthesized netlist of the level (``build/LEVEL/1_synth.v``), the top linked with both
partitions' netlists. Kit cells come from the platform's Verilog models, which are
given for RVT only and are renamed for LVT and SLVT into the build folder. Macros come
from the models in ``tb/macros``, which read unknown from a word never written.

Scan shift
----------

Each level's scan-inserted netlist is simulated in Icarus with the same cell and macro
models. ``scan_en``, ``test_mode`` and both resets are high, and ``clk`` and
``axi_clk`` run together at 10 ns. A random pattern is shifted into every ``scan_in``
bit for the length of the longest chain plus 64 cycles. Because ``SDFHx1`` has only an
inverted output, each stage inverts, and a chain of odd length delivers its input
inverted. The check expects each bit at ``scan_out`` after exactly the chain's mapped
length and fails on the first mismatch, unknown or floating bit of a chain. A scan port
bit that has no chain in the maps also fails it.

The chain map of a level is ``build/LEVEL/scan_chains.csv``, which
``scripts/scan_map.tcl`` traces from the level's database (``make scan-map``). It has a
row for each scan input, with the scan input, where its chain ends, the chain's length
in flops, its clock, its first and last flop, the partition that holds the chain and the
scan output by which it leaves the level. The last two columns come from a later
version of the script than the committed map, which keeps the first seven until the
map is written again. A chain that ends anywhere but at a
scan output fails the check. ``make scan-map`` also joins the three maps into
``runs/scan_chains.csv``, which is committed. Its present rows come from the lane of commit
4bec0e2, the node cache of commit 9fa28e5 and the top's fourth build (commit 1138198).
At the top, a chain that enters a partition continues on
that partition's chain from its own map, and its output keeps the offset at which the
partition's scan ports are wired to the top's (Test, Scan). The netlists are the flow's
final netlists, or with ``CHECK_STAGE`` set, netlists written from that stage's
databases.

Clock tree
----------

OpenSTA reads the level's netlist with its parasitics at one corner in one session,
with the level's constraints in the mode and the clocks propagated. The lanes and the
node cache are measured alone, and the top is measured flat with its partitions.

For each clock, the insertion delay is the latest clock arrival, with the late derate
of the constraints, at every register and macro clock pin. The skew is the latest such
arrival minus the earliest at the same corner. A sink that the clock does not reach
fails the check. A partition read alone is held to its share of the clock budget
(Floorplan, Clocking): at most 305 ps of insertion and 50 ps of skew at SS, and 35 ps of
skew at FF. The top, read flat, is held to the specification's 595 and 100 ps. The SLVT share counts every standard cell other than taps, fillers and
decaps, with each partition instance counted once. Where the level's constraints set
``set_max_transition -clock_path``, the clock tree is traced from each clock's source
through every cell that is not a register or macro, and the slew at every pin of it
(buffers, gates, muxes and clock pins) is held to that limit. No constraint file sets
such a limit today, and the log says so.

In shift mode ``scan_en`` is left free. OpenSTA passes no clock edge through an ICG
whose test enable is held at one, so every register behind a clock gate would have no
clock. With ``scan_en`` free the functional paths are timed at the shift period as
well, which only adds paths.

Flat timing
-----------

OpenSTA reads the top's final netlist linked with the final netlists of both
partitions, the top's parasitics, and each partition's parasitics with ``-path`` for
every instance of it. The top's constraints are read in the mode at one corner, with
the clocks propagated. The macros inside the partitions keep the 10% derate of a view
that is typical only, which the partitions' constraints set and the top's do not. The
check fails when the worst setup or hold slack is negative at SS or FF in either mode,
and writes the ten worst paths of each group to ``build/checks/``. It also prints the
worst setup and hold path through the ports of each partition instance, which only a
flat run can time against the real paths on both sides.

Every driver with a load must carry extracted parasitics, or the check fails, so that a
partition read under a wrong path shows. A driver whose net has no other pin has no wire
to extract and is only listed: the clock tree builder's dummy loads, unused input ports
and a tie cell whose load scan stitching took over. ``CHECK_VIEWS`` names a folder laid
out as ``build/`` is, whose final netlists and parasitics are read in place of the flow's,
and the check rules then depend on nothing else.

Earlier stages
--------------

With ``CHECK_STAGE`` set to a stage such as ``9_cts``, ``scripts/stage_netlist.tcl``
writes each level's netlist from that stage's database together with parasitics
estimated from its placement, and the scan, clock and flat timing checks read those.
Before the clock tree stage the clocks are ideal and hold is not meaningful. Figures
from such a run are estimates.

Failing inputs
--------------

Each check was run once on a bad input and failed as shown.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - check
     - bad input
     - result
   * - reset
     - the node cache's synthesized netlist with the ``busy`` flop's input taken from
       its own output, so that reset no longer clears it
     - ``busy`` unknown in all 200 cycles
   * - reset
     - ``--force-unknown wake_valid`` on the node cache's netlist
     - ``wake_valid`` unknown in all 200 cycles
   * - scan shift
     - the node cache's scan netlist with the scan inputs of two flops swapped
     - chain 4 delivers a wrong bit after 617 shifts
   * - scan shift
     - the node cache's chain map with chain 13 one flop shorter than built
     - chain 13 gives an unknown bit after 616 shifts
   * - clock tree
     - a copy of the script with the limits tightened to 300 ps, 50 ps and 5%, on the
       node cache's clock tree database
     - all three figures over their limits
   * - clock tree
     - the node cache's constraints with a clock-path slew limit of 20 ps added
     - 9,749 of 9,866 clock tree pins over the limit
   * - flat timing
     - the placed netlists with ideal clocks, which miss setup
     - worst setup slack -1,379.7 ps at SS
   * - flat timing
     - the routed top's extraction with the net of one register's output removed
     - one driver with a load and without parasitics, the check fails before timing

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - check
     - input
     - result
   * - reset, RTL
     - all three levels
     - pass, no control output unknown
   * - reset, netlist
     - synthesized netlists of all three levels
     - pass, no control output unknown
   * - scan shift
     - the node cache's scan and clock tree stages (``8_scan``, ``9_cts``), 14 chains
       of 616 and 617 flops
     - pass
   * - clock tree
     - the node cache's clock tree stage (``9_cts``), estimated parasitics
     - pass in both modes. Insertion is 251.5 to 340.4 ps with 88.9 ps of skew at SS,
       and 157.4 to 238.2 ps with 80.7 ps at FF. 9.6% of the cells are SLVT.
   * - reset, scan netlist
     - the node cache's scan stage (``8_scan``)
     - pass, with ``scan_out`` unknown after reset
   * - scan shift
     - the routed lane of 4bec0e2 (``final``), 21 chains of 674 and 675 flops
     - pass, 739 shift cycles
   * - clock tree
     - the routed lane of 4bec0e2 (``final``), extracted parasitics
     - pass in both modes. Insertion is 298.3 to 395.1 ps with 96.8 ps of skew at SS,
       and 215.2 to 292.0 ps with 76.7 ps at FF. 12.3% of the cells are SLVT.
   * - reset, RTL and netlist
     - the lane of 4bec0e2
     - pass, no control output unknown
   * - flat timing
     - placed netlists (``7_place``), estimated parasitics, ideal clocks
     - fail, see below

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - ``func``
     - SS
     - -1,379.7
     - 9.4
   * - ``func``
     - FF
     - -903.8
     - -14.2
   * - ``shift``
     - SS
     - -183.8
     - 9.4
   * - ``shift``
     - FF
     - 339.3
     - -4.2

The placed top was built from an earlier synthesis, in which one flop
(``u_reset.lane_rst_n[2]``) drove the resets of all four lanes. Its path across the
west strip into lanes 2 and 3 is the worst in ``func`` at both corners, and it shows
only when the lanes are read flat. The top's current synthesized netlist holds four
such flops. In ``shift`` at SS the worst path is ``scan_en`` from its pin to the clock
gates in lane 0, with 5.8 ns of wire and no buffer, since the placed databases predate
scan insertion, which buffers that input. Hold with ideal clocks is not a result.

Flat timing and the flat clock check were then run on the routed levels, with
``CHECK_VIEWS`` pointing at copies of their final netlists and extractions: the lane of
commit 46364e1, the node cache's first routing pass on the tall outline and the routed
top of commit 59f3ed5 with its trunk nets renamed (Routed top). The macros have typical
views only, so the figures are estimates. Both checks fail.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - ``func``
     - SS
     - -611.9
     - -58.2
   * - ``func``
     - FF
     - -35.7
     - -90.6
   * - ``shift``
     - SS
     - 2,613.6
     - -58.2
   * - ``shift``
     - FF
     - 3,973.6
     - -90.6

The worst paths lie inside the node cache, whose routing is a first pass without repair:
its reset into the lane 0 response registers for setup and the fill data's scan hop into
the data macros' collars for hold. Across the lanes' ports setup has 62.0 to 329.5 ps at
SS, and hold misses by 4.4 to 22.6 ps at FF from the lanes' request registers into the
node cache, whose clock arrives late. Across the node cache's ports hold misses by up to
85.1 ps at FF, on the BIST command into bank 2's tag collar and on its reset from the
top.

The flat clock check gives insertion of 520.8 to 744.8 ps and 224.1 ps of skew on ``clk``
at SS, and 328.5 to 553.4 ps at FF, against the specification's 595 ps and 100 ps.
``axi_clk`` lies at 549.6 to 556.5 ps. The trunk reaches the lanes' clock pins at about
150 ps and the node cache's at 219 ps. The lanes' registers arrive at 521 to 628 ps, the
top's at 539 to 615 ps, and the node cache's at 575 to 745 ps, so its own tree (356 to
526 ps inside it) sets the skew. 12.1% of the cells are SLVT.

The scan check of the lane and the top had not been run then.

Fourth build of the top
-----------------------

Flat timing and the flat clock check were run again on the top's fourth build (commit
1138198, five routing passes), linked with the lane of commit 4bec0e2 and the node cache
after its ECO stage (commit 9fa28e5), both routed clean. Every driver with a load carries
parasitics. Both checks fail.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - ``func``
     - SS
     - -161.1
     - -3.3
   * - ``func``
     - FF
     - +177.9
     - -19.0
   * - ``shift``
     - SS
     - +2,793.1
     - -41.7
   * - ``shift``
     - FF
     - +4,034.2
     - -14.0

The worst setup path runs from ``l1_fill_data[45]`` through the two delay cells that the
top's hold repair put in against the node cache's clock-tree views, into the fill buffer's
beat register. Across the lanes' ports setup has 328.1 to 497.0 ps at SS and hold 102.1
to 117.5 ps, so the lanes' interface is met. The worst hold path at SS is a scan hop from
``scan_in[101]`` into the top's L1 request counter.

The worst hold path at FF runs from the AXI4-Lite slave's write register to
``scan_out[98]``. In the shift mode the worst hold path at SS runs from ``scan_en`` into
the AXI4-Lite slave's write register (-215.9 ps in all). The flow's hold repair holds
``scan_en`` low by case analysis, so it does not time these paths. The flat clock check
gives ``clk`` 577.3 to 692.9 ps of insertion and
115.7 ps of skew at SS, and 379.1 to 517.7 ps with 138.6 ps of skew at FF, against 595 ps
and 100 ps, and ``axi_clk`` 592.5 to 607.7 ps at SS. 12.6% of the cells are
SLVT. The trunk reaches the partitions' clock pins at 236.8 to 248.1 ps, and the lane's
own tree spans about 300 to 395 ps at SS, so the lanes set the insertion.

The scan check of the top with both partitions passes on this build: 102 chains of 141 to
675 flops shift as mapped in 739 cycles. The node cache's own check passes on its routed
database before the ECO stage (14 chains), and the lane's on its routed database of commit
4bec0e2 (Lane on the frozen RTL).

Fifth build of the top
----------------------

The flat checks were run on the top's fifth build (commits 6d4d644 and d9bd439, routed clean
in nine passes), with the same lane (4bec0e2) and node cache (after its ECO stage, 9fa28e5)
as the fourth build. Both fail.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - ``func``
     - SS
     - -9.1
     - +9.6
   * - ``func``
     - FF
     - +193.0
     - -5.7
   * - ``shift``
     - SS
     - +2,902.9
     - -29.1
   * - ``shift``
     - FF
     - +4,133.6
     - -5.7

The L1 fill inputs now have 21.3 ps of setup at SS. The worst setup path at SS lies inside
lane 2, from its node buffer into its slot table (-9.1 ps, four endpoints). The worst hold
path at FF runs from the top's lane 0 BIST controller into the lane's ray-store collar, and
in the shift mode at SS from ``scan_en`` into the AXI4-Lite slave's registers (-143.5 ps in
all), which the flow's repair stages did not time (Fifth build, delay chains spread out).
Across the lanes' ports setup has at least 287.5 ps at SS, and hold at FF ranges from -5.7
ps (lane 0) to +10.0 ps.

The flat clock check gives ``clk`` 567.4 to 686.0 ps of insertion with 118.6 ps of skew at
SS, and 358.5 to 509.6 ps with 151.1 ps at FF, against 595 and 100 ps. ``axi_clk`` spans
579.7 to 593.8 ps at SS. 12.6% of the cells are SLVT. By partition, the mean register
arrival at SS is 597.7 ps for the top's own registers, 596.2 ps in the node cache and 625.7
to 633.4 ps in the lanes, whose own trees still set the insertion. At FF the top's own
registers come 54 to 62 ps before the lanes' on average.

The scan check of the top with both partitions passes on this build: 102 chains of 141 to
675 flops shift as mapped in 739 cycles.

Sixth build of the top
----------------------

The flat checks were run on the top's sixth build (commit b12097f, routed clean in eleven
passes), with the same lane (4bec0e2) and node cache (after its ECO stage, 9fa28e5) as the
fifth build.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - ``func``
     - SS
     - -9.1
     - +16.0
   * - ``func``
     - FF
     - +188.6
     - -1.3
   * - ``shift``
     - SS
     - +2,742.7
     - +8.1
   * - ``shift``
     - FF
     - +4,050.1
     - -1.3

The setup miss at SS is the same path inside lane 2 as on the fifth build, from its node
buffer into its slot table (-9.1 ps, -36.4 ps in all); the lane was not rebuilt. The hold
miss at FF is one endpoint, lane 0's reset input from the top's reset register
``u_reset/lane_rst_n[0]`` (-1.3 ps). The shift paths from ``scan_en`` into the AXI4-Lite
slave, -29.1 ps on the fifth build, are met, since the flow's hold repair now times them.
Across the lanes' ports setup has at least 367.8 ps at SS, and across the node cache's
22.4 ps (``l1_req_ready``). Hold across the lanes' ports at FF ranges from -1.3 ps (lane 0)
to +11.1 ps.

The flat clock check in the functional mode gives ``clk`` 566.7 to 682.4 ps of insertion
with 115.7 ps of skew at SS, and 363.0 to 507.2 ps with 144.2 ps at FF, against 595 and 100
ps; the earliest register is in the node cache and the latest in lane 1's slot table, so
the lanes' own trees still set both figures. ``axi_clk`` spans 579.0 to 594.6 ps at SS.
12.6% of the cells are SLVT.

The scan check of the top with both partitions passes on this build: 102 chains shift as
mapped.

Seventh build of the top
------------------------

The flat checks were run on the top's seventh build (branch head 6c096c1, the trunk at the
plain width and the ECO stage), with the same lane (4bec0e2) and node cache (9fa28e5) as
the sixth build.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - ``func``
     - SS
     - -9.1
     - +17.7
   * - ``func``
     - FF
     - +190.9
     - +1.5
   * - ``shift``
     - SS
     - +2,728.8
     - +17.7
   * - ``shift``
     - FF
     - +4,039.5
     - +1.5

The setup miss at SS is the same path inside lane 2 (-9.1 ps, -36.4 ps in all). Hold is
met at every corner in both modes: lane 0's reset input, -1.3 ps on the sixth build, is
met, as hold across lane 0's ports at FF is at least +5.2 ps. Across the lanes' ports
setup has at least 369.3 ps at SS, and across the node cache's 19.0 ps (``l1_req_ready``).

The flat clock check in the functional mode gives ``clk`` 566.3 to 682.5 ps of insertion
with 116.2 ps of skew at SS, and 363.2 to 507.7 ps with 144.5 ps at FF, against 595 and
100 ps, close to the sixth build's figures. ``axi_clk`` now reaches 596.0 ps at SS (579.0
to 594.6 ps on the sixth build), 1.0 ps over the insertion limit; the cause was not
traced. 12.6% of the cells are SLVT. The clock checks of the shift mode give the same
figures at both corners. The scan check was started on this build but not finished, and it
can no longer be run on it: the build folders of the lane of 4bec0e2 and the node cache of
9fa28e5, whose netlists it reads, were deleted from the build cache by mistake.
