Implementation flow
===================

Each level (``rse_tile``, ``bowhead_rse``) is built by make in stages, each
reading the database of the stage before and writing its own, so a stage can
be run again alone. Every stage writes under ``BUILD``, by default
``build/1g35``, since the layout is built at the 1.35168 GHz grade. The tools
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
   * - threshold classes on the routed layout (since release 1.5)
     - part of ``make LEVEL-final``; ``make bowhead_rse-vt`` at the top
     - ``4_vt.odb``, ``4_vt.def``, ``4_vt.spef`` (the route's or ECO's
       parasitics), ``reports/4_vt_*``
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

Since release 1.5 the tile's layout is priced by its bench's port activity
(``flow/rse_tile/rules.mk``), its route stage buffers scan inputs left
inside the hold margin at their own pins, and its ``4_vt`` stage
(``flow/rse_tile/vt.tcl``) makes LVT and SLVT cells RVT where every path
keeps 15 ps at SS, and hold buffers of short input paths LVT
(``runs/21_power_attempts_2_3.rst``).

``make synthesis``, ``floorplan``, ``place``, ``picture``, ``equivalence``,
``equivalence-place`` and ``equivalence-final`` run the stage for ``LEVEL``
(default ``rse_tile``). The placed and final netlists hold the scan chains, so
their checks hold ``scan_en`` at 0 and leave the scan outputs out of both
designs. ``THREADS`` (default 4) is passed to every tool. The tile's targets
for the stages after placement and its views are listed in its own sections
below. ``make sim`` and ``make model-check`` run the top testbench and
the reference model's test in the simulator, with ``SEED`` (default 1).

A stage runs again when the content of its inputs changes, not their dates.
Each stage has a stamp in ``build/LEVEL/stamps/`` that holds the sha256 of its
input files and settings. The stamp is rewritten only when that sum changes,
and the stage's output depends on the stamp alone. A level adds its stages by
setting its sources and constraints in ``flow/LEVEL/rules.mk`` and calling the
``level_rules`` template of the Makefile. The templates ``layout_stage``
(a stage after placement, with the Liberty corners of its session),
``view_rules`` (abstract and timing views of a stage), ``timing_rules`` and
``gds_rules`` add the later steps.

Sign-off at both grades
-----------------------

Sign-off judges each level with its own bench, named in
``designs/LEVEL-1g35.json`` and ``designs/LEVEL.json``, which give every
bench run ``+period_ns=0.7398`` and ``+period_ns=0.8138`` so that the
benches and their power runs clock at the grade's period: the top with
``tb/bowhead_rse_tb.sv`` and the tile with ``tb/rse_tile_tb.sv``. The top never makes gaps inside clusters, resets in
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
``signoff/rse_tile.shared.toml``).

``make signoff`` builds both levels once from the checkout in ``build/1g35``
(``BUILD``), at 739.8 ps, and judges that one layout through four
configurations: ``signoff/rse_tile-1g35.toml`` and ``signoff/rse_tile.toml``,
then ``signoff/bowhead_rse-1g35.toml`` and ``signoff/bowhead_rse.toml``, the
tile's before the top's. The ``-1g35`` files judge the 1.35168 GHz grade
(739.8 ps, the locked ``LEVEL-1g35.limits.toml``, 2.75 mW per SRAM); the
others judge the specification's own 1.2288 GHz (813.8 ps, the locked
``LEVEL.limits.toml``, 2.5 mW per SRAM), with ``designs/LEVEL.json`` and
every bench run at ``+period_ns=0.8138``. What both grades share is in
``signoff/LEVEL.shared.toml``, and the top of each grade reads the tile's
run of the same grade. The constraints carry each grade's period
(``constraints/LEVEL/func.sdc`` at 739.8 ps, ``func_1g23.sdc`` at
813.8 ps; scan shift stays at 100 MHz in ``shift.sdc``).

The project's own checks whose figures depend on the clock run at both
grades, each into a folder of its grade: flat timing in both modes
(``build/1g35/flat_timing/GRADE``; the two grades' shift sessions time the
same paths at the same 10 ns clock), the power ratios
(``build/1g35/power_ratios/GRADE``, bench runs at 0.7398 and 0.8138 ns) and
the tile boundary check (``make tile-boundary-1g35`` and
``tile-boundary-1g23``, into ``build/1g35/tile_boundary/GRADE``). The others
read no clock period and run once (``signoff.mk``): the layout targets, the
spare cells, scan shift through every chain, the reset check, the clock
stop check (at 739.8 ps) and the decap sums. Every one of the 21 steps runs
even after a failure, and the last line counts them. ``SIGNOFF_JOBS`` sets
the command's cores apart from the layout's ``THREADS``, and
``SIGNOFF_FLAGS=--record`` writes the figures to ``runs/signoff.csv``. The
release runs are ``signoff run signoff/NAME.toml --release`` on all four
configurations. ``make handoff`` writes the views from the one layout with
a standalone SDC for each grade (``bowhead_rse_func.sdc`` at 739.8 ps,
``bowhead_rse_func_1g23.sdc`` at 813.8 ps) and one for ``shift``.

Releases 1.1 and 1.2 are rebuilt by ``make release-1.2`` from a worktree of
their sign-off commit c87f64c, with that commit's own flow and make files
(``doc/release_notes.rst``, section "Rebuilding earlier releases").

Pictures and cell counts
------------------------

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

Make targets
------------

Besides the stage targets above, and each level's views under its own
sections, make has the targets below. The three that concern the top alone
(the notch test of its abstract, the spine's mouth and the split of the
boundary paths' time) are listed in ``doc/flow_top.rst``, section "Make
targets of the top".

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make ci``
     - the landing checks: sign-off's lock, design, bench, coverage and
       mutant checks at both levels through the 1.35168 GHz configurations
       (the tile's with its fault cases), lock, design and bench through the
       1.2288 GHz ones, the rerun rule's cases, the model's own
       test, the clock stop check and its faults, the worktree of release
       1.2's sign-off commit (the first step of ``make release-1.2``) and
       the sources against 1.2's, the tile through placement with its
       equivalence, layout target and early sign-off checks at both grades,
       the tile's views with their corner check and its cases, and the
       top's synthesis with its early sign-off at both grades; the test
       command of the repository. A sign-off run whose only fault is a bench
       refused as it starts ("Text file busy") is made once more, and the
       first run's log is kept (``scripts/bench_run.sh``)
   * - ``make rse_tile-gds``, ``make bowhead_rse-gds``
     - a level from RTL to GDS in ``build/1g35`` (``THREADS`` defaults to 4)
   * - ``make signoff``
     - release 1.4: both levels to GDS once, ``signoff run`` on the four
       configurations of the two grades and the project's own checks on the
       final layouts, those that depend on the clock at both grades;
       ``SIGNOFF_JOBS`` sets the command's cores and
       ``SIGNOFF_FLAGS=--record`` writes the figures to
       ``runs/signoff.csv``
   * - ``make release-1.2``
     - releases 1.1 and 1.2 rebuilt in a worktree of c87f64c with its own
       make, into ``build/release_1_2/build``, and both 1.2 ECO DEFs
       checked against the release notes' sums
   * - ``make release-1.2-sources``
     - ``model/``, ``tb/`` and ``rtl/`` against c87f64c's with
       ``eco/release_1_2.patch`` applied, file for file, but for the files
       that releases 1.4 to 1.6 change (``release.mk`` lists them)
   * - ``make release-1.2-boundary``
     - the boundary check at 813.8 ps on release 1.2's rebuilt layouts with
       1.2's constraints (``build/release_1_2/tile_boundary/``)
   * - ``make tile-pin-places``
     - ``flow/rse_tile/pins.txt`` written anew from the rebuilt 1.2 tile
   * - ``make tile-boundary-1g35``, ``make tile-boundary-1g23``,
       ``make tile-boundary-cases``
     - every tile pin against its group's budget and minimum delay, setup
       at SS and hold at FF, in both modes, with views and flat, at each
       grade (``build/1g35/tile_boundary/GRADE/report.txt``;
       ``make tile-boundary`` runs both), and the check on seven bad inputs
   * - ``make rse_tile-rtl-equivalence``, ``make
       rse_tile-rtl-equivalence-cases``
     - the tile's RTL against release 1.3's, register for register but for
       the eight saturated bits and from reset on every output, and each job
       on a bad candidate
   * - ``make clock-stop-check``, ``make clock-stop-faults``
     - every gated clock rises only where its gate may open and reset sets
       its state, on the bench's own runs, and the 13 faults it must catch
   * - ``make worst-paths``, ``make worst-paths-grades``
     - the three worst setup paths at SS and hold paths at FF of each
       level's final layout in each mode, with where their time goes, on
       sign-off's parasitics (``build/1g35/worst_paths/``); run after
       sign-off, whose folder ``PATHS_SIGNOFF_DIR`` may name. It includes
       ``make tap-paths``, the worst setup slack of each tap field of the
       tile from its accumulator to the tap word registers and on to the
       ``tap_word`` ports (``build/1g35/worst_paths/rse_tile/tap_paths.txt``);
       ``make worst-paths-grades`` runs it for each grade on that grade's
       sign-off run (``build/1g35/worst_paths/GRADE``)
   * - ``make handoff``
     - from the final layouts: the top's GDS, L-shaped abstract and Liberty
       per corner, the tile's Liberty per corner, the netlists, SPEF per
       corner and spare cell lists of both levels and the standalone SDC of
       each mode in ``build/1g35/handoff``; it fails on a missing, empty or
       dependent view, on a spare cell list whose count differs from its
       level's final DEF, and on a Liberty view without its own corner's
       delays
   * - ``make spare-trial``, ``make LEVEL-spares``
     - the trial mappings of the representative changes onto the spare
       kinds (``runs/spare_trial.csv``), and the spare cells of a final
       layout against its placement, ties, coverage and pool
   * - ``make decap-cells``, ``make decap-added``
     - the decap cells' capacitance and leakage in the circuit simulator, and
       their sums in each level's final layout
   * - ``make check-faults``
     - the project's own checks on damaged copies of their inputs, the
       release check on the rebuilt 1.2 tile among them
   * - ``make check-view-corners``
     - the corner check of the Liberty views, which ``make rse_tile-views``,
       ``make bowhead_rse-views`` and ``make handoff`` run (every delay table
       slower from FF to TT to SS, so that no view carries another corner's
       delays), on damaged copies of the tile's fast view
   * - ``make check-bench-race``
     - the rule by which the landing checks make a sign-off run once more,
       on cut-down reports and with a stand-in for the command: only a run
       whose every unmet item is a refused bench is made again, once
   * - ``make sim``, ``make model-check``
     - the testbench and the model's own test in the simulator

Repository
----------

The repository holds the design, its flow and checks, and their records:

.. list-table::
   :header-rows: 1

   * - path
     - contents
   * - ``doc/``
     - specification, interface note, design review, flow notes,
       integration notes and release notes
   * - ``rtl/``, ``model/``, ``tb/``, ``sim/``
     - RTL, reference model, testbench, simulation models of the kit's
       memory and clock gate
   * - ``constraints/``
     - SDC by level and mode
   * - ``flow/``, ``tools/``
     - the layout scripts by level and stage; the tool layer (see
       ``tools/README.rst`` for the tools, their versions and the tool
       behind each step)
   * - ``signoff/``, ``designs/``
     - sign-off configurations of both grades (``LEVEL-1g35`` at
       1.35168 GHz, ``LEVEL`` at 1.2288 GHz) and what they share
       (``LEVEL.shared.toml``), locked limits and open items
   * - ``eco/``
     - the change of release 1.2 to the RTL, model and benches as a patch,
       folded into ``rtl/``, ``model/`` and ``tb/`` at 1.3 and kept as the
       record that ``make release-1.2-sources`` applies
   * - ``release.mk``, ``boundary.mk``, ``boundary_paths.mk``
     - the rebuild of releases 1.1 and 1.2, the checks against them and
       1.2's boundary; the tile boundary check; the split of the boundary
       paths' time
   * - ``scripts/``, ``tests/cases/``
     - the project's own checks, and the damaged inputs that each is seen to
       fail on (``make check-faults``)
   * - ``runs/``
     - the table of runs and a record of each run that decided something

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
(``runs/14_release_1_3.rst``). Since release 1.4 the saturation stands
before the tap word register, so that buffer is all that follows the
register (see `Port budgets`_).

Port budgets
~~~~~~~~~~~~

Every tile input is driven by a register of the top's trunk on the spine, and
every tile output is captured by a register of a return chain on the spine.
A budget is the time that the top's side of such a path may take, counted
from the mean clock arrival at the tile's registers. Since release 1.4 each
group of ports whose share of the top differs has a budget of its own
(``port_budget`` in ``func_clock.sdc`` and ``shift.sdc``), a fixed time that
is the same at both grades. The specification lists them (section "Release
1.4"). At every pin of its group a budget B must lie between the top's share
S and the tile's need N:

::

   S + 20 ps  <=  B  <=  (T - u) - N - 20 ps

T - u is 714.8 ps at 739.8 ps. ``make tile-boundary`` measures S and N on
routed layouts, with the tiles as timing views and flat (specification,
section "The boundary check"). The 20 ps on each side is there so that
routing and repair alone cannot push a share or a need past the budget.

Up to release 1.3 every functional port had one budget, taken from an
estimate of the top's side of about 160 ps each way (trunk clock-to-output,
wire and skew in; wire, return select, setup and skew out). It was a fifth
of 813.8 ps, 162.8 ps, up to release 1.2 and stayed 162.8 ps as a fixed time
at 1.3. The top as built takes far more. On the layouts of 1.3
(``runs/15_boundary_1_3.rst``, flat; views only where worse) the worst pin
of each group gave:

.. list-table::
   :header-rows: 1

   * - group
     - worst share (ps)
     - tile's need there (ps)
     - one budget would fit (ps)
   * - ``ray_control``
     - 357.6 (``u_tile_1`` ``ray_first``)
     - 197.9
     - 377.6 to 447.6
   * - ``ray_phasor``
     - 376.5 (``u_tile_0`` ``[14]``)
     - 200.9
     - 396.5 to 466.4
   * - ``ray_rx_gain``
     - 358.9 (``u_tile_7`` ``[9]``)
     - 219.1
     - 378.9 to 453.2
   * - ``ray_tx_gain``
     - 377.8 (``u_tile_1`` ``[64]``)
     - 205.4
     - 397.8 to 444.9
   * - ``lane_en``
     - 183.7 (``u_tile_3`` ``[2]``)
     - 414.2
     - 203.7 to 289.9
   * - ``rst``
     - 197.5 (``u_tile_4``)
     - 417.3
     - 217.5 to 289.0
   * - ``tap_word``
     - 363.0 (``u_tile_6`` ``[76]``, views)
     - 175.8
     - none
   * - ``tap_valid``
     - 482.8 (``u_tile_6``, views)
     - 184.9
     - none
   * - ``scan_en`` (``shift``)
     - 2,827.6 (``u_tile_3``)
     - 591.3
     - 2,847.6 to 9,352.0
   * - ``scan_in`` (``shift``)
     - 301.7 (``u_tile_0`` ``[2]``)
     - 216.2
     - from 321.7
   * - ``scan_out`` (``shift``)
     - 412.7 (``u_tile_3`` ``[3]``, views)
     - 196.7
     - from 432.7

Every slack was positive, and the paths closed only because the tile's side
took far less than the 552 ps that 162.8 ps left it, so the tile's budgets
bounded nothing. ``tap_word`` had no budget, since bit 0 of a field
(``tap_word[48]``) needed 385 to 415 ps in every tile through the saturation
after its register, and neither had ``tap_valid``, whose share holds the
return select's fan-out after the pin.

Release 1.4 took the saturation off the output paths (below), split the
groups and set the budgets from routed layouts (``runs/17_release_1_4.rst``).
The first setting, each group's worst share on the layouts of the moved
saturation plus about 35 ps, failed four groups once both levels were laid
at it: the tile's need margin at ``lane_en`` (12.9 ps) and ``ray_tx_gain``
(19.3 ps), the share margin at ``tap_word`` (20.1 ps), and ``scan_en``,
whose tree had grown to 1,402 ps (share 3,359.4 ps against 2,950 ps). The
top's shares also moved from one layout to the next by far more than the
28.6 ps seen between the tree and routing at 1.3 (``tap_valid`` reached
576.7 ps on one trial layout). The second setting, counted as the second
attempt, keeps room on the share side where the tile's need allows it. On
the layouts laid at it, both grades:

.. list-table::
   :header-rows: 1

   * - group
     - budget
     - worst share
     - need
     - share margin
     - need margin, 739.8 / 813.8 ps
     - hold margin
   * - ``ray_control``
     - 400
     - 349.7
     - 283.9
     - 50.3
     - 30.9 / 104.9
     - 44.6
   * - ``ray_phasor``
     - 450
     - 374.9
     - 236.2
     - 75.1
     - 28.6 / 102.6
     - 35.2
   * - ``ray_rx_gain``
     - 440
     - 339.1
     - 246.2
     - 100.9
     - 28.6 / 102.6
     - 27.8
   * - ``ray_tx_gain``
     - 455
     - 395.4
     - 237.0
     - 59.6
     - 22.8 / 96.8
     - 43.4
   * - ``lane_en``
     - 210
     - 162.7
     - 467.8
     - 47.3
     - 37.0 / 111.0
     - 29.6
   * - ``rst``
     - 250
     - 198.3
     - 407.4
     - 51.7
     - 57.4 / 131.4
     - 37.7
   * - ``tap_word``
     - 430
     - 373.8
     - 209.8
     - 56.2
     - 75.0 / 149.0
     - 12.2
   * - ``tap_valid``
     - 530
     - 509.6
     - 147.0
     - 20.4
     - 37.8 / 111.8
     - 31.2
   * - ``scan_en`` (``shift``)
     - 3,700
     - 3,135.0
     - 601.9
     - 565.0
     - 6,673.1
     - 285.8
   * - ``scan_in`` (``shift``)
     - 2,000
     - 287.6
     - 267.6
     - 1,712.4
     - 7,707.4
     - 42.6
   * - ``scan_out`` (``shift``)
     - 2,000
     - 343.5
     - 306.3
     - 1,656.5
     - 7,668.7
     - 20.7

Times are in ps. ``tap_valid`` is the tightest group, since the top keeps
the return select's fan-out after its pin. The shares and hold figures of
the layouts of the sign-off run are in its boundary reports
(``build/1g35/tile_boundary/GRADE/report.txt``), not here.

The minimum input delay is -25 ps in sign-off: the top's earliest change
reached up to 19.1 ps before the tile's mean clock arrival on the layouts
of 1.4, and 2.2 ps on the final ones; outputs keep 0. The layout keeps
-30 ps: at -30 ps in sign-off too, one input path of the final tile missed
hold at FF by 0.1 ps, since its setup carried the layout's margin
(``runs/17_release_1_4.rst``). Inputs
are driven by ``BUFx4`` and outputs carry 15 fF (75 um of wire and a
buffer's input).

Synthesis and every layout stage read ``func_layout.sdc``, which sets
``port_margin`` to 20 and ``port_hold_margin`` to 5 and reads ``func.sdc``,
so every budget is 20 ps larger there and every input's minimum delay 5 ps
earlier. The tile is thus built to keep 20 ps between its need and the
budget that sign-off reads, which is the boundary check's need margin. The
flow's own timing of the tile (the stage reports and ``make
rse_tile-timing``) uses the same file, so its port paths carry that margin.

Since release 1.4 every tile output is a register output behind a buffer of
its own: the saturation stands before the tap word register. The largest
clock arc of the tile's view at its first table point
(``scripts/view_arcs.py``, ``runs/17_release_1_4.rst``):

.. list-table::
   :header-rows: 1

   * - tile view
     - ``tap_word[0]``
     - slowest ``tap_word``
     - ``tap_valid``
   * - release 1.3
     - 440.1 ps
     - 528.1 ps
     - 334.9 ps
   * - saturation moved, 1.3's budgets
     - 326.5 ps
     - 470.1 ps
     - 337.0 ps
   * - release 1.4, second budgets
     - 297.0 ps
     - 333.0 ps
     - 278.1 ps

In ``func`` ``scan_en`` is held at 0 by case analysis in ``func.sdc``. Up to
release 1.3 that case analysis stood in ``func_clock.sdc``, which the timing
views read, so the views had no check at ``scan_en`` and the top's ``shift``
mode left the path into the tiles untimed. ``views.sdc`` reads
``func_clock.sdc`` and ``interfaces.sdc`` only, so the views now keep
``scan_en``'s checks. In ``shift`` the budget of ``scan_en`` is 3,700 ps:
the top's own 2.0 ns input budget, its tree, up to 1.6 ns on the layouts of
release 1.4, and a margin. The other groups keep 2.0 ns, a fifth of the
10 ns shift clock.

The drivers are set in ``func.sdc`` and ``shift.sdc`` only, since a timing
model counts the driving cell into every arc and the top then times its own
buffer in front of the pin again.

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

The layout of release 1.4, laid at the second budget setting, gave by the
flow's own figures 2,706.5 um2 of cells (59.9%), SLVT 7.9% of the cells,
setup +3.7 ps at SS and hold +0.4 ps at FF on its layout constraints, which
carry the 20 ps margin on the port paths (``runs/17_release_1_4.rst``). Its
sign-off figures are in the README.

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
1.2 (``doc/release_notes.rst``, section "Rebuilding earlier releases").

In the sign-off run of ``runs/13_release_1_2.rst`` the change connected 64
spare gates and changed 204 nets: 80 routed whole and 124 that kept their
wires and gained a branch, on M2 and M3 in two passes, the second without a
violation. It added and took away wires on M1, V1, M2, V2 and M3 only, and
19,517 nets kept their DEF entries byte for byte. The stage's own report
gave +30.6 ps of setup slack at SS and +11.3 ps of hold at FF, the figures
of the 1.1 final stage, and the antenna check found no violation.
