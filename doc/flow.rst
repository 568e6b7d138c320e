Implementation flow
===================

Each level (``rse_tile``, ``bowhead_rse``) is built by make in stages, each
reading the database of the stage before and writing its own, so a stage can
be run again alone. The tools behind each stage are listed in
``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - stage
     - command
     - writes (under ``build/LEVEL/``)
   * - synthesis
     - ``make LEVEL-synthesis``
     - ``synth/netlist.v``, ``synth/stages/``, ``synth/reports/``
   * - floorplan
     - ``make LEVEL-floorplan``
     - ``1_floorplan.odb``, ``1_floorplan.def``
   * - placement
     - ``make LEVEL-place``
     - ``2_place.odb``, ``2_place.def``, ``2_place.v``, ``reports/place_*``
   * - picture
     - ``make LEVEL-picture``
     - ``reports/2_place.png``
   * - equivalence of the synthesized netlist
     - ``make LEVEL-equivalence``
     - ``equivalence/``
   * - equivalence of the placed netlist
     - ``make LEVEL-equivalence-place``
     - ``equivalence_place/``
   * - clock tree
     - ``make LEVEL-clock``
     - ``3_cts.odb``, ``3_cts.def``, ``reports/3_cts_*``
   * - routing
     - ``make LEVEL-route``
     - ``4_route.odb``, ``4_route.def``, ``4_route.spef``, ``reports/4_route_*``
   * - final
     - ``make LEVEL-final``
     - ``5_final.odb``, ``5_final.def``, ``5_final.v``, ``5_final.spef``
   * - GDS
     - ``make LEVEL-gds``
     - ``5_final.gds``
   * - timing of the final layout
     - ``make LEVEL-timing``
     - ``reports/timing_5_final_SS.txt``, ``_FF.txt``
   * - equivalence of the final netlist
     - ``make LEVEL-equivalence-final``
     - ``equivalence_final/``

``make synthesis``, ``floorplan``, ``place``, ``picture``, ``equivalence``,
``equivalence-place`` and ``equivalence-final`` run the stage for ``LEVEL``
(default ``rse_tile``). The placed and final netlists hold the scan chains, so
their checks hold ``scan_en`` at 0 and leave the scan outputs out of both
designs. ``THREADS`` (default 4) is passed to every tool. The tile's targets
for the stages after placement and its views are listed in its own sections
below. ``make sim`` and ``make model-check`` run the top testbench and
the reference model's test in the simulator, with ``SEED`` (default 1).

Sign-off judges each level with its own bench, named in
``designs/LEVEL.json``: the top with ``tb/bowhead_rse_tb.sv`` and the tile with
``tb/rse_tile_tb.sv``. The top never makes gaps inside clusters, resets in
mid-cluster or lane changes within a pass, so from the top's bench alone these
stages of the tile cannot be seen. The tile's bench drives its ports with all
of them and checks every tap word against the reference model. The top's bench
still tests the tiles where they stand, ``dut.u_tile_0`` to ``dut.u_tile_7``,
in the top's own sign-off. The tile's power comes from its run
``test=workload``, the tile's share of the top's ``workload``: every lane on, a
ray at every edge and no reset after power-up, passes of 512 rays in 32
clusters planned as the top's ``workload`` plans them (one of one ray and 31 of
eight, with the pass's other 263 rays spread over all of them at random),
phasors of random phase and amplitude, and gains read by random bins from
tables of 256 entries, drawn as the top's bench draws them. The passes follow
each other without a gap, so the first cluster of each later pass joins the
cluster after it and two loads stay at least eight edges apart. The power
window runs from the first ray to the last tap word (``[power]`` in
``signoff/rse_tile.toml``).

From release 1.2 ``make signoff`` judges the ECO layouts of both levels
through ``signoff/rse_tile-eco.toml`` and ``signoff/bowhead_rse-eco.toml``,
whose designs (``designs/LEVEL-eco.json``) take the patched RTL, model and
benches under ``build/eco/src``. ``make signoff-1.1`` runs release 1.1's
steps through ``signoff/rse_tile.toml`` and ``signoff/bowhead_rse.toml``.

``make images`` draws the final layouts of both levels into ``doc/images/``.
OpenROAD draws the blocks and the placed cells, registers and clock gates in
cyan and the other cells in yellow, without the power grid and the wires, and
writes out where the blocks lie (``flow/common/picture.tcl``); KLayout's Qt
then writes the name of each block, of the spine, the hub and the notch, a
legend and a scale bar (``flow/common/picture_labels.py``).

``make cell-breakdown`` counts the cells of each level by function on the
synthesized netlist in ``build/`` (``scripts/cell_breakdown.py``), prints the
table and writes it to ``build/cell_breakdown/LEVEL.txt``. It builds nothing,
so a missing netlist fails.

A stage runs again when the content of its inputs changes, not their dates.
Each stage has a stamp in ``build/LEVEL/stamps/`` that holds the sha256 of its
input files and settings. The stamp is rewritten only when that sum changes,
and the stage's output depends on the stamp alone. A level adds its stages by
setting its sources and constraints in ``flow/LEVEL/rules.mk`` and calling the
``level_rules`` template of the Makefile. The templates ``layout_stage``
(a stage after placement, with the Liberty corners of its session),
``view_rules`` (abstract and timing views of a stage), ``timing_rules`` and
``gds_rules`` add the later steps.

Tile
----

Floorplan
~~~~~~~~~

The core is sized from the synthesized netlist so that the routed tile has
58% utilization (cells and taps over core), as sign-off counts it. Because
the flops are swapped for their scan twins after the floorplan, each flop is
counted at its twin's area. Taps, the scan enable tree, the clock tree, hold
buffers and timing repair then add to the cells. In the first complete runs
they added 6.6% to 7.9% of the sizing area by the end of routing, so the core
is sized for 8% growth. The core height is fixed at 408 rows (110.16 um), so
that the tile stands as tall as the south row of the top, and the width
follows from the area. A margin of four rows (1.08 um) surrounds the core.

.. list-table::
   :header-rows: 1

   * - item
     - LANES = 4
   * - synthesized cells
     - 15,524, 2,271.5 um2
   * - scan twins (2,122 flops)
     - +154.7 um2
   * - cell area for sizing
     - 2,426.2 um2
   * - with 8% growth
     - 2,620.3 um2
   * - core at 58%
     - 4,518 um2, 760 sites x 408 rows = 41.040 x 110.16 um
   * - die
     - 43.200 x 112.32 um
   * - routed tile
     - 2,578 um2 of cells and taps, 57.0%

The first cut of the plan (60 x 112 um) assumed 25,000 cells. At 15,524
cells the tile is about 70% of that width, and the top's outline is
re-derived from these figures.

Every pin is on the north edge, which faces the spine in both rows of the top
(the west row is placed mirrored). Pins are found by query and placed in bus
order from west to east: ``clk``, ``rst``, the ray inputs, the transmit gains,
``lane_en``, ``scan_en``, ``scan_in``, ``tap_valid``, ``tap_word`` and
``scan_out``, on M3 and M5. Taps are placed every 25 um in each row with
caps at the row ends. The grid has rails on M1 and M2 and VDD and VSS straps
every 5.4 um on M5 and M6. The supply pins are on the M6 straps, where the
top's grid connects. Signals and clocks route on M2 to M6.

Scan
~~~~

After the floorplan every flop (``DFFHQN``) is replaced by its scan twin
(``SDFH``) under the same name and with the same connections, and its ``SE``
is tied to ``scan_en``. Synthesis uses no flop without a twin, and no flop has
an asynchronous reset. ``SDFH`` has only ``QN``, so each chain inverts at
every flop. After global placement the flops are stitched by location into
four chains of equal length: the core is cut into four upright strips, and
each chain runs down the west half of its strip and back up the east half, so
that both of its ends lie near the north edge. ``scan_en`` is then buffered as
a tree by location, with at most 40 pins on a leaf buffer and four buffers
below each other buffer. Every other input but the clock then gets a buffer
of its own, so that no pin meets logic directly, and placement repairs slew
and capacitance and legalizes.

Port budgets
~~~~~~~~~~~~

Every tile input is driven by a register of the top's trunk on the spine, and
every tile output is captured by a register of a return chain on the spine.
The budgets are the time that the top's side of these paths takes, as shares
of the period (813.8 ps in ``func``, 10 ns in ``shift``), counted from the mean
clock arrival at the tile's registers.

.. list-table::
   :header-rows: 1

   * - top's side of the path
     - input
     - output
   * - trunk register clock to output, derated
     - 80 ps
     -
   * - wire along the arm to the farthest pin (40 um of tile edge and 12 um
       of spine, one buffer)
     - 50 ps
     - 50 ps
   * - return chain select and register setup
     -
     - 80 ps
   * - clock skew between the top's register and the tile's
     - 30 ps
     - 30 ps
   * - total
     - 160 ps
     - 160 ps
   * - budget, 20% of the period
     - 162.8 ps
     - 162.8 ps

The tile keeps 80% of the period less the uncertainty, about 626 ps, for the
path from its pin to its first register, or from its output register to its
pin, which needs under 150 ps because the tile registers every input and
output. The minimum delays are 0, so hold at the tile's input registers is
checked with no help from the top. Inputs are driven by ``BUFx4`` and
outputs carry 15 fF (75 um of wire and a buffer's input). In ``func``
``scan_en`` is held at 0; in ``shift`` it is free with the same input budget
on the 10 ns clock.

The drivers are set in ``func.sdc`` and ``shift.sdc`` only. ``views.sdc``
holds the functional clock, derates, case analysis, loads and budgets without
them, because a timing model counts the driving cell into every arc and the
top then times its own buffer in front of the pin again.

Clock tree
~~~~~~~~~~

Six clock gates hold all registers but the free-running ones: the input and
receive stages (266 registers), one per lane (424 each) and the output word
(128). The reset tree, valid bits and gate enables (32 registers) run on the
free clock. The tree is built from the root in LVT buffers (``BUFx12`` at the
root, ``BUFx4`` to ``BUFx12`` below), through each gate, and the gated
branches are balanced against the free one. Its wires are estimated with M5's
resistance and capacitance, the middle of the clock's layers M4 to M6, in
place of the platform's average clock wire, which is about 2.7 times as
resistive. The
skew limit is 20 ps, so that the tree does not spend skew on data paths: the
port budgets count from the mean clock arrival, and the top sees one latency
for the whole tile. Once built, the tree is kept as it is (``set_dont_touch``
on its buffers), so that no repair makes a clock buffer SLVT or moves a
latency. Every stage from here on fails if a register, clock gate or clock
buffer is SLVT.

Behind the tree the SDC is read again with ``clock_tree_built`` set, so that
the port budgets follow the tree. Setup is then repaired at SS and hold at
FF. Hold keeps 6 ps in hand, which is how much worse flat timing of a block
inside its top has read than the block alone; the tile has no SRAM, so no
larger margin is needed.

Routing
~~~~~~~

Signals route on M2 to M6 and the clock on M4 to M6. Global routing holds a
quarter of each layer back for the detailed router. Its log gives the usage
and overflow of each layer, and it stops the flow before detailed routing if
any overflow remains, with the overflowing places in
``reports/4_route_congestion.rpt``.
Timing is repaired once more on the global routes. There hold keeps 12 ps in
hand, because extraction read hold at FF up to 6 ps worse than the global
routes. Decap cells then go into the rows' gaps, by each 10.8 um region's
power density (``flow/common/decap.tcl``, described with the top's route
stage in ``doc/flow_top.rst``), so that the router sees their first metal.
Detailed routing then counts the router's violations, and the database is
written before extraction, which drops the router's patches.

Final layout and views
~~~~~~~~~~~~~~~~~~~~~~

The final stage fills every gap left in the rows with filler cells of the
neighbours' threshold implant. Decap cells placed at this stage, after
routing, broke spacing to the routed wires, which is why they stand since the
route stage. It writes the database, DEF,
netlist and SPEF; the GDS is streamed by KLayout from the DEF with the
platform's cell layouts (``flow/common/gds.py``), and the merge fails if any
placed cell has no layout.

.. list-table::
   :header-rows: 1

   * - command
     - writes (under ``build/rse_tile/``)
   * - ``make rse_tile-views-place``
     - ``views_place/rse_tile.lef``, ``views_place/rse_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - ``make rse_tile-views``
     - ``rse_tile.lef``, ``rse_tile_SS.lib``, ``rse_tile_TT.lib``, ``rse_tile_FF.lib``

The views of the placed tile let the top start with the tile's real outline
and pins; their clock is ideal, so their arcs leave out the tile's clock
latency. The views of the final tile are the hand-off. Each timing view is
written in a session with only its own corner loaded, from ``views.sdc``,
with the extracted parasitics of the final layout. A view written with
several corners loaded can carry the slow corner's delays into the fast
view and so hide hold misses at the top; ``scripts/view_corners.py`` fails
the views unless every delay and transition table, the clock tree paths
among them, is slower from FF to TT to SS at every point that the three
tables share (``make check-view-corners`` shows it fail on a fast view
replaced by the slow one, on one clock-to-output table made slower, and on
a renamed arc). The abstract blocks every
layer up to M6 over the whole tile and carries the supply pins on the M6
straps.

Results
~~~~~~~

Results of release 1.1 (``make signoff`` at eb1314c), spare cells included.
Setup and hold of the final layout are from ``make rse_tile-timing``, one
corner a session on the extracted parasitics; the earlier stages time SS and
FF together on estimated wires.

.. list-table::
   :header-rows: 1

   * - stage
     - cells (no taps or fill)
     - utilization
     - setup at SS (ps)
     - hold at FF (ps)
   * - placement
     - 16,786
     - 57%
     - met (ideal clock)
     - not repaired
   * - clock tree
     - 17,204
     - 58%
     - +25.6
     - +8.5
   * - final, extracted
     - 17,318
     - 58.3%
     - +30.6, TNS 0
     - +11.3

The timing report gives the clock's network latency to the registers as 180
to 219 ps at SS and 101 to 127 ps at FF. Detailed routing left no violation,
and SLVT makes up 5.5% of the cells. Sign-off passed every check on this
layout (setup +35.0 ps, hold +12.4 ps; ``runs/12_release_1_1.rst``).

ECO of release 1.2
~~~~~~~~~~~~~~~~~~

Release 1.2 changes the tile in metal and vias only, on its routed 1.1
database (``doc/specification.rst``, section "Release 1.2: the metal-only
change"). ``make rse_tile-eco`` runs the steps below, whose rules are in
``eco.mk``. Each writes under ``build/eco/rse_tile/`` unless named
otherwise.

.. list-table::
   :header-rows: 1

   * - step
     - command or script
     - writes
   * - base check
     - ``make rse_tile-base-check`` (``scripts/check_base.py``)
     - ``build/rse_tile/stamps/base_1_1.sha256``
   * - patched sources
     - ``make eco-sources``
     - ``build/eco/src/``
   * - synthesis of the patched tile
     - ``make rse_tile-eco-synthesis``
     - ``synth/netlist.v``
   * - changed cones
     - ``make rse_tile-eco-cones`` (``scripts/eco_cones.py``)
     - ``cones/``: each cone, its mapping and ``edits.tcl``
   * - edit
     - ``flow/rse_tile/eco.tcl``
     - ``6_eco_edit.odb``, ``6_eco_edit.def``, ``spares_used.txt``,
       ``changed_nets.txt``, ``branches.txt``, ``lost_pins.txt``
   * - cut
     - ``scripts/eco_cut.py``
     - ``6_eco_cut.def``, ``cut_whole_nets.txt``
   * - route
     - ``flow/rse_tile/eco_route.tcl``
     - ``6_eco_route.def``, ``whole_nets.txt``,
       ``reports/6_eco_route_drc_LAYER.rpt``
   * - splice
     - ``scripts/eco_splice.py``
     - ``6_eco.def``
   * - final
     - ``flow/rse_tile/eco_final.tcl``
     - ``6_eco.odb``, ``6_eco.v``, ``6_eco.spef``, ``reports/6_eco_*``
   * - views, GDS and timing
     - ``flow/common/abstract.tcl``, ``timing_view.tcl``, ``gds.py``,
       ``timing.tcl``
     - ``views/``, ``6_eco.gds``, ``reports/timing_6_eco_SS.txt``,
       ``_FF.txt``

Every step depends on the base check. It hashes the rebuilt
``5_final.def`` and compares the sum with the one under "Release 1.1" in
``doc/release_notes.rst``, and the build stops on a difference. The stages
that rebuild the base are those above, unchanged since 1.1.

The cone step elaborates the RTL before and after the patch into
unoptimized word-level netlists and traces every output port bit and every
register input bit back to register outputs, input ports and constants,
summing the logic on the way up in a digest of each cell's kind,
parameters and inputs. An endpoint whose digest differs is changed: a new
operator or constant counts even where the endpoint reads the same leaves
(``make eco-faults`` changes a register's constant input and the step must
refuse it). The digest tells that the logic differs, not whether its
function does; sign-off's equivalence of the final netlist with the
patched synthesis decides that. Synthesized netlists are not
compared, because two syntheses of the same logic may read different
registers. A changed register input fails the step, since new state cannot
be made in metal. For a changed port the base's buffer and inverter chain
in front of the port is kept, and the cone, written from the patched
netlist's cells and their Liberty functions, drives the chain's first
input. Synthesis then maps each cone with every cell but the spare gates'
cells barred, as for the trial mappings, and the step writes each gate's
pins and their signals as the edit list.

The edit step works on ``5_final.odb``. A spare gate is free while all its
inputs are on its group's tie net and its output is open. Each gate of a
cone takes the free spare of its cell nearest the centre of the cone's
registers and of the cut cell. Its inputs leave the tie net for the cone's
signals, its output gets a new net, and the cut pin moves to the cone's
output. The spare gates are released from ``dont_touch`` for the edit and
held again after it. No cell is added, removed, moved or resized. Every net
keeps its wires here; the pins that each net gains and loses are listed.

The cut step works on the edit's DEF. On each pin that a net lost it takes
away the first-metal via that lands there, and leaves the rest of the old
path, down to the via's M2 landing and its patch, as a stub of the net, so
that wires on M4 and above stay as they were. It then traces the net's
remaining pins through its remaining wires, with the pins' M1 and M2 shapes
read from the cells' LEF. A net that the cut would split, that an M1 or M2
wire joins to the lost pin, or whose wires lie on M1 to M3 alone, loses its
wires and is routed whole: on M1 to M3 the change costs those masks anyway,
and a trunk left over a lost pin would leave the new net no way onto it.
``make eco-faults`` runs the same trace on every net of the 1.1 tile's
final DEF, which must find each joined (19,313 nets traced; 15 with wiring
that it cannot read and 299 with a block pin, a pin without M1 or M2 shape
or over 400 wire statements are left out), and takes an M4 wire off a net
that the cut keeps, which the trace must then route whole.

The route step is a session of its own on the cut step's DEF. When it routes a
few nets in a routed block, the router also moves neighbouring wires and
clock trunks, so every net that the change leaves alone is made a special
net whose wires the router must keep off. A net that only gains pins is
held too, and a branch net from its driver to its new pins is routed in its
place, as is a net that kept wires and gained pins. Routing uses M2 to M3
first. If findings remain, the changed nets among them that kept wires are
routed whole in the next pass, up to three passes, and then
the top layer goes up by one, to M6 at most. Two kinds of finding come from
holding a net apart from its own branch, a short between them at the
driver's pin and the minimum area of the net's own M1 shapes on that pin.
They disappear when the splice joins the two, so they are counted apart.
The step fails on any other finding, on a changed net without wires and on
a held net that gained any.

The splice step puts the changed nets' wiring into the cut step's DEF, with
each branch's wiring added to its net's own. It fails unless every other
net keeps the base's entry byte for byte and every other section
(components, pins, special nets and vias) is the base's, and it prints the
wire and via statements that the change adds and takes away and the
layers they lie on: the masks that the change costs.

The final step reads the spliced DEF and creates the supply pins again
after the signal pins, in the order that the base's database holds them,
because the abstract lists pins in that order. No cell moved, so the filler
step must add no cell, and the step fails if it does. It then checks the
placement and antennas and writes the database, netlist and parasitics. The
views are written as for the base's final stage, each Liberty corner in a
session of its own, and the top's ECO stage checks that the abstract is the
1.1 tile's byte for byte (``doc/flow_top.rst``).

In the sign-off run of ``runs/13_release_1_2.rst`` the change connected 64
spare gates and changed 204 nets: 80 routed whole and 124 that kept their
wires and gained a branch, on M2 and M3 in two passes, the second without a
violation. It added and took away wires on M1, V1, M2, V2 and M3 only, and
19,517 nets kept their DEF entries byte for byte. The stage's own report
gives +30.6 ps of setup slack at SS and +11.3 ps of hold at FF, the
figures of the 1.1 final stage, and the antenna check found no violation.
