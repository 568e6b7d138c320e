Release notes
=============

Release 1.0
-----------

Bowhead-RSE 1.0 is the ray-summation engine ``bowhead_rse`` with its eight
``rse_tile`` blocks, hardened on ASAP7 at 1.2288 GHz (813.8 ps) and handed to
chip integration.

What it is built from
~~~~~~~~~~~~~~~~~~~~~

- RTL frozen at commit d1b7d2f and unchanged since.
- Layouts: ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
  commit ddb5a87. The first ``make signoff`` in that clone also asked for the
  release bars; the sign-off command refuses to record and release in one
  run, so its two sign-off steps stopped at once, after both levels had been
  built. ``make signoff SIGNOFF_FLAGS=--record`` then ran in the same clone
  with every stage up to date (no stage rebuilt) and ended
  ``signoff: 12 passed, 0 failed``.
- Release runs: ``signoff run signoff/rse_tile.toml --release`` and
  ``signoff run signoff/bowhead_rse.toml --release`` on those layouts, both
  SIGNOFF PASS.
- Hand-off views: ``make handoff`` in the same clone at commit 2952ae5, whose
  changes after ddb5a87 are the top's abstract (the pins' own wires left out
  along the notch, 934f023), documents, pictures and records; it rebuilt only
  the top's abstract and timing views, not a layout stage.
  ``make handoff-notch-test`` then placed and routed the abstract in a small
  chip without a violation.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``rse_tile``
     - ``bowhead_rse``
   * - verdict of the recorded run
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - verdict of the release run
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - setup at SS, hold at FF
     - +38.0 ps, +14.7 ps
     - +32.8 ps, +9.6 ps
   * - die area against the frozen outline
     - 4,852.2 of 4,852.3 um2
     - 82,451.0 of 82,451.1 um2
   * - static IR drop, VDD and VSS
     - 0.378%, 0.347% (at most 1%)
     - 1.345%, 1.216% (at most 2%)
   * - coverage of lines and branches
     - 100%, 100%
     - 99.6%, 98.5%
   * - mutants caught, all and control
     - 29 of 30, 16 of 20
     - 28 of 30, 19 of 20

The project's own checks in the same run: layout targets at both levels
(tile 57.1% utilization, engine 52.4% of the L, widest channel 12.00 um,
SLVT 5.7% and 8.4%, flops behind gates 98.5% and 92.0%), scan shift through
all 4 and 16 chains, the reset check, flat timing (func +24.6 ps setup and
+9.3 ps hold, shift +333.9 ps and +9.3 ps) and the power ratios (idle 3.2%
and partial load 23.8% of the 97.73 mW full load).

Changes since the sign-off at 9ab2fd3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Decap cells at both levels, placed before detailed routing by each
  region's power density: 51.5 pF in the engine at TT
  (``runs/09_decap_cells.rst``, ``runs/10_closure.rst``).
- The top's slew repair at its cause: placement repairs with ``scan_en``
  free, and the route stage buffers every net over 90% of a limit on the
  global routes. The ECO stage's first search now finds nothing; it had
  buffered 30 nets in four rounds.
- The tile signs off on its own bench, with a full-load workload run; the
  top bench tests the tile in place in the top's sign-off.
- The outline goals stand in the locked limits and are met.
- Hand-off: an abstract that obstructs the L only, SPEF of both levels per
  extraction corner, constraints of each mode standing alone with the
  resolved port reference, and a check that fails on a missing, empty or
  dependent view.
- Worst paths of both levels on sign-off's parasitics
  (``runs/08_worst_paths.rst``), the layout pictures with labels, the planned
  sizes in the specification measured, the own checks' bad inputs in
  ``tests/cases/``.

Known limitations
~~~~~~~~~~~~~~~~~

See the README's release section: typical-only memory views and no memory
layout; IR drop fed at the block pins, with 1.28% of the 3% left to the
chip's grid and not checked here; the full spine mouth, which the ECO stage
guards; mutant survivors in clock-gate enables and reset terms; the port
reference of the hand-off constraints resolved by the project's timer; no
measure of the decap cells' effect on droop within a cycle.
