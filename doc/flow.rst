Implementation flow
===================

Each level (``rse_tile``, ``bowhead_rse``) is built by make in stages, each
reading the database of the stage before and writing its own, so a stage can
be run again alone. Every stage writes under ``BUILD``, by default
``build/1g35``, the folder of release 1.3's 1.35168 GHz grade. The tools
behind each stage are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - stage
     - command
     - writes (under ``build/1g35/LEVEL/``)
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
``designs/LEVEL-1g35.json``, which gives every bench run
``+period_ns=0.7398`` so that the benches and their power runs clock at the
grade's period: the top with ``tb/bowhead_rse_tb.sv`` and the tile with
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
``signoff/rse_tile-1g35.toml``).

``make signoff`` judges the layouts of release 1.3 in ``build/1g35``
through ``signoff/rse_tile-1g35.toml`` and ``signoff/bowhead_rse-1g35.toml``,
each of which includes the grade's locked limits. Releases 1.1 and 1.2 are
rebuilt by ``make release-1.2`` from a worktree of their sign-off commit
c87f64c, with that commit's own flow and make files (README, section
"Release").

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

The outline is frozen at 760 sites by 408 rows (41.04 x 110.16 um of
core), the core that release 1.0 sized at its RTL freeze. The sizing rule
aims the routed tile at 58% utilization (cells and taps over core), as
sign-off counts it. Because the flops are swapped for their scan twins after
the floorplan, each flop is counted at its twin's area. Taps, the scan
enable tree, the clock tree, hold buffers and timing repair then add to the
cells. In the first complete runs they added 6.6% to 7.9% of the sizing
area by the end of routing, so the core is sized for 8% growth. The core
height is 408 rows (110.16 um), so that the tile stands as tall as the
south row of the top, and the width followed from the area. A margin of
four rows (1.08 um) surrounds the core.

Since release 1.3 the floorplan keeps 760 sites whatever the synthesized
area and prints what the rule would give. At 739.8 ps synthesis picks larger
forms, and the rule gave 767 sites: a die 43.578 um wide, over the outline
goal, and a top 1.3 um wider, since the top's floorplan follows the tile's
size (``runs/14_release_1_3.rst``). With the core frozen both outlines, the
pins and the channels stay those of release 1.2.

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

The table gives release 1.0's sizing. The first cut of the plan (60 x
112 um) assumed 25,000 cells. At 15,524 cells the tile is about 70% of that
width, and the top's outline was re-derived from these figures.

Every pin is on the north edge, which faces the spine in both rows of the top
(the west row is placed mirrored), in bus order from west to east: ``clk``,
``rst``, the ray inputs, the transmit gains, ``lane_en``, ``scan_en``,
``scan_in``, ``tap_valid``, ``tap_word`` and ``scan_out``, on M3 and M5.
Releases 1.0 to 1.2 placed them with the pin placer in that order. On 1.3's
netlist the placer slid the group 0.216 um west, so since 1.3 the floorplan
places every signal pin from ``flow/rse_tile/pins.txt``, a table of each
pin's layer and box in release 1.2's final tile DEF, and stops unless every
signal port gets exactly one pin from it. ``scripts/pin_places.py`` writes
the table, and ``make tile-pin-places`` rebuilds release 1.2 and writes it
anew; the floorplan then equals 1.2's pin for pin.

Taps are placed every 25 um in each row with caps at the row ends. The grid has rails on M1 and M2 and VDD and VSS straps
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

Since release 1.3 every output gets a buffer of its own as well, so that no
port's net also feeds logic inside the tile. A timing view charges each
output arc with the largest load of the other outputs. On 1.3's first
layout ``tap_word[15]``'s net also fed the saturation of bit 0, and the
view gave the arc to ``tap_word[0]`` 760 ps at its smallest load where the
tile's own timing gave 484 ps, so the top's return chain missed by 140 ps
after its clock tree. With the buffers the view's arc is 443.7 ps
(``runs/14_release_1_3.rst``).

Port budgets
~~~~~~~~~~~~

Every tile input is driven by a register of the top's trunk on the spine, and
every tile output is captured by a register of a return chain on the spine.
The budgets are the time that the top's side of these paths takes, counted
from the mean clock arrival at the tile's registers. Each mode file sets
them (``port_budget``): 162.8 ps in ``func`` and 2.0 ns, a fifth of the
10 ns clock, in ``shift``.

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
   * - budget in ``func``
     - 162.8 ps
     - 162.8 ps

Up to release 1.2 the budget was a fifth of the 813.8 ps period. The top's
side of these paths does not shrink with the period, and a fifth of
739.8 ps (148 ps) would leave it 12 ps short on each side, so since release
1.3 the budget is 162.8 ps as a fixed time. The tile keeps the period less
the budget and the uncertainty, 552 ps at 739.8 ps, for the path from its
pin to its first register, or from its output register to its pin, which
needs under 150 ps because the tile registers every input and output.
The minimum delays are 0, so hold at the tile's input registers is checked
with no help from the top. Inputs are driven by ``BUFx4`` and outputs carry
15 fF (75 um of wire and a buffer's input). In ``func`` ``scan_en`` is held
at 0; in ``shift`` it is free with the budget of ``shift``.

The estimate above does not hold for the top as built. ``make
tile-boundary`` times the top's paths into and out of every tile and counts
the top's share of the period from the mean clock arrival at the tile's
registers. On the layouts of 1.3 in ``build/1g35`` (final DEFs
``32ceb0d5...`` for the tile and ``6cf24cb3...`` for the top) the share
reached 377.8 ps into the tiles (flat, ``ray_tx_gain`` of ``u_tile_1``) and
482.8 ps out of them (with timing views, ``tap_valid`` of ``u_tile_6``),
while every slack was positive (at least 116.7 ps in and 44.7 ps out). The
paths close because the tile's side takes far less than the time left to
it. The tile's budgets therefore do not bound these paths, and only the
top's timing covers them. The check ends FAIL, and this is open (README).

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

Results of release 1.3, from the stage reports of ``make signoff
SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=10`` in a clean clone of
commit b9b5f12, spare cells included. The floorplan reported that the
sizing rule would take 767 sites (2,449.1 um2 of sizing area) and kept 760,
and placed all 300 signal pins from the table. Setup and hold of the final
layout are from ``make rse_tile-timing``, one corner a session on the
extracted parasitics; the earlier stages time SS and FF together, on
estimated wires up to the global routes.

.. list-table::
   :header-rows: 1

   * - stage
     - cells (no taps or fill)
     - utilization
     - setup at SS (ps)
     - hold at FF (ps)
   * - placement
     -
     - 58%
     - -13.2 (ideal clock)
     - not repaired
   * - clock tree
     - 17,513
     - 59%
     - +26.4
     - +6.9
   * - global route, repaired
     - 17,695
     - 59%
     - +17.7
     - +12.7
   * - detailed route, extracted
     - 17,695
     - 59%
     - +30.2, TNS 0
     - +11.5
   * - final, extracted
     - 17,695
     - 59.0%
     - +30.25, TNS 0
     - +11.47

Detailed routing left no violation, and SLVT makes up 6.2% of the cells.
Sign-off passed every check on this layout (setup +37.2 ps, hold +13.2 ps).
The worst paths of the final layout (``runs/14_release_1_3.rst``) are the
lanes' operand register to ``product_rows`` (+30.2 ps), ``product_rows``
to ``lane_product`` (+33.0 ps), the receive gain rows (+31.7 ps) and the
one-cycle accumulate loop (+37.0 ps). Release 1.1's results are in
``runs/12_release_1_1.rst``.

ECO of release 1.2
~~~~~~~~~~~~~~~~~~

Release 1.2 changed the tile in metal and vias only, on its routed 1.1
database (``doc/specification.rst``, section "Release 1.2: the metal-only
change"). Its steps were a check that the rebuilt 1.1 tile's final DEF
hashes to the sum that 1.1 recorded, the patched sources, a comparison of
the RTL before and after the patch endpoint by endpoint, the mapping of
each changed cone onto the spare gates' cells, the edit on the routed
database, the cut of the wires that the edit leaves without a pin, the
routing of the changed nets alone with every other net held, the splice of
their wiring into the base's DEF and a final step with the views and GDS.
Since release 1.3 folds the patch into the RTL, these scripts and their
rules are no longer in this tree. They are those of commit c87f64c, release
1.2's sign-off commit, and ``make release-1.2`` runs them in a worktree of
that commit, with its own make, and checks the result against the sums of
1.2 (README, section "Release").

In the sign-off run of ``runs/13_release_1_2.rst`` the change connected 64
spare gates and changed 204 nets: 80 routed whole and 124 that kept their
wires and gained a branch, on M2 and M3 in two passes, the second without a
violation. It added and took away wires on M1, V1, M2, V2 and M3 only, and
19,517 nets kept their DEF entries byte for byte. The stage's own report
gave +30.6 ps of setup slack at SS and +11.3 ps of hold at FF, the figures
of the 1.1 final stage, and the antenna check found no violation.
