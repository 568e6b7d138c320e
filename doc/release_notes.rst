Release notes
=============

Release 1.1
-----------

Release 1.1 is release 1.0 laid out again with spare logic gates in the base
layers of both levels, so that a later functional fix can be made in metal
and vias only, and with two register groups of the top moved off the spine's
mouth. The RTL (frozen at d1b7d2f), reference model, bench, constraints,
outline, pins and modes are those of 1.0, and the tile's abstract is the same
byte for byte.

What it is built from
~~~~~~~~~~~~~~~~~~~~~

- Layouts: ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` in a clean
  checkout of commit eb1314c, which built both levels from the RTL to GDS and
  ended ``signoff: 14 passed, 0 failed`` (``runs/12_release_1_1.rst``).
- Release runs: ``signoff run signoff/rse_tile.toml --release`` and
  ``signoff run signoff/bowhead_rse.toml --release`` in the same clone, on
  those layouts.
- Hand-off views: ``make handoff`` in the same clone, on the same layouts
  (18 views and both spare cell lists passed their check), then ``make
  handoff-notch-test``.

Each level's final DEF hashes to the sum below. The build of release 1.2,
which makes its change as an ECO on these databases, must rebuild exactly
these files before it applies the change.

.. list-table::
   :header-rows: 1

   * - level
     - ``5_final.def``, sha256
   * - ``rse_tile``
     - ``896e3bf92c21eafc9db2c88698121ca5dc2ba3bc6fde55f2019f65f2eaec3154``
   * - ``bowhead_rse``
     - ``4f5d50575087fbeca0490daf32889e982845325b6af0ff35bd9fa16113d3c6b2``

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
     - +35.0 ps, +12.4 ps
     - +36.4 ps, +10.6 ps
   * - die area against the frozen outline
     - 4,852.2 of 4,852.3 um2
     - 82,451.0 of 82,451.1 um2
   * - static IR drop, VDD and VSS
     - 0.398%, 0.387% (at most 1%)
     - 1.222%, 1.146% (at most 2%)
   * - coverage of lines and branches
     - 100%, 100%
     - 99.6%, 98.5%
   * - mutants caught, all and control
     - 29 of 30, 16 of 20
     - 28 of 30, 19 of 20

The project's own checks in the same run: layout targets at both levels
(tile 58.3% utilization, engine 53.4% of the L, widest channel 12.00 um,
SLVT 5.5% and 7.5%, flops behind gates 98.5% and 92.0%), the spare cell
checks at both levels, scan shift through all 4 and 16 chains, the reset
check, flat timing (func +29.0 ps setup and +10.8 ps hold, shift +334.7 ps
and +10.8 ps) and the power ratios (idle 3.1% and partial load 23.9% of the
98.36 mW full load).

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- Spare cells: 24 groups of 444 gates in each tile and 83 groups of 1,167
  gates in the top's own rows, of NAND2/4, NOR2/4, INV, AOI21/22, OAI21/22,
  XOR2 and BUF in LVT, inputs tied low, outputs open, no register. They are
  fixed after global placement, before the clock tree. Change groups hold
  twice a trial mapping of a representative change beside the logic that it
  touches: the symmetric tap saturation of release 1.2 (9 gates a tap field)
  beside each lane's rounding and each field of the tap word registers, and
  a status bit's new set term (4 gates) beside the configuration registers,
  status and tap writer. Cover groups put every row point within 15 um of a
  group, none in the spine's mouth (``doc/specification.rst``). ``make
  LEVEL-spares`` holds the final layouts to these rules, and the hand-off
  lists every spare cell with its place.
- The spine's mouth: the return chain stages for ``u_tile_5`` and
  ``u_tile_6`` and the receive gain stages of tiles 0, 1 and 7 stand in the
  strip north of the west row. The nets across the mouth fell from 525 to
  260 and the router's expected violations there from 749 to 92; detailed
  routing of the top took 226 s instead of 647 s
  (``runs/11_spine_mouth.rst``).
- For release 1.2: the slack of the tap paths at SS on the 1.1 tile, 146.6
  ps at least from the accumulators to the tap word registers and 370.3 ps
  from those registers to the ports (``make tap-paths``,
  ``runs/12_release_1_1.rst``).
- The design review lists the findings on the releases after 1.0 (PR-1 to
  PR-5); PR-1 and PR-2 stay open until release 1.2.

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.0 below stand, but for the spine's mouth, which now reads
as follows, and these additions:

- The mouth's goal, no global-route place there above what detailed routing
  can fill, is not shown: the router names only the die's tightest place,
  now elsewhere at 126%, and still expects 92 violations in 13 small places
  of the mouth's box with every net. The west arm's shared trunk (132 nets)
  must cross the mouth by the frozen RTL (``runs/11_spine_mouth.rst``).
- The share of the die that global routing plans above detailed capacity
  rose from 1.6% to 2.1%, and the top's worst slew at SS is 0.297 ns against
  the 0.32 ns limit (0.251 ns at 1.0).
- The spare cells have no allowance in the sign-off structure check: the
  check reports nothing on them, and it fails an allowance that matches no
  finding.
- Row points inside the mouth's box are up to 27.48 um from a spare group,
  since no group may stand there.
- The hand-off constraints' reference registers lie 0.7, 0.8 and 0.7 ps
  from those that sign-off's SDC script picked, at SS, TT and FF (1.0: 0.1,
  0.7 and 1.4 ps).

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
