Bowhead-RSE integration notes
=============================

``bowhead_rse`` is a hard block with eight ``rse_tile`` blocks and seven
256x128 memories inside, one clock ``clk`` (in ``func`` either grade at
releases 1.4 to 1.6, 1.35168 GHz at release 1.3 and 1.2288 GHz in releases 1.0 to
1.2; 100 MHz in ``shift``)
and one supply pair ``VDD``/``VSS`` at 0.63 V (SS). These notes
give what the chip needs to place, power, clock and time it from its views.

Every figure below names the run that gave it. `Release 1.6`_ gives what
changes at the configuration port and which views change, `Release 1.5`_ the
power of the release-1.5 layouts by level and group, `Release 1.4`_ what
changes for the chip with one layout at both grades, `Release 1.3`_ what
changes at the 1.35168 GHz grade, `Release 1.2`_ the metal-only change of
1.2 and `Release 1.1`_ the changes of 1.1. Figures of 1.1 and 1.2 in these
sections are history and are marked with their release. The sections after them describe the views of release 1.3 as they
are built, with the figures of its runs. Those rest on one pair of layouts,
whose final DEFs hash to the sums that sign-off's reports list
(``32ceb0d5...`` for the tile, ``6cf24cb3...`` for the top, see
``doc/integration_pins.rst``). Every run was made in one clean clone of
commit b9b5f12, whose build folder for the grade is ``build/1g35``:

- The sign-off run: ``make signoff SIGNOFF_FLAGS=--record THREADS=8
  SIGNOFF_JOBS=10``, which built both levels from the RTL to GDS. It judged
  each level with the sign-off command, whose verdict is PASS at the tile
  and at the top, with every check passed or not applicable
  (``build/signoff/LEVEL-1g35/report.json``). The same run made the
  project's own checks on the final layouts (the final targets and the
  spare cells of both levels, ``rse_tile-scan-sim``,
  ``bowhead_rse-scan-sim``, ``flat-timing``, ``reset-x-check``,
  ``clock-stop-check``, ``power-ratios`` and ``decap-added``) and ended
  with "signoff: 15 passed, 0 failed". ``doc/integration_pins.rst`` is
  generated from its final DEF of the top.
- The release runs on the same layouts (``signoff run --release``,
  ``build/signoff_release/LEVEL-1g35/``): the verdict is PASS at the tile
  and at the top. Their figures are those of the sign-off run, but for the
  RTL simulation's run time.
- The hand-off run: ``make handoff THREADS=4`` and then
  ``make handoff-notch-test`` on the same layouts. The hand-off check
  passed its 21 views, every delay table of each level's views was slower
  from FF to TT to SS, each spare cell list held as many cells as its
  level's final DEF, and the project's and the written constraints agreed
  at all 255 ports in all six runs. The notch test passed.
- The path runs on the same layouts, which only read them:
  ``make -j2 worst-paths`` (``build/1g35/worst_paths/``),
  ``make tile-boundary`` (``build/1g35/tile_boundary/report.txt`` at that
  commit; since 1.4 a report per grade in
  ``build/1g35/tile_boundary/GRADE/``), and
  ``make bowhead_rse-arrivals`` and ``make rse_tile-arrivals`` with
  ``THREADS=2`` (``build/1g35/arrivals/``).

The last section lists each figure with the file it was read from, so that
the notes can be brought up to date when the views are written again.

Release 1.6
-----------

Release 1.6 is release 1.5 with one change: ``cfg_tready`` falls before
the parser resets when ``rst_n`` falls, so a configuration master that is
not reset with the engine loses no beat (``doc/interface.rst``, "Reset",
gives the edges). The tile, its layout and its views are 1.5's, byte for
byte. The top is laid out again, so a chip takes the top's views again;
its pins, outline, modes and budgets are 1.5's. In the engine's full-load
run (``make power-breakdown-GRADE``, ``runs/24_release_1_6.rst``) the
top's own cells draw 19.285 mW at 739.8 ps and 17.543 mW at 813.8 ps, and
the engine's standard cells 105.689 and 96.148 mW; the tile's figures
below stand. Sign-off figures and DEF sums are in
``doc/release_notes.rst``.

Release 1.5
-----------

Release 1.5 is release 1.4's engine, cycle for cycle, with less power at
the same work. Its RTL is 1.4's but for the tile's multiplier rows (stored
without sign copies, proven equal to 1.4 by ``make
rse_tile-multiply-equivalence``); ports, pins, outline, modes, supply and
the tile's port budgets are 1.4's. Both levels are laid out again, so a
chip takes every view again. Its sign-off figures, the sums of the final
DEFs and the release runs are in ``doc/release_notes.rst``.

Power by level and group
~~~~~~~~~~~~~~~~~~~~~~~~

The power ratios' full-load run of the engine (``make power-ratios-GRADE``
and ``make power-breakdown-GRADE`` on the final layouts, whose DEF sums
are in ``doc/release_notes.rst``; ``runs/22_top_power_attempts.rst``), standard cells at SS, in
mW; the memories are their Liberty figures (27.078 mW at 739.8 ps and
24.697 mW at 813.8 ps in this run):

.. list-table::
   :header-rows: 1

   * - group
     - one tile, 739.8 ps
     - one tile, 813.8 ps
     - top's own cells, 739.8 ps
     - top's own cells, 813.8 ps
   * - clock tree buffers and inverters
     - 0.980
     - 0.891
     - 3.052
     - 2.775
   * - clock gates
     - 0.008
     - 0.008
     - 0.026
     - 0.023
   * - register clock pins
     - 1.965
     - 1.786
     - 4.469
     - 4.062
   * - registers, data and outputs
     - 1.681
     - 1.529
     - 2.899
     - 2.636
   * - combinational logic
     - 5.175
     - 4.709
     - 4.086
     - 3.724
   * - repair and hold buffers
     - 0.979
     - 0.891
     - 4.858
     - 4.418
   * - spare cells
     - 0.004
     - 0.004
     - 0.009
     - 0.009
   * - total (of it leakage about 1%)
     - 10.792
     - 9.818
     - 19.398
     - 17.647

The engine's standard cells draw 105.796 mW at 739.8 ps and 96.248 mW at
813.8 ps at full load (release 1.4: 112.793 and 102.645 mW), 3.252 and
3.110 mW idle, 25.420 and 23.193 mW at partial load. A tile's own bench at
full load gives 13.017 mW at 739.8 ps and 11.842 mW at 813.8 ps in
sign-off's power check (1.4: 13.977 and 12.719 mW); a tile in the engine's
run draws 0.83 of that (10.792 of 13.017 mW), the two benches' workloads
being different.

What these figures leave out: the activity comes from simulations without
cell delays, so glitches are not counted; the memories' power is their
views' figure; the corner is SS at 0.63 V, where leakage is about 1% of
every figure, and at a hotter or faster corner leakage grows several
times. The full-load runs are the worst case of the benches; a chip's
budget should take its own traffic.

Release 1.4
-----------

Release 1.4 is release 1.3's engine, cycle for cycle, and one layout of it
serves both speed grades:

.. list-table::
   :header-rows: 1

   * - release
     - ``clk`` in ``func``
     - ``clk`` in ``shift``
   * - 1.4
     - 1.35168 GHz (739.8 ps) or 1.2288 GHz (813.8 ps), one layout
     - 100 MHz

The layout is built at 739.8 ps and judged by sign-off at 739.8 ps and at
813.8 ps, each grade with its own locked limits. A chip takes the same GDS,
abstract, netlists, parasitics and timing views at either clock; only the
functional constraints differ. The function, the ports, the top's pins and
outline, the modes, the supply and the top's port budgets (configuration
400 ps, tick 370 ps, tap port 325 ps, the same in ps at both grades) are
those of 1.3. Both levels are laid out again, since the tile's port budgets
changed, so a chip that holds release 1.3 takes every view again. The
tile's RTL changes where the symmetric saturation sits, now before its tap
word register, and the tile's ports show the same words at the same edges
(``doc/specification.rst``, section "Release 1.4").

The sign-off figures of release 1.4 (verdicts, slacks, IR drop, power and
the sums of the final DEFs) are not in these notes; ``doc/release_notes.rst``
gives them, with those of every release. The sections after `Release 1.1`_ still give release
1.3's views with the figures of its sign-off run.

Constraints of each grade
~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes one standalone file for each mode and grade from the
one layout:

.. list-table::
   :header-rows: 1

   * - file
     - grade
     - clock
   * - ``bowhead_rse_func.sdc``
     - 1.35168 GHz
     - 739.8 ps
   * - ``bowhead_rse_func_1g23.sdc``
     - 1.2288 GHz
     - 813.8 ps
   * - ``bowhead_rse_shift.sdc``
     - both
     - 10 ns

Each file names the port reference register resolved on the final top at
each corner, as in 1.3 (see `Port budgets`_). ``make handoff`` times each of
the three with the project's constraints and alone at SS, TT and FF and
fails unless both give the same reference and port slacks, and it fails
unless each file creates one clock at the period that its grade's locked
limits give (``func`` from ``signoff/bowhead_rse-1g35.limits.toml``,
``func_1g23`` and ``shift`` from ``signoff/bowhead_rse.limits.toml``). The
top's timing views are written in ``func`` at 739.8 ps and serve both
grades, since their arcs do not depend on the period. The IR analysis
counts each memory at 2.75 mW at 1.35168 GHz and at 2.5 mW at 1.2288 GHz.
The project's flat timing and power ratios run at each grade, into
``build/1g35/flat_timing/GRADE/`` and ``build/1g35/power_ratios/GRADE/``
(``1g35`` or ``1g23``).

The tile's budgets bounded by the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to 1.3 the tile's own sign-off gave the top 162.8 ps of every path across
a tile's edge, and the top took up to 482.8 ps of it
(``runs/15_boundary_1_3.rst``); only the top's timing bounded these paths.
Since 1.4 each group of tile ports has a budget of its own, set from the
top's measured share on routed layouts with 20 ps to spare, and ``make
tile-boundary`` fails unless at every tile pin the top's share stays at
least 20 ps under the pin's budget and the tile's need at least 20 ps under
what the budget leaves it, in ``func`` and ``shift``, at both grades. It is
a step of ``make signoff`` at each grade (``tile-boundary-1g35`` and
``tile-boundary-1g23``, reports in ``build/1g35/tile_boundary/GRADE/``). A
change of the tile that passes the tile's own sign-off therefore keeps these
paths met while the top's shares stay within their budgets. ``scan_en`` in
``shift`` is now also checked through the tile's views, so the top's
``shift`` timing covers the path into the tiles. All of this is inside the
engine and does not reach the chip's side of the ports.

Release 1.2's open item
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is not released again, but its layouts, rebuilt by ``make
release-1.2``, got the same boundary check once at 813.8 ps with release
1.2's own constraints (``make release-1.2-boundary``,
``runs/16_boundary_1_2.rst``). It ends FAIL on 9 of the 11 groups: the top
takes up to 524.9 ps of the period where the tile's sign-off allowed
162.8 ps, and ``ray_rx_gain`` and ``lane_en`` change up to 11.4 ps before
the tile's mean clock arrival, where that sign-off assumed no change before
it. Every path across a tile's edge still meets timing by the top's own
timing: in ``func`` setup by at least +80.3 ps and hold by at
least +25.0 ps, in ``shift`` setup by at least +6,697.6 ps and hold by
at least +46.7 ps. The exception is ``scan_en`` in ``shift``, which
release 1.2's tile views leave untimed and only flat timing times
(+6,697.6 ps setup, +226.3 ps hold). A chip that holds release 1.2 must therefore take the
top's timing with the tile's views, and flat timing for ``scan_en``, as the
bound on these paths, and run both again after any change of the tile.

Release 1.3
-----------

Each release is one speed grade of the same engine:

.. list-table::
   :header-rows: 1

   * - release
     - ``clk`` in ``func``
     - ``clk`` in ``shift``
   * - 1.0, 1.1, 1.2
     - 1.2288 GHz (813.8 ps)
     - 100 MHz
   * - 1.3
     - 1.35168 GHz (739.8 ps), ten cycles a sample at 135.168 MSPS
     - 100 MHz

Release 1.3 is release 1.2's engine, cycle for cycle, at the faster clock.
The function, ports, pins, outline, modes and supply are those of 1.2, and
so are the port budgets in ps (configuration 400 ps, tick 370 ps, tap port
325 ps), since the fabric and the convolver take the same time at either
clock. Both levels are synthesized and laid out again at 739.8 ps, so every
layer of both levels is new, and a chip that holds release 1.2 takes every
view again. The top's 255 pins and its outline, and the tile's outline and
pins, equal 1.2's. ``scripts/pin_table.tcl``, the generator of
``make integration-pins``, gives the same table of pins and supply straps
from the top's final DEF of 1.3 as from that of 1.1 and 1.2, and
``doc/integration_pins.rst`` now names the DEF of 1.3. The figures of this section come from ``make signoff
SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=10`` in a clean clone of
commit b9b5f12, which ended ``signoff: 15 passed, 0 failed`` with SIGNOFF
PASS at both levels.

Views at release 1.3
~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the views from the final stage (``5_final``) of
both levels in ``build/1g35``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - at 1.3
   * - ``bowhead_rse.gds``, ``bowhead_rse.lef``
     - new layouts, made by the same floorplan scripts in the outline and
       pins of 1.2
   * - ``bowhead_rse_SS.lib``, ``_TT.lib``, ``_FF.lib``,
       ``rse_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - written again from the new layouts; every tile output passes a
       buffer of its own in front of its pin
   * - ``bowhead_rse.v``, ``rse_tile.v`` and their SPEF
     - new
   * - ``bowhead_rse_func.sdc``
     - stands alone as before, with the clock at 739.8 ps; the port
       budgets in ps are unchanged, and the scan ports keep 162.8 ps, now
       a fixed time; the reference register is resolved on the new layout
   * - ``bowhead_rse_shift.sdc``
     - 10 ns, as before
   * - ``bowhead_rse_spare_cells.txt``, ``rse_tile_spare_cells.txt``
     - the free spare cells only, since every spare cell is free: 1.2's
       gates are in the RTL. There are no lists of used gates. The sign-off
       run's spare check found 444 gates and 24 tie cells in the tile and
       1,153 gates and 82 tie cells in the top, all free

Each level's final DEF of release 1.3 hashes to the sum below
(``doc/release_notes.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - ``5_final.def``, sha256
   * - ``rse_tile``
     - ``32ceb0d555e93cb93bdb500a95f7fb93338b7d8f6cd99995fff0caac2afd98d5``
   * - ``bowhead_rse``
     - ``6cf24cb3591311f97c53f9e45ba70f07db82884059ceb156dddc22409e003e0e``

Figures at release 1.3
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - at 1.3, sign-off run
     - at 1.1
   * - top, setup at SS and hold at FF (``func``), sign-off with the tiles'
       views
     - +33.3 ps, +10.2 ps
     - +36.4 ps, +10.6 ps
   * - flat timing, ``func`` setup at SS and hold at FF
     - +27.8 ps, +11.3 ps
     - +29.0 ps, +10.8 ps
   * - flat timing, ``shift`` setup at SS
     - +321.4 ps
     - +334.7 ps
   * - IR drop of the top at its M9 pins, ``VDD`` and ``VSS``
     - 1.528%, 1.394%, each memory at 2.75 mW
     - 1.222%, 1.146%, each memory at 2.5 mW
   * - IR drop of the tile at its M6 pins, ``VDD`` and ``VSS``
     - 0.396%, 0.379%
     - 0.398%, 0.387%
   * - left of 3% for the chip's grid, ``VDD``
     - 1.08%
     - 1.38%
   * - standard-cell power at full load (``make power-ratios``)
     - 111.41 mW, memories 27.05 mW
     - 98.36 mW, memories 24.76 mW
   * - idle and partial load, share of full load
     - 3.3%, 24.0%
     - 3.1%, 23.9%
   * - sign-off's power, tile and top
     - 13.76 mW, 167.8 mW
     - 12.166 mW, 149.51 mW
   * - decap cells, tile and top's own rows, at SS
     - 4.57 pF, 11.43 pF
     - 4.12 pF, 12.20 pF

The tile's port budgets are a fixed 162.8 ps in ``func`` in 1.3, where they
were a fifth of the period. ``make tile-boundary`` shows that the top's
side of the paths across the tile boundary takes up to 377.8 ps in and
482.8 ps out, so the tile's budgets do not bound these paths. The top's
timing covers them, with at least 44.7 ps of slack at SS on the way out
and 117.9 ps on the way in, the tiles timed by their views
(``build/1g35/tile_boundary/report.txt`` at b9b5f12). This is inside the
top and does not reach the chip's side of the ports. Release 1.4 sets the
tile's budgets from these shares (`The tile's budgets bounded by the
top`_).

Release 1.2
-----------

Release 1.2 makes the range of every tap symmetric, -32767 to 32767
(``doc/interface.rst``). The change sits in each tile after its tap word
register and is made in metal and vias only, on the tile's layout of
release 1.1: 64 of the tile's spare gates are connected and 204 of its nets
are routed again. No cell is added, removed, moved or resized, and the
tile's pins and abstract are those of 1.1. The top's own layout is that of
1.1: its netlist, placement, clock tree and wiring do not change. The
figures of the change come from ``make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` in a clean checkout of commit c87f64c, which ended
``signoff: 16 passed, 0 failed``, and from ``make handoff`` in the same
clone on the same layouts, which wrote 23 views and passed its checks
(``runs/13_release_1_2.rst``). Both levels' 1.2 sign-off passed, in the
recorded and in the release run.

Views at release 1.2
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - view
     - at 1.2
     - reason
   * - ``bowhead_rse.gds``
     - replaced
     - it holds the ECO tile's layout in all eight tile instances; the
       top's own shapes are those of 1.1
   * - ``bowhead_rse.lef``
     - the same as 1.1's, byte for byte
     - the top's outline, pins, obstructions and supply straps do not
       change, and the tile's abstract is 1.1's byte for byte
   * - ``bowhead_rse_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - written again from the ECO tile's timing views; two tables of the
       clock pin (its maximum clock tree path, and at FF a pulse width)
       differ from 1.1's in the last digit, by 0.01 ps
     - the top's timing views are written with the tile's views loaded
   * - ``rse_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - new in the hand-off
     - the ECO tile's timing views, with which the top was timed; the
       outputs ``tap_word[16f]`` pass the new logic
   * - ``bowhead_rse.v``, ``bowhead_rse_*.spef``
     - unchanged, copies of 1.1's
     - the top's netlist and wiring are frozen
   * - ``rse_tile.v``, ``rse_tile_*.spef``
     - replaced
     - the ECO tile's netlist, with the 64 spare gates connected, and its
       extracted parasitics
   * - ``bowhead_rse_func.sdc``, ``bowhead_rse_shift.sdc``
     - unchanged
     - the constraints, the top's registers and its clock tree are those
       of 1.1
   * - ``bowhead_rse_spare_cells.txt``
     - the same cells; its header counts them as free and names the list
       of used gates
     - the change uses no spare cell of the top
   * - ``rse_tile_spare_cells.txt``
     - lists the free spare cells
     - the 380 gates that stay free, with the tie cells of their groups
   * - ``rse_tile_spare_cells_used.txt``, ``bowhead_rse_spare_cells_used.txt``
     - new at 1.2 (not in the hand-off of 1.3)
     - each of the 64 gates of the change, with its kind, cell, place and
       the net it drives; the top's list holds no gate

A chip that holds release 1.1 takes the 1.2 GDS and the tile's new netlist
and parasitics. In the chip's masks the change reaches M1, V1, M2, V2 and
M3, inside the eight tile instances only. The base layers, V3 and M4 and
above do not change.

How the change was made
~~~~~~~~~~~~~~~~~~~~~~~

The change follows the steps for a metal-only change under `Spare cells`_.
The make files of commit c87f64c, release 1.2's sign-off commit, run them
in this order, and ``make release-1.2`` runs them so in a worktree of that
commit:

#. The layouts of release 1.1 are rebuilt from the unchanged RTL, flow and
   constraints, and each level's final DEF is checked against the hash
   that the 1.1 release notes record. A different base stops the build.
#. ``eco/release_1_2.patch`` is applied to a copy of the RTL, model and
   benches, and the patched tile is synthesized. This netlist is the
   reference of the ECO tile's equivalence check.
#. The RTL before and after the patch is elaborated, and the two are
   compared at every output port bit and register input bit (2,255
   endpoints). Eight ports differ, ``tap_word[16f]``. Each of their cones is
   written from the patched netlist and mapped by synthesis onto the spare
   gates' cells alone, into 8 gates.
#. On the routed 1.1 tile, each gate of a cone takes the free spare of its
   cell nearest the cone's registers (at most 11.0 um away). Its inputs
   leave the group's tie net for the cone's signals, its output gets a net
   of its own, and the cone's output takes over the input of the inverter
   that drives the port buffer.
#. A net that loses a pin keeps its old wires, less the first-metal via
   on that pin, where they reach M4 or above; one whose wires lie on M1 to
   M3 alone is routed whole.
#. The changed nets are routed alone, with every other net held, on M2 and
   M3: 80 whole, and a branch to the new pins for each of the 124 nets that
   kept their wires.
#. Their wiring is put into 1.1's DEF, and the result is checked against
   1.1's: every other net (19,517) byte for byte, and every cell, pin and
   special net the same.
#. The ECO tile's database, netlist, parasitics, abstract, timing views and
   GDS are written. The abstract is 1.1's byte for byte.
#. The top's stage copies the 1.1 top's database, checks that the tile's
   abstract is unchanged, times the top with the ECO tile's timing view at
   each corner and streams the GDS with the ECO tile, and the top's
   abstract and timing views are written from the copy.
#. Each level is signed off by its own ECO configuration, with the patched
   RTL and benches as the design. The tile's has a ``[frozen]``
   table against the 1.1 tile and goals of no cell added, removed, moved
   or resized and at most 204 nets rerouted. The top takes no change of its
   own: its configuration is an ordinary top sign-off with the ECO tile,
   and its ECO stage stops the build unless its copy is 1.1's top.

Changes against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The taps saturate to -32767 instead of -32768 at the low end, so a tap
  word never holds ``16'h8000`` in a field. Nothing else of the function
  changes, nor the ports, pins, outline, modes, constraints, clock tree or
  power grid.
- In each tile, bit 0 of each tap field passes a cone of 8 spare gates
  between the tap word register and the port. On the 1.1 tile these paths
  had at least 370.3 ps of slack at SS (``runs/12_release_1_1.rst``). The
  tile's outputs go to registers of the top's return chains, which the top
  times with the ECO tile's timing views, so the chip's side of the ports
  does not see the change.

Of the sign-off figures only the tile's hold slack at FF moved, from +12.4
to +12.1 ps, and the top's sign-off power, from 149.51 to 149.54 mW. Setup
at SS (tile +35.0 ps, top +36.4 ps), the top's hold (+10.6 ps), IR drop
(0.398% and 1.222%), flat timing (func +29.0 ps and +10.8 ps, shift
+334.7 ps and +10.8 ps) and the power ratios (full load 98.37 mW, idle
3.1%, partial 23.9%) are those of 1.1. The tile's tap word to ``tap_word``
paths lost about 135 ps to the new cones and kept at least +234.0 ps at SS
(the tap paths on the ECO layouts, ``runs/13_release_1_2.rst``).

Release 1.1
-----------

Release 1.1 changed the following against release 1.0. Its figures here are
those of the layouts of 1.1, at 1.2288 GHz.

- Both levels hold spare cells in their base layers for a change in metal
  only: 444 gates in 24 groups in each tile and 1,167 gates in 83 groups
  in the top's own rows at 1.1 (see `Spare cells`_ for those of 1.3). The
  hand-off has a list of them for each level.
- The return chain's stages for ``u_tile_5`` and ``u_tile_6`` and the
  receive gain stages of tiles 0, 1 and 7 stand in the strip north of the
  west row, so that their buses leave the spine's mouth beside
  ``u_tile_0`` (``runs/11_spine_mouth.rst``). The top's netlist,
  placement and clock tree therefore differ from 1.0's; its pins and
  outline do not.
- The function, ports, pins, outline, modes and the tile's abstract are
  those of release 1.0.
- The top's abstract, timing views, parasitics and hand-off constraints are
  written again from the new layout. At 1.1 the port budgets counted from
  other reference registers than at 1.0, and the ``clk`` pin loaded
  4.44 fF at SS instead of 1.70 fF.

Hand-off views
--------------

``make handoff`` writes the views into ``build/1g35/handoff``, with a
``README.txt`` that lists them. It ends with a check that fails on a missing
or empty view, on constraints that read another file, and on a spare cell
list that lists no cell or not as many cells as its level's final DEF
holds.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - contents
   * - ``bowhead_rse.gds``
     - the top with the tiles' layouts merged in; the memories
       (``fakeram_256x128``) are empty cells, since the platform has no
       layout of them
   * - ``bowhead_rse.lef``
     - the top as one block of the box's size, with its pins, supply pins
       and obstructions over the L (see `Outline and placement`_)
   * - ``bowhead_rse_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - one timing view per corner, each written in a session with only its
       own corner loaded, from the functional constraints without input
       drivers (``constraints/bowhead_rse/views.sdc``); ``make handoff``
       fails unless every delay table of each level's views is slower from
       FF to TT to SS
   * - ``rse_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the tile's timing views, with which the top was timed and its own
       views were written
   * - ``bowhead_rse.v``, ``rse_tile.v``
     - the final netlists of the top and of the tile, with scan chains
   * - ``bowhead_rse_SS.spef`` and ``rse_tile_SS.spef``, likewise ``_TT``
       and ``_FF``
     - the extracted parasitics of each level at each of sign-off's
       extraction corners; the platform's rules hold one RC model, so a
       level's three files are the same
   * - ``bowhead_rse_func.sdc``, ``bowhead_rse_shift.sdc``, since 1.4
       also ``bowhead_rse_func_1g23.sdc``
     - the constraints of each mode as one file that reads no other, with
       the port reference resolved at each corner (see `Port budgets`_);
       ``func`` at 739.8 ps, ``func_1g23`` at 813.8 ps
   * - ``bowhead_rse_spare_cells.txt``, ``rse_tile_spare_cells.txt``
     - the spare cells of each level, one a line: kind, instance, cell,
       lower-left corner in um in the level's own coordinates, orientation
       and group, written from the level's final DEF by
       ``scripts/spare_cells.tcl`` (see `Spare cells`_)

Before it copies the constraints, ``make handoff`` times the project's and
the written constraints on the final top in both modes at SS, TT and FF. In
all six runs of the hand-off run both gave the same reference register and
the same setup and hold slack at each of the 255 ports.

Outline and placement
---------------------

The outline is an L: the box from (0, 0) to (328.752, 250.8) um less its
north-east notch, from (197.262, 125.4) um to the box's corner, which is
131.49 x 125.4 um (40% of the width, half the height). The notch is left to
the chip for the tap convolver. In the top's layout it has no rows, a
placement blockage over all of it, and a routing blockage on every layer from
0.1 um above its bottom edge, clear of the last supply rail and of the tap
port pins that end on that edge.

The abstract's SIZE is the whole box. It obstructs every layer that the top
uses (the threshold implants and M1 to M9) over the L, except in a 1 um strip
along the notch's two edges, where it gives the top's own shapes (8,924
rectangles in the hand-off run), so that the tap port pins can be reached
from the notch. Since commit 934f023 a shape there that overlaps a pin on the
pin's own layer, the pin's own wire, is left out (158 shapes), so that the
chip's router finds an access point on every pin.
The notch itself holds nothing of the top but the ends of its wires along
the edge: 67 of those shapes, on M2, M3, M5, M6 and M7, reach at most 47 nm
into it. The GDS agrees. In the notch it holds the same wire ends and their
vias (M2, V2, M3, M5, V5, M6, V6 and M7, at most 47 nm deep), the die-area
rectangle (layer 235/0, the whole box) and one rectangle on layer 31/0 that
covers exactly the notch, as the DEF's placement blockage does; 31/0 is none
of the platform's drawn layers.

A placer takes the block by its SIZE, so it keeps standard cells out of the
notch. ``make handoff-notch-test`` places the abstract in a small chip whose
rows run through the notch (465 of its 1,140 rows). In the hand-off run,
global placement put 104 of its 303 cells in the notch and detailed
placement moved every one out; ``check_placement`` fails a standard cell
held in the notch and passes a memory block held there. The convolver
therefore goes into the notch as a block of its own, or its cells are placed
by a means that does not take the top by its SIZE. The router sees only the
obstructions, and reaches the tap port pins through their own layer and the
one above. In the test it routed all three of its nets to the top's pins,
``tap_rd_en`` and ``tap_bank`` from buffers in the notch and ``cfg_tvalid``
from a buffer west of the top, with no violation. ``cut_rows`` at the top's
SIZE leaves one row reaching into the notch, that of the two buffers placed
there.

The views are drawn in R0, the orientation in which the notch is north-east,
the configuration pins face west and the tap port faces the notch, as the
specification places them. M8 runs horizontally and M9 vertically, so the
block can be turned only by 180 degrees or mirrored, never by 90 degrees.

The top's tracks are laid out from its origin by the platform's track
script: M2 to M7 every 0.036, 0.048 or 0.064 um, and M2's horizontal tracks
repeat with the 0.27 um rows. Its signal pins lie on these tracks, and the
router needs pins on its tracks. The top's origin therefore goes on a
multiple of 1.728 um in x, the least common multiple of the site width
(0.054 um) and the track pitches, and of 8.64 um in y, that of the row
height (0.27 um) and the track pitches. Then the top's pins lie on the
chip's tracks and its rows on the chip's rows, if the chip lays them out the
same way from its own origin. The notch test places the top at
(17.28, 17.28) um.

Pins
----

Every signal pin is on one of two edges. The table below sums them up;
``doc/integration_pins.rst`` gives each port's layers and place, and is
generated from the final DEF by ``make integration-pins``.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - span
   * - west (x = 0)
     - ``cfg_*``, ``tick``, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 107
     - M4 and M6 in turn
     - y 87.276 to 124.236 um
   * - notch bottom edge (y = 125.4 um)
     - ``tap_rd_en``, ``tap_rd_addr``, ``tap_rd_valid``, ``tap_swap``,
       ``tap_bank``, ``tap_clusters``, ``tap_rd_data``
     - 146
     - M5 and M7 in turn
     - x 198.396 to 237.584 um

The west pins stand between the tops of the table memories and the spine, in
the order of the blocks they feed. The tap port pins stand on the notch's
bottom edge over the two tap buffers and their pin channel; each is 0.5 um
long, ends on the edge and faces up into the notch, so the convolver's wires
reach them from the notch on M5 and M7, or from above. The west pins lie
under the abstract's obstructions, as in the tile's abstract, and are reached
from outside the block. The supply pins are the M9 straps (see
`Power grid and IR drop`_).

Routing layers
--------------

The top routes signals on M2 to M7 and its clock on M4 to M7; the tiles route
up to M6. In the sign-off run, sign-off found no signal net above M7 and no
supply shape above M9. Of the 454,167 um of signal wire, M2 carries
60,594 um, M3 74,905 um, M4 79,885 um, M5 68,154 um, M6 66,173 um and M7
104,457 um. M8 and M9 carry none. M7 carries the most, as it has since
release 1.1, because the groups moved off the spine's mouth reach the strip
north of the west row on M7 over the tiles.
The abstract obstructs M1 to M9 over the L, so the chip's wires cross the
block only on Pad, above M9.

Power grid and IR drop
----------------------

The top's grid has rails on M1 and M2, straps on M5 and M6 over its own rows
and over each memory, M7 straps over the whole L that join the tiles' M6
supply pins, and M8 and M9 straps over the whole L (``doc/flow_top.rst``).
M8 and M9 are the ones the chip sees:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width / pitch (um)
     - ``VSS`` centres (um)
     - ``VDD`` centres (um)
     - extent
   * - M9, the block's supply pins
     - vertical
     - 1.6 / 21.6
     - x = 7.08 + 21.6 k, k = 0 to 14
     - x = 9.68 + 21.6 k, k = 0 to 14
     - y 1.071 to 249.489 um for the nine pairs west of the notch, to
       124.5 um for the six below it
   * - M8
     - horizontal
     - 1.6 / 21.6
     - y = 7.08 + 21.6 k, k = 0 to 11
     - y = 9.68 + 21.6 k, k = 0 to 11
     - x from about 5 um to 319 um for the six pairs below the notch, to
       190 um for the six beside it

Each pair is a ``VSS`` strap and a ``VDD`` strap 2.6 um apart (1.0 um of
space), and the first ``VSS`` centre lies 6.0 um from the core's edge at
1.08 um (``flow/bowhead_rse/floorplan.tcl``). Each net's M8 and M9 straps are
joined by vias of 0.114 um cut pitch at all 144 of their crossings. The
chip's grid lands on the M9 straps from above, through V9, since the
abstract obstructs M9 around them. Nothing of the block's grid on M8 or M9
reaches into the notch.

In the sign-off run, sign-off computed the static IR drop of each level with
ideal supplies on its pins, at SS and 0.63 V, from the power of its sign-off
power run (see `Power`_): the tile with the activity of its own bench's
full-load run, the top with that of its bench's full-load run, each tile
instance drawing the tile's 13.76 mW and each memory its Liberty power plus
2.75 mW, the 2.5 mW of the specification scaled to the faster clock. The
specification's 3% per rail (18.9 mV) is divided into 1% for the tile and
2% for the top, which are the limits that each level's sign-off holds to.
The drops of the two levels add, and the chip's grid from its supply to the
M9 pins adds to them.

.. list-table::
   :header-rows: 1

   * - rail
     - top, at its M9 pins
     - tile, at its M6 pins
     - both levels
     - left of 3% for the chip
   * - ``VDD``
     - 1.528% (9.62 mV)
     - 0.396% (2.50 mV)
     - 1.92% (12.12 mV)
     - 1.08% (6.78 mV)
   * - ``VSS``
     - 1.394% (8.78 mV)
     - 0.379% (2.38 mV)
     - 1.77% (11.16 mV)
     - 1.23% (7.74 mV)

The sums take the worst point of each level, so they bound the engine's drop
from above. The top's worst point for both rails is the clock buffer
``clkbuf_6_2__f_clk``, at (72.09, 124.47) um for ``VDD`` and
(72.09, 124.74) um for ``VSS``, not a tile's supply pin. The tile's worst
point for both rails is its clock buffer ``clkbuf_0__02126_``, at
(31.482, 80.73) um for ``VDD`` and (31.482, 81.0) um for ``VSS``, in the
tile's own coordinates. Against the levels' limits (1% and 2%) nothing of
the 3% is left for the chip, so a share for the chip's grid, taken from the
margin above, has to come out of the levels' limits before the layouts are
built again (see `Open points`_). The top's figure rests on the memories'
power (see `Figures that rest on the memories' views`_).

Clock
-----

``clk`` enters on the west edge (M4, y = 112.38 um). Its pin capacitance is
1.28 fF in the SS view (1.37 fF TT, 1.51 fF FF). Most of it is the input of
the tree's first buffer, ``clkbuf_0_clk``, a ``BUFx12`` at
(1.188, 112.32) um beside the pin, which about 1.2 um of wire (0.12 fF)
joins to it. Behind it the top's tree, in LVT buffers on M4 to M7, reaches
its own 4,673 registers, a clock gate for each tile beside the tile's ``clk``
pin, and a buffer of its own for each memory. Each tile's tree adds its own
insertion delay behind its pin.

Arrival of the rising edge after the ``clk`` pin, in the final layout with
extracted parasitics, in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - sign-off's mean clock arrival in the top (sign-off run)
     - 398.7
     - 296.9
     - 238.4
   * - largest offset of one of the 233 port registers from that mean
       (sign-off run, at most 36.99 ps)
     - 10.4
     - 5.2
     - 3.9
   * - port reference register, early / late arrival with the derates
       (hand-off SDC)
     - 367.3 / 422.9
     - 273.7 / 313.0
     - 219.2 / 250.5
   * - earliest sink, a tile's ``clk`` pin, early derate (view report,
       hand-off run)
     - 237.1
     - 174.9
     - 138.5
   * - latest sink, late derate (view report, hand-off run)
     - 437.7, a register of ``tile_clock[2]``
     - 325.9
     - 260.5
   * - tile's own tree, sign-off's mean arrival at the tile's registers
       after its ``clk`` pin (sign-off run)
     - 197.8
     - 142.4
     - 111.7
   * - timing view's clock tree path on ``clk``, min / max, rising, 0 ps
       input slew (hand-off run)
     - 373.3 / 472.4
     - 273.7 / 350.2
     - 216.8 / 280.2

In the sign-off run, sign-off's clock skew is 30.3 ps and the clock slew at
the registers is at most 26.0 ps (TT).

In ``func`` the ports meet only the top's own registers (233 of them in
sign-off's clock check), since every tile input comes from a register of the
top and every tile output goes to one. The port budgets count from the clock
at the port reference register (next section), so the chip's registers that
talk to the engine, the fabric's configuration and tick registers and the
convolver's tap port registers, must see the same edge as that register. The
chip's tree therefore reaches the top's ``clk`` pin earlier than those
registers by the reference register's insertion delay: 395.1 ps at SS,
293.3 ps at TT and 234.8 ps at FF, the midpoint of its early and late
arrival. Skew between the chip's registers and the reference register beyond
the uncertainty (25 ps for setup, 8 ps for hold) comes out of the port
budgets, at every corner, so the chip's delay in front of those registers
should be built like the top's tree (LVT buffers, M4 to M7) to track it from
SS to FF.

The views' max clock tree path (472.4 ps at SS for 0 ps input slew) lies above
the latest arrival at any sink of the top (437.7 ps, late derate). A tree
builder that balances the pin against that max sets the chip's registers late
against the budgets' reference; balance against the reference register's
arrival instead. The views hold two arcs from the clock pin to
``tap_rd_valid``. At the first point of their tables (0 ps input slew, the
pin's own 0.98 fF) the later arc gives 490.9 ps in the SS view, 359.2 ps in
the TT view and 283.4 ps in the FF view. These include the insertion delay.

Port budgets
------------

The budgets are the time that the chip's side of each path may take, as
external delays in ``constraints/bowhead_rse/interfaces.sdc`` with the
values of the mode files. The minimum delays are 0. They are times in ps,
the same at both grades, since the fabric and the convolver take the same
time at either clock.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func`` (739.8 ps, and 813.8 ps since 1.4)
     - ``shift`` (10 ns)
   * - ``cfg_tvalid``, ``cfg_tdata``, ``cfg_tlast`` in;
       ``cfg_tready``, ``cfg_status`` out
     - 400 ps
     - 2,000 ps
   * - ``tick`` in
     - 370 ps
     - 2,000 ps
   * - ``tap_rd_en``, ``tap_rd_addr`` in; ``tap_rd_data``, ``tap_rd_valid``,
       ``tap_swap``, ``tap_bank``, ``tap_clusters`` out
     - 325 ps
     - 2,000 ps
   * - ``scan_in`` in, ``scan_out`` out
     - 162.8 ps, a fixed time (unused in ``func``)
     - 2,000 ps
   * - ``scan_en`` in
     - held at 0
     - 2,000 ps
   * - ``rst_n`` in
     - at most 400 ps from the pin to the synchronizer, no hold check
     - same

The budgets count from the clock at the top register nearest the mean clock
arrival of the top's registers. In the repository's SDC a procedure that the
sign-off command provides finds that register when the constraints are read,
at each corner on its own. The hand-off SDC of each mode stands alone and
names the register resolved at each corner instead, by the project's timer
when ``make handoff`` runs; ``port_reference_corner`` selects it and is SS
unless it is set before the file is read. In the hand-off run the registers
are:

.. list-table::
   :header-rows: 1

   * - corner
     - port reference register (clock pin)
     - early / late arrival (ps)
   * - SS
     - ``u_ray_path.u_ray_fetch.write_phase[12]$_DFF_P_/CLK``
     - 367.3 / 422.9
   * - TT
     - ``u_return_chain.stage_tile_2[14]$_DFF_P_/CLK``
     - 273.7 / 313.0
   * - FF
     - ``u_return_chain.stage_tile_0[5]$_DFF_P_/CLK``
     - 219.2 / 250.5

In the sign-off run, sign-off's procedure picked other registers at each
corner, whose clock arrivals in sign-off's own timing lie 1.9 ps (SS),
1.1 ps (TT) and 1.4 ps (FF) from those of the registers above (see
`Open points`_).

A chip that times the top flat, from the netlists and SPEF of both levels,
must count from the top register nearest the mean of the top's own
registers, and not from a mean that takes in the tiles' registers, which sit
behind the tiles' own trees. The project's flat timing in the sign-off run
does so (mean of the 4,673 top registers 395.1 ps at SS and 234.9 ps at FF),
and gave +27.8 ps of setup slack at SS and +11.3 ps of hold slack at FF in
``func``, and +321.4 ps of setup slack at SS in ``shift``.

Inputs, ``clk`` included, are timed with a ``BUFx4_ASAP7_75t_R`` driving
them and outputs with a 10 fF load. The Liberty views are written without
the drivers, because a timing model counts the driving cell into every arc
and the chip times its own. Uncertainty is 25 ps for setup and 8 ps for hold,
and derates are 5% on cells and wires and 10% on the memories. With these
constraints sign-off found, in the sign-off run, +33.3 ps of setup slack at
SS and +10.2 ps of hold slack at FF in ``func``, and +321.3 ps of setup slack
at SS in ``shift``. The worst setup path at SS in ``func`` is a port path.
In the worst-path run it runs from ``cfg_tdata[37]``, with 32.2 ps of slack
after the 400 ps budget.

Reset
-----

``rst_n`` is active low and enters the two-register synchronizer
``rse_sync`` beside its pin, which starts a pipelined synchronous reset tree.
No register has an asynchronous reset, so ``clk`` must run while ``rst_n``
is low; reset opens every clock gate so that the synchronous resets reach
every register. ``rst_n`` may fall at any time and must stay low for at least
eight cycles, and the configuration master need not be reset with the engine:
``cfg_tready`` falls before the parser resets, and every beat it took is
processed (``doc/interface.rst``, "Reset", gives the edges). The project's
four-state reset check (``make reset-x-check``, in the sign-off run) found
every control output known from the fifth edge after ``rst_n`` falls.

Edge 1 is the first rising edge at which ``rst_n`` is sampled high. At edges
1 to 7 no port accepts a transfer; from edge 8 on ``cfg_tready`` is high and
a tick or a tap read is taken. A reset cuts a pass at once and leaves the ray
tables marked as not loaded: ticks are then refused, with ``cfg_status[3]``
set, until a packet to each ray table has ended without a fault. Gain tables
and tap buffers keep their contents. ``doc/interface.rst`` gives the full
behaviour.

``rst_n`` needs no timing relation to ``clk``, so it may come from any clock
domain or none. The 400 ps bound only keeps its wire to the synchronizer
short inside the top.

Scan
----

The design is full scan, with sixteen chains: chain k runs from
``scan_in[k]`` to ``scan_out[k]`` through 292 of the top's flops (293 in
chain 15) and two of the four chains of one tile. Each scan flop passes its
scan input to ``QN``, so a chain inverts at every flop.

.. list-table::
   :header-rows: 1

   * - chains
     - tile chains
     - flops
     - shift out
   * - 0 to 14
     - 0 and 1 or 2 and 3 of one tile, 530 and 531 flops
     - 1,353
     - inverted
   * - 15
     - ``u_tile_3`` chains 2 and 3
     - 1,354
     - not inverted

The tiles are taken west to east, two top chains each: ``u_tile_4`` (chains
0 and 1), ``u_tile_5``, ``u_tile_6``, ``u_tile_0``, ``u_tile_7``,
``u_tile_1``, ``u_tile_2`` and ``u_tile_3`` (chains 14 and 15). A full load
is 1,354 shift cycles, 13.54 us at 100 MHz. The project's scan shift
simulation of the final netlists (``make bowhead_rse-scan-sim`` in the
sign-off run) passed a pattern through every chain.

Shift runs at 100 MHz (mode ``shift``) with ``scan_en`` at 1, in which every
clock gate passes the clock. After the last shift cycle ``scan_en`` falls,
and at least one full 10 ns cycle must pass before the first capture pulse
at the functional clock, because the fall of ``scan_en`` is timed at 10 ns.
In functional operation ``scan_en`` must be held at 0. Inside the top
``scan_en`` drives a buffer tree (11.5 fF at its pin in the SS view of
the hand-off run).
In scan, ``rst_n`` is an ordinary data input of the synchronizer's first
register.

Power
-----

The project's power runs (``make power-ratios`` in the sign-off run) simulate
the whole engine on the top's bench at 739.8 ps, the final netlists of both
levels flat, and take each run's activity over its window with the extracted
parasitics, at SS. Each tile thus switches as the top's run drives it. These
are the figures for the chip's power budget:

.. list-table::
   :header-rows: 1

   * - run
     - standard cells
     - memories (estimate)
     - sum
   * - full load (bench ``workload``, 512 rays in 32 clusters, every tile
       and lane)
     - 111.41 mW
     - 27.05 mW
     - 138.5 mW
   * - idle (tables loaded, no pass)
     - 3.72 mW, 3.3% of full load
     - 26.36 mW
     - 30.1 mW
   * - partial load (two lanes in four tiles, 240 rays)
     - 26.77 mW, 24.0% of full load
     - 26.70 mW
     - 53.5 mW

Sign-off's own power figures, in the sign-off run, are 13.76 mW for the tile
and 167.8 mW for the top, both at SS. The top's figure is not a simulation of
the engine as a whole but a sum of parts, each taken from its own source:

- The tile is signed off on its own bench, whose full-load run drives every
  lane with a ray at every edge, in passes of 512 rays in 32 clusters that
  follow each other without a gap. Over that run's window the tile draws
  13.76 mW.
- The top's figure counts each of the eight tile instances at those
  13.76 mW (110.10 mW in all), as if every tile ran that load at once, each
  memory at its Liberty power (3.77 to 3.88 mW) plus 2.75 mW, the
  specification's 2.5 mW scaled to the faster clock (6.52 to 6.63 mW a
  memory, 46.03 mW in all), and the top's own standard cells at the
  11.67 mW of the top bench's full-load run.

This sum is the power that sign-off reports for the top and that its IR drop
runs draw. It lies above the engine's own draw, which the flat full-load run
gives as 138.5 mW for the same workload: 111.41 mW for the standard cells of
the top and the eight tiles together, where each tile switches only as the
top's pass drives it, and 27.05 mW for the memories at their Liberty power
with the run's activity, without the 2.75 mW a memory.
For the chip's supply plan take the flat figures above; whether to add the
2.75 mW a memory (19.25 mW for the seven) depends on the memories that the
chip supplies (see `Figures that rest on the memories' views`_).

Both levels hold decap cells, placed in the gaps of the rows before detailed
routing, with a larger share of the free row space where a region's power
density is higher (``flow/common/decap.tcl``). The platform's Liberty has no
view of them, so their capacitance and leakage were measured with the
circuit simulator on the kit's cell netlists (``runs/09_decap_cells.rst``),
and ``make decap-added`` in the sign-off run sums them over each level's
final layout:

.. list-table::
   :header-rows: 1

   * - level
     - decap cells
     - area (um2)
     - capacitance at TT, 0.70 V, 25 C
     - capacitance at SS, 0.63 V, 100 C
     - leakage at SS
   * - ``rse_tile``, each
     - 3,322
     - 374.3
     - 5.25 pF
     - 4.57 pF
     - 0.021 uW
   * - ``bowhead_rse``, its own rows
     - 5,488
     - 864.2
     - 13.15 pF
     - 11.43 pF
     - 0.052 uW
   * - the engine, top and eight tiles
     - 32,064
     - 3,858.6
     - 55.2 pF
     - 48.0 pF
     - 0.22 uW

This is the decap cells' own capacitance between ``VDD`` and ``VSS``. That of
the logic cells, the memories and the grid comes on top of it and was not
measured. With no Liberty view, the decap cells draw no power in the power
runs, in sign-off's power figure or in its IR drop runs; their leakage lies
far below the precision of those figures.

Spare cells
-----------

Both levels hold groups of spare logic gates in their base layers, so that a
late functional fix can be made by changing metal and vias only. Each group
is a set of gates and one tie cell. Every gate input is tied low to the
group's tie net and every output is open. The cells were placed after global
placement and before the clock tree, with a fixed placement status and
``dont_touch``, so that no later stage moved or resized them.

The groups stand near the logic that a late change is most likely to touch.
In the tile that is each lane's tap rounding and the tap word registers, and
at the top the configuration registers, the status logic and the tap
writer. The other groups are spread so that every point of the core lies
within 15 um of one (14.85 um in the tile and 14.93 um in the top at
worst, in the sign-off run's spare check). None stands at the spine's
mouth. A change in the tile is one change to all eight tiles, since they
share one layout. The hand-off lists give every cell's place, with the
tile's cells in the tile's own coordinates.

In the layouts of release 1.3 the sign-off run's spare check counted these
cells, every one of them free:

.. list-table::
   :header-rows: 1

   * - kind
     - cell (LVT)
     - tile, each
     - top, its own rows
   * - ``nand2``, ``nand4``
     - ``NAND2x1_ASAP7_75t_L``, ``NAND4xp75_ASAP7_75t_L``
     - 48, 36
     - 164, 82
   * - ``nor2``, ``nor4``
     - ``NOR2x1_ASAP7_75t_L``, ``NOR4xp75_ASAP7_75t_L``
     - 96, 60
     - 159, 82
   * - ``inv``, ``buf``
     - ``INVx1_ASAP7_75t_L``, ``BUFx2_ASAP7_75t_L``
     - 48, 24
     - 164, 82
   * - ``aoi21``, ``oai21``
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 24, 36
     - 87, 87
   * - ``aoi22``, ``oai22``
     - ``AOI22x1_ASAP7_75t_L``, ``OAI22x1_ASAP7_75t_L``
     - 24, 24
     - 82, 82
   * - ``xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - 24
     - 82
   * - gates in all
     -
     - 444
     - 1,153
   * - tie, one a group
     - ``TIELOx1_ASAP7_75t_L``
     - 24
     - 82

A gate is named ``spare_gNN_KIND_I``, with NN the two-digit group and I the
index of that kind in the group from 0. The group's tie cell is
``spare_gNN_tie`` and its net ``spare_gNN_low``. The pool holds no register,
because a spare flop would be an unclocked register off the scan chains, and
a change that needs new state is not made in metal only.

A metal-only change takes spare cells as follows:

- Choose the gates of the group nearest the logic to be changed, from the
  level's list.
- Disconnect each input that the change uses from the group's tie net and
  connect it to its signal net. Connect the gate's output to the nets that it
  drives; where it replaces a driver, disconnect that driver's output from
  those nets first.
- An input that the change does not use must not decide the output. Low is
  neutral at a NOR input, at an OR input of an OAI gate and on a whole
  unused AND term of an AOI gate, so these inputs stay on the tie net. An
  unused input of a NAND or of a partly used AND term must be high instead:
  it joins one of the gate's used inputs, or takes the output of a spare
  inverter whose input stays on the tie net.
- Route only the changed nets, on the fewest metal layers that they need.
  The base layers, every cell's place and the unchanged nets stay as they
  are.
- Write the level's views again. In the tile the abstract must not change,
  so the top needs only the new tile views and GDS.

Release 1.2 made its change in this way on the layouts of 1.1 (see
`How the change was made`_). It connected 64 gates of each tile, all from
the twelve groups beside the lanes' rounding and the tap word registers:
24 ``nand4``, 8 ``nor4``, 8 ``nand2``, 8 ``oai21`` and 16 ``inv``. That
change is in the RTL of 1.3, whose layouts lay the whole pool again, so no
spare cell of 1.3 is used.

Figures that rest on the memories' views
----------------------------------------

The memories (``fakeram_256x128``) come with a typical Liberty view and an
abstract only. Every figure that rests on them is an estimate:

- setup and hold of paths into and out of the memories, at every corner,
  with 10% derates on the memories' own delays (part of the top's slack
  figures above; in the worst-path run the worst paths out of and into a
  memory have 244.1 ps and 110.4 ps of setup slack at SS, and 172.7 ps and
  15.4 ps of hold slack at FF);
- the memories' power in the power runs (26.36 to 27.05 mW) and in
  sign-off's 167.8 mW (46.03 mW of it);
- the top's IR drop (1.528% and 1.394%), which draws 2.75 mW from each
  memory beyond its Liberty power, and so the share left for the chip;
- the memories' insides in the GDS, DRC and LVS, where they are empty cells
  and taken as black boxes at their LEF pins.

Open points
-----------

- The memories' views are typical only (previous section).
- The IR drop share of the chip's grid. The specification's 3% per rail is
  divided into 1% for the tile and 2% for the top, which leaves nothing for
  the chip's grid from its supply to the top's M9 pins. The two levels use
  1.92% (``VDD``) and 1.77% (``VSS``) of it in the sign-off run (see
  `Power grid and IR drop`_); the chip's share is to be agreed and taken out
  of the levels' limits.
- The port reference registers of the hand-off SDC are resolved by the
  project's timer, which may pick other registers than sign-off's procedure
  does. In the sign-off run sign-off picked
  ``u_ray_path.u_trunk.g_tile[7].arm_rx_gain[6]$_DFF_P_/CLK`` at SS,
  ``u_return_chain.stage_tile_1[21]$_DFF_P_/CLK`` at TT and
  ``u_return_chain.stage_tile_7[53]$_DFF_P_/CLK`` at FF, whose clock
  arrivals in sign-off's timing lie 1.9, 1.1 and 1.4 ps from those of the
  hand-off SDC's registers (see `Port budgets`_). A chip timed with the
  hand-off SDC therefore counts the port budgets from a clock edge that
  differs from sign-off's by about that much.

Sources of the figures
----------------------

Paths are from the repository's root. ``build/`` is the build folder of the
clean clone of commit b9b5f12 in which the runs named at the top were made,
and ``build/1g35`` its folder for the grade of release 1.3. The run column
names which of them wrote the file: sign-off, release, hand-off (with the
notch test), worst paths, tile boundary or arrivals. "Repository" marks a
file of the repository (the flow, constraints and configurations as at
commit b9b5f12). ``report.json`` is sign-off's report of a level,
``build/signoff/LEVEL-1g35/report.json``.

.. list-table::
   :header-rows: 1
   :widths: 38 12 20 30

   * - figure
     - run
     - where
     - file
   * - eight tiles, seven memories, 1.35168 GHz, 1.2288 GHz and 100 MHz,
       reset and scan structure, clock gates open in shift
     - repository
     - levels, memories, clocking, reset and scan sections
     - ``doc/specification.rst``
   * - commit b9b5f12, clean clone; own checks on the final layouts,
       "signoff: 15 passed, 0 failed"
     - sign-off
     - the run's log
     - output of ``make signoff SIGNOFF_FLAGS=--record THREADS=8
       SIGNOFF_JOBS=10``
   * - verdicts PASS at both levels, every check passed or not applicable;
       the top's ``levels`` check takes the tile's PASS
     - sign-off
     - ``verdict``, ``checks``, ``levels``
     - ``build/signoff/rse_tile-1g35/report.json``,
       ``build/signoff/bowhead_rse-1g35/report.json``
   * - release verdicts PASS at both levels, the same figures but for the
       RTL simulation's run time
     - release
     - ``verdict``, ``release``, ``levels``, ``figures``
     - ``build/signoff_release/rse_tile-1g35/report.json``,
       ``build/signoff_release/bowhead_rse-1g35/report.json``
   * - sha256 of the final DEFs, 32ceb0d5... and 6cf24cb3...
     - sign-off
     - ``inputs``
     - ``build/signoff/rse_tile-1g35/report.json``,
       ``build/signoff/bowhead_rse-1g35/report.json``
   * - view files, README, 21 views, every delay table slower from FF to TT
       to SS, spare cell lists as long as the DEFs' pools, 255 ports agree
       in six runs
     - hand-off
     - hand-off check, corner check and comparison
     - ``build/1g35/handoff/README.txt``, output of ``make handoff``
   * - a level's three SPEF files are the same
     - hand-off
     - file comparison
     - ``build/1g35/handoff/*.spef``
   * - box, 328.752 x 250.8 um
     - sign-off
     - DIEAREA
     - ``build/1g35/bowhead_rse/5_final.def``
   * - notch corner (197.262, 125.4) um; routing blockage from 125.5 um
     - sign-off
     - BLOCKAGES
     - ``build/1g35/bowhead_rse/5_final.def``
   * - notch 131.49 x 125.4 um, 40% x 50%
     - repository
     - outline table
     - ``doc/flow_top.rst``
   * - abstract: SIZE, implants and M1 to M9 blocked over the L, 1 um strip
       with 8,924 shapes, 158 on pins left out; 67 shapes up to 47 nm into
       the notch on M2, M3, M5 to M7
     - hand-off
     - SIZE and OBS, the OBS rectangles that overlap the notch; the
       script's last line
     - ``build/1g35/handoff/bowhead_rse.lef``,
       ``build/1g35/bowhead_rse/views/bowhead_rse_lef.log``,
       ``flow/bowhead_rse/abstract.tcl``
   * - GDS in the notch: wire ends and vias up to 47 nm deep, 235/0 and
       31/0 over the whole notch
     - hand-off
     - layer query of the GDS over the notch (KLayout, every shape that
       overlaps the notch, through the hierarchy)
     - ``build/1g35/handoff/bowhead_rse.gds``
   * - rows in the notch (465 of 1,140), 104 of 303 cells after global
       placement, none after detailed placement, ``check_placement``, 3 of
       3 nets routed with no violation, one row after ``cut_rows``
     - hand-off
     - notch test
     - ``build/1g35/checks/handoff_notch/notch.log``, output of
       ``make handoff-notch-test``
   * - pins' own wires left out of the abstract; before, no access point
       for ``tap_bank`` (DRT-0073)
     - repository
     - hand-off section
     - ``doc/flow_top.rst``
   * - track pitches and offsets, M2 tracks in each row; site 0.054 um, row
       0.27 um
     - sign-off
     - TRACKS, ROW
     - ``build/1g35/bowhead_rse/5_final.def``
   * - origin on 1.728 um and 8.64 um, notch test at (17.28, 17.28) um
     - repository
     - floorplan of the test
     - ``tests/cases/handoff_notch.tcl``
   * - pins by edge, layers, spans, counts (107, 146), tap pins 0.5 um long
     - sign-off
     - generated table
     - ``doc/integration_pins.rst``
   * - ``clk`` at y = 112.38 um on M4
     - sign-off
     - generated table
     - ``doc/integration_pins.rst``
   * - M8 and M9 straps, width, pitch, centres, extents
     - sign-off
     - generated table
     - ``doc/integration_pins.rst``
   * - 144 via arrays between M8 and M9 per net
     - sign-off
     - SPECIALNETS
     - ``build/1g35/bowhead_rse/5_final.def``
   * - strap offset 6.0 um, spacing 1.0 um, V8 cut pitch 0.114 um
     - repository
     - ``add_pdn_stripe``, ``add_pdn_connect``
     - ``flow/bowhead_rse/floorplan.tcl``
   * - routing layers M2 to M7, clock M4 to M7
     - repository
     - ``set_routing_layers``
     - ``flow/bowhead_rse/floorplan.tcl``
   * - no net above M7 or supply above M9
     - sign-off
     - ``routing`` check
     - ``build/signoff/bowhead_rse-1g35/report.json``
   * - wire lengths by layer, 454,167 um in all
     - sign-off
     - ``wire_length_*``
     - ``build/signoff/bowhead_rse-1g35/report.json``
   * - IR drop of the top, 1.5276% (9.62 mV) and 1.3937% (8.78 mV), worst
       points at ``clkbuf_6_2__f_clk``, (72.09, 124.47) and
       (72.09, 124.74) um; limit 2%
     - sign-off
     - ``ir`` check
     - ``build/signoff/bowhead_rse-1g35/report.json``
   * - IR drop of the tile, 0.3963% (2.50 mV) and 0.3786% (2.38 mV), worst
       points at ``clkbuf_0__02126_``, (31.482, 80.73) and (31.482, 81.0)
       um; limit 1%
     - sign-off
     - ``ir`` check
     - ``build/signoff/rse_tile-1g35/report.json``
   * - 3% per rail, 1% and 2% by level
     - repository
     - ``ir_drop_pct``; targets table
     - ``signoff/*-1g35.limits.toml``, ``README.rst``
   * - supply 0.63 V, so 3% is 18.9 mV
     - sign-off
     - IR report
     - ``build/signoff/bowhead_rse-1g35/ir/VDD.log``
   * - power drawn in the top's IR run: each tile 13.76 mW, each memory
       6.52 to 6.63 mW
     - sign-off
     - power list
     - ``build/signoff/bowhead_rse-1g35/ir/VDD.tcl``
   * - memory Liberty power, 3.77 to 3.88 mW; the top's own cells
       11.67 mW
     - sign-off
     - instance table
     - ``build/signoff/bowhead_rse-1g35/power/instances.tsv``
   * - 2.75 mW a memory beyond its Liberty power
     - repository
     - ``macro_mw``
     - ``signoff/bowhead_rse-1g35.limits.toml``
   * - 4,673 registers
     - sign-off
     - ``registers``
     - ``build/signoff/bowhead_rse-1g35/report.json``
   * - LVT tree buffers, a gate beside each tile pin, a buffer for each
       memory
     - repository
     - clock tree section
     - ``doc/flow_top.rst``, ``flow/bowhead_rse/clock.tcl``
   * - sign-off's mean clock arrival 398.7 / 296.9 / 238.4 ps, skew 30.3 ps,
       port register offset 10.4 / 5.2 / 3.9 ps (limit 36.99 ps), 233 port
       registers, slew 26.0 ps
     - sign-off
     - ``clocks`` check
     - ``build/signoff/bowhead_rse-1g35/report.json``
   * - tile's mean arrival 197.8 / 142.4 / 111.7 ps
     - sign-off
     - ``clock_arrival_clk_func_*``
     - ``build/signoff/rse_tile-1g35/report.json``
   * - earliest and latest sink, SS, TT, FF (237.1 / 437.7, 174.9 / 325.9,
       138.5 / 260.5 ps)
     - hand-off
     - latency report
     - ``build/1g35/bowhead_rse/reports/view_5_final_SS.txt``, ``_TT.txt``,
       ``_FF.txt``
   * - clock tree path min / max; ``clk`` 1.28 / 1.37 / 1.51 fF;
       ``scan_en`` 11.5 fF; clock to ``tap_rd_valid`` 490.9 / 359.2 /
       283.4 ps, pin 0.98 fF
     - hand-off
     - timing views
     - ``build/1g35/handoff/bowhead_rse_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - ``clk``'s wire, about 1.2 um and 0.12 fF, to the tree's first
       buffer, a ``BUFx12`` at (1.188, 112.32) um
     - sign-off
     - net ``clk``, ``clkbuf_0_clk``; the net's total capacitance
     - ``build/1g35/bowhead_rse/5_final.def``, ``5_final.spef``
   * - port reference registers and their early and late arrival, SS, TT,
       FF; midpoints 395.1 / 293.3 / 234.8 ps
     - hand-off
     - port reference section; the project's timing of each corner
     - ``build/1g35/handoff/bowhead_rse_func.sdc``,
       ``bowhead_rse_shift.sdc``, ``README.txt``;
       ``build/1g35/handoff_work/project_func_SS.txt``, ``_TT.txt``,
       ``_FF.txt``
   * - sign-off's reference registers; arrivals 1.9 / 1.1 / 1.4 ps from
       those of the hand-off SDC's registers
     - sign-off
     - ``-reference_pin`` of the port delays; ``sink`` arrivals
     - ``build/signoff/bowhead_rse-1g35/timing/func/SS/sta.tsv``, ``TT``,
       ``FF``
   * - port budgets, minimum delays, drivers, loads, ``rst_n`` bound,
       uncertainty 25 / 8 ps, derates 5% and 10%, periods 739.8 ps and 10 ns
     - repository
     - constraints
     - ``constraints/bowhead_rse/func.sdc``, ``shift.sdc``,
       ``interfaces.sdc``, ``views.sdc``
   * - setup +33.3 ps (SS), hold +10.2 ps (FF), shift setup +321.3 ps
     - sign-off
     - ``setup_slack_*``, ``hold_slack_*``
     - ``build/signoff/bowhead_rse-1g35/report.json``
   * - worst setup path at SS from ``cfg_tdata[37]``, +32.2 ps; paths out of
       and into the memories, setup +244.1 / +110.4 ps (SS), hold
       +172.7 / +15.4 ps (FF)
     - worst paths
     - summary of each run
     - ``build/1g35/worst_paths/bowhead_rse/func_SS.out``, ``func_FF.out``
   * - flat timing, setup +27.8 ps, hold +11.3 ps (``func``), shift setup
       +321.4 ps, mean of the 4,673 top registers 395.1 / 234.9 ps
     - sign-off
     - flat timing output
     - ``build/1g35/flat_timing/1g35/func_SS.out``, ``func_FF.out``,
       ``shift_SS.out`` (``build/1g35/flat_timing/`` itself at b9b5f12)
   * - the top's share of the tile boundary paths, 377.8 ps in and
       482.8 ps out; slack 117.9 ps in and 44.7 ps out with the tiles'
       views
     - tile boundary
     - report
     - ``build/1g35/tile_boundary/1g35/report.txt``
       (``build/1g35/tile_boundary/`` itself at b9b5f12)
   * - reset edges, eight cycles, fifth edge, ray tables not loaded
     - repository
     - reset section
     - ``doc/interface.rst``
   * - control outputs known from the fifth edge
     - sign-off
     - reset check
     - ``build/1g35/reset_x_check/reset_x_check.log``
   * - synchronizer and reset tree, no asynchronous reset
     - repository
     - reset section
     - ``doc/specification.rst``, ``rtl/rse_sync.sv``
   * - 16 chains, 292 / 293 top flops, tile chains by top chain
     - sign-off
     - chain report
     - ``build/1g35/bowhead_rse/reports/scan_chains.txt``
   * - tile chains 530 / 531 flops
     - sign-off
     - chain report
     - ``build/1g35/rse_tile/reports/scan_chains.txt``
   * - chain lengths 1,353 / 1,354, inversion, all chains passed
     - sign-off
     - scan shift simulation
     - output of ``make bowhead_rse-scan-sim``, ``build/1g35/scan/bowhead_rse/``
   * - ``scan_en`` timing at 10 ns, gates open in shift
     - repository
     - scan section
     - ``doc/specification.rst``
   * - flat power, standard cells 111.41 / 3.72 / 26.77 mW, memories
       27.05 / 26.36 / 26.70 mW, ratios 3.3% and 24.0%
     - sign-off
     - power runs
     - ``build/1g35/power_ratios/1g35/workload.power``, ``idle.power``,
       ``partial.power``, output of ``make power-ratios-1g35``
       (``build/1g35/power_ratios/`` itself and ``make power-ratios`` at
       b9b5f12)
   * - contents of the full-load, idle and partial runs of the top's bench
     - repository
     - ``test_workload``, ``test_idle``, ``test_partial``
     - ``tb/rse_bench_pkg.sv``
   * - sign-off power, top 167.8 mW, tile 13.76 mW; top's own cells
       11.67 mW (sequential, combinational and clock)
     - sign-off
     - ``power`` check, ``power_mw``, ``*_power_mw``
     - ``build/signoff/bowhead_rse-1g35/report.json``,
       ``build/signoff/rse_tile-1g35/report.json``
   * - the tile bench's full-load run: every lane, a ray at every edge,
       passes of 512 rays in 32 clusters without a gap
     - repository
     - tile bench; ``workload`` test
     - ``doc/flow.rst``, ``tb/rse_tile_tb.sv``
   * - decap cells, area, capacitance and leakage by level
     - sign-off
     - output of ``make decap-added``
     - ``build/1g35/rse_tile/5_final.def``,
       ``build/1g35/bowhead_rse/5_final.def``, ``runs/decap_cells.csv``
   * - decap placement by power density; measurement method
     - repository
     - decap script; run record
     - ``flow/common/decap.tcl``, ``runs/09_decap_cells.rst``
   * - spare cells by kind and level, groups, all free, coverage 14.85 and
       14.93 um
     - sign-off
     - spare check of each level
     - output of ``make rse_tile-spares`` and ``make bowhead_rse-spares``
       in the sign-off run
   * - spare cell places and groups in the hand-off lists
     - hand-off
     - the lists' rows
     - ``build/1g35/handoff/rse_tile_spare_cells.txt``,
       ``build/1g35/handoff/bowhead_rse_spare_cells.txt``
   * - spare cell names, cells, tie net, no register in the pool
     - repository
     - spare cell section
     - ``doc/specification.rst``
