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

``make synthesis``, ``floorplan``, ``place``, ``picture``, ``equivalence`` and
``equivalence-place`` run the stage for ``LEVEL`` (default ``rse_tile``). The
placed netlist holds the scan chains, so its check holds ``scan_en`` at 0 and
leaves the scan outputs out of both designs. ``THREADS`` (default 4) is passed
to every tool. ``make sim`` and ``make model-check`` run the top testbench and
the reference model's test in the simulator, with ``SEED`` (default 1).

A stage runs again when the content of its inputs changes, not their dates.
Each stage has a stamp in ``build/LEVEL/stamps/`` that holds the sha256 of its
input files and settings. The stamp is rewritten only when that sum changes,
and the stage's output depends on the stamp alone. A level adds its stages by
setting its sources and constraints in ``flow/LEVEL/rules.mk`` and calling the
``level_rules`` template of the Makefile.

Tile
----

Floorplan
~~~~~~~~~

The core is sized from the synthesized netlist at 58% utilization (cells over
core). Because the flops are swapped for their scan twins after the
floorplan, each flop is counted at its twin's area. The core height is fixed
at 408 rows (110.16 um), so that the tile stands as tall as the south row of
the top, and the width follows from the area. A margin of four rows (1.08 um)
surrounds the core.

.. list-table::
   :header-rows: 1

   * - item
     - LANES = 4
   * - synthesized cells
     - 16,963, 2,304.7 um2
   * - scan twins (1,764 flops)
     - +128.4 um2
   * - cell area for sizing
     - 2,433.1 um2
   * - core at 58%
     - 4,195 um2, 706 sites x 408 rows = 38.124 x 110.16 um
   * - die
     - 40.284 x 112.32 um

The first cut of the plan (60 x 112 um) assumed 25,000 cells. At 16,963
cells the tile is about two thirds of that width, and the top's outline is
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
a tree by location, with at most 32 pins on a leaf buffer and four buffers
below each other buffer. Placement then repairs slew and capacitance and
legalizes.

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
