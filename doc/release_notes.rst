Release notes
=============

Each release is one speed grade of the same engine, but for releases 1.4
to 1.6, which sign off one layout at two:

.. list-table::
   :header-rows: 1

   * - release
     - grade
     - what it is
     - how it is built
   * - 1.0
     - 1.2288 GHz (813.8 ps)
     - the first hand-off
     - ``git checkout ddb5a87`` and ``make signoff``
   * - 1.1
     - 1.2288 GHz
     - 1.0 with spare cells in the base layers and two register groups
       moved off the spine's mouth
     - the base build of ``make release-1.2``
   * - 1.2
     - 1.2288 GHz
     - symmetric tap saturation, a metal-only change on 1.1's layouts
     - ``make release-1.2``
   * - 1.3
     - 1.35168 GHz (739.8 ps)
     - 1.2's function closed at 739.8 ps, laid out again in 1.2's outline
       and pins
     - ``git checkout b9b5f12`` and ``make signoff``
   * - 1.4
     - 1.35168 GHz and 1.2288 GHz, one layout
     - 1.3's function with the tile's outputs straight from registers and
       its port budgets set by group from the top's measured shares; the
       layout built at 739.8 ps and signed off at both grades
     - ``make signoff``
   * - 1.5
     - 1.35168 GHz and 1.2288 GHz, one layout
     - 1.4's function with less power: the tile 6.9% and the top's own
       cells 2.2% below 1.4; not signed off at its power goals, which stay
       open
     - ``git checkout 1c2ff4b`` and ``make signoff``
   * - 1.6
     - 1.35168 GHz and 1.2288 GHz, one layout
     - 1.5 with ``cfg_tready`` falling before the parser resets at the fall
       of ``rst_n``; 1.5's tile, the top laid out again; not signed off at
       1.5's power goals, which stay open
     - ``make signoff``

Releases 1.0 to 1.2 run at 1.2288 GHz and release 1.3 at 1.35168 GHz.
Each release's own section below gives what it is built from, its sign-off
figures, its changes and its known limitations.

Closed at each release
----------------------

Closed at 1.1: sign-off at both levels, in a whole run and in a release
run; the outline goals; every target of the table; the spare cells and
their checks; the hand-off views with the spare cell lists, and the
integration notes (``doc/integration.rst``), with the abstract tested in a
small chip (``make handoff-notch-test``).

Closed at 1.2: the change in metal and vias on the 1.1 tile, on M1 to M3
and V1 and V2 only; the tile's ECO sign-off and the top's sign-off with the
ECO tile, in the recorded and in the release run; the base check of both
levels; every own check on the ECO layouts; the hand-off from the ECO
layouts; the clock stop check for the mutants that survive sign-off.

Closed at 1.3: sign-off of both levels at 739.8 ps, with every own check
on its layouts; the outline and pins of 1.2, with the tile's core frozen
and its pins from a table; release 1.2's RTL, model and benches as the
sources of 1.3; the rebuild of releases 1.1 and 1.2 from a worktree of
their sign-off commit (``make release-1.2``); the design review's SG-3 and
SG-4 with their runs.

Closed at 1.4: the tile boundary (SG-2 of 1.3, HB-1 to HB-5 of 1.4 in
``doc/design_review.rst``): the tile's outputs straight from registers,
port budgets by group from the routed layouts, the boundary check per pin
in both modes and both grades as a step of ``make signoff``, passing; the
one layout signed off at both grades from main, all four configurations
SIGNOFF PASS in its sign-off run, with every own check that depends on the
clock at both grades; release 1.2's boundary reported once
(``runs/16_boundary_1_2.rst``).

Closed at 1.5: the power breakdown of 1.4 and of 1.5 by level, group and
unit at both grades (``make power-breakdown``); the top's own power
measured on 1.4's layouts; the review's PW-1 to PW-5 with their runs; a
6.9% lower tile and 2.2% lower top's own cells with every target but the
power goals held. Not closed: the four power goals (``signoff/pending``).

Closed at 1.6: ``cfg_tready`` sampled 0 from edge F+3 after the fall of
``rst_n``, with every beat it took processed; the bench's ``reset`` run
requiring it, failing on 1.5's RTL; the top laid out again and signed
off at both grades with every check but the goals passing; the interface
note's reset edges. Not closed: 1.5's four power goals.

Rebuilding earlier releases
---------------------------

Release 1.0 stays buildable: ``git checkout ddb5a87`` and ``make signoff``
rebuild its layouts (final DEF ``cb728d32...`` for the tile and
``cad93875...`` for the top), and its hand-off views came from commit
2952ae5, whose changes after ddb5a87 touch only the top's abstract.

Release 1.3 is rebuilt with ``git checkout b9b5f12`` and ``make signoff``
(see its section below).

Closing 1.3 changed the clock periods in the constraints and the synthesis
and placement settings, which 1.1's base build reads, so 1.1 and 1.2 are
rebuilt from their own tree. ``make release-1.2`` makes
``build/release_1_2/tree`` a git worktree of commit c87f64c, the whole tree
(RTL, model, benches, flow, constraints, tools and make files), and runs
that tree's own make into ``build/release_1_2/build``: it builds release
1.1's layouts, stops unless each final DEF hashes to the sum that 1.1
recorded, and makes 1.2's ECO on both levels. The 1.2 sums in
release 1.2's section below then judge both ECO DEFs
(``scripts/check_base.py``). At commit 5805e90 it found both equal, in
8 minutes 11 s at four threads, and so it did in the clean clone of b9b5f12
after that clone's sign-off run, with an empty build folder (6 minutes
54 s; ``runs/14_release_1_3.rst``).

The rebuild runs no sign-off. Release 1.2's sign-off, own checks and
hand-off, and release 1.1's ``make signoff-1.1``, stay make targets of
commit c87f64c and so of the worktree; none of them was run there at 1.3.
The sign-off command's lock check, run inside the worktree,
compares the worktree with a lock folder beside the worktree. There is
none, so it reports that nothing was compared (LOCK N/A). Against release
1.3's locked files it fails on 6 of 10: release 1.2 kept its benches and
model as 1.1's, with the patch applied only under ``build/eco/src``, and
the grade's two limits files did not exist at c87f64c.

Release 1.6
-----------

Release 1.6 is release 1.5 with one change at the configuration port. Let
F be the first edge that samples ``rst_n`` low. In 1.5, ``cfg_tready`` was
a register on the hub's branch reset, which acts at edge F+4, so it was
still sampled 1 at F+3 and F+4, and beats taken there reached a parser
already in reset: a table word whose last beat was taken there was never
written, and no packet error said so. In 1.6 ``cfg_tready`` also falls
with the reset synchronizer's output, so it is sampled 0 from edge F+3 and
every beat it takes is processed at F+3 at the latest
(``doc/interface.rst``, "Reset"). Ports, pins, outline, floorplan, modes,
budgets, the tile and its layout, the locked model and benches and the
goals are 1.5's; the bench package gains the test below. The 1.5 power
goals stay open in ``signoff/pending``, so 1.6 is not signed off at them.

What it is built from
~~~~~~~~~~~~~~~~~~~~~

- RTL: 1.5's but for ``rse_reset_tree.sv`` (the synchronizer's output as
  ``ports_open``), ``rse_pass_control.sv`` (``cfg_tready`` cleared by it)
  and ``bowhead_rse.sv`` (the wire between them), commit a418fff.
- Bench: the ``reset`` test ends with configuration beats offered through
  the fall of ``rst_n``, the last beat of a word at each of F to F+4 and
  at the end of a pass window that ends at F+2; it requires the word
  written whenever ``cfg_tready`` took its last beat, and ``cfg_tready``
  sampled 0 at F+3 and F+4. It passes on 1.6 and fails on 1.5's RTL
  (``runs/24_release_1_6.rst``). ``+test=reset_handshake`` runs those
  cases alone.
- Layouts: the tile's flow gives 1.5's final DEF byte for byte; the top
  was laid out again by its flow from the new RTL, not changed by an ECO,
  since the change is in the top alone. ``make signoff
  SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=10`` in a clean clone of
  commit 4fb892c, sign-off command 1.6d: ``signoff: 21 passed, 0 failed of
  21 steps`` in 59 minutes, all four configurations SIGNOFF OPEN, open only
  on their goals (the top's ``levels`` check on the tile's open goal).
- Release runs in the same clone: SIGNOFF FAIL on the goals alone (and
  the top's ``levels`` check on the tile's goal), 28 checks passed in each
  of the four.
- Hand-off: ``make handoff`` in the same clone, 22 views, every check
  passing; worst paths within 0.2 ps of sign-off
  (``runs/24_release_1_6.rst``). The spine's mouth was not measured on
  this layout.

.. list-table::
   :header-rows: 1

   * - level
     - ``5_final.def``, sha256
   * - ``rse_tile``
     - ``7186fb311f8317113f115fc99dd1d977c4505dc1295b17145819d9a4460493e4``
   * - ``bowhead_rse``
     - ``ccecfa9a27781802f4525066c3d658f866891655e73029e4ca495495db133f88``

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``rse_tile``, 739.8 / 813.8 ps
     - ``bowhead_rse``, 739.8 / 813.8 ps
   * - verdict of the recorded runs
     - SIGNOFF OPEN, 27 checks passed, ``goals`` open
     - SIGNOFF OPEN, 27 checks passed, ``goals`` and ``levels`` open
   * - setup at SS, hold at FF (``func``)
     - +18.4 / +92.4 ps, +5.4 ps
     - +20.8 / +94.8 ps, +11.5 ps
   * - static IR drop, worst rail
     - 0.41% / 0.38% (at most 1%)
     - 1.80% / 1.64% (at most 2%)
   * - power at SS on the full-load run
     - 13.017 / 11.842 mW (goals 12.58 / 11.45)
     - own cells 11.256 / 10.248 mW (goals 10.44 / 9.51); ``power_mw``
       161.5 / 146.9 mW
   * - engine's standard cells, power ratios' full load
     - \-
     - 105.689 / 96.148 mW (targets 101.5 / 92.4)

The project's own checks in the same run, all passing: layout targets
(tile 58.8% utilization, engine 53.8% of the L, widest channel 12.00 um,
SLVT 6.1% and 5.8%, flops behind gates 98.5% and 92.0%), spare cells
(top 1,125 gates and 80 ties in 80 groups, 14.97 um), scan shift, the
reset and clock stop checks, the decap sums, and at each grade flat timing
(``func`` +12.0 / +86.0 ps setup, +9.8 ps hold), the power ratios (idle
3.0% / 3.1%, partial 24.0% at both) and the tile boundary (least share
margin 31.7 ps at ``rst``, need margin 22.6 / 96.6 ps at ``ray_tx_gain``,
hold margin 11.0 ps at ``ray_rx_gain``).

Known limitations
~~~~~~~~~~~~~~~~~

- The four power goals of 1.5 and the engine's standard-cell targets are
  open.
- A read sampled from edge F+2 is dropped without ``tap_rd_valid``; the
  read port has no handshake, and the interface note states it.
- All limitations of releases 1.5 and 1.4 below stand.

Release 1.5
-----------

Release 1.5 is release 1.4's engine, cycle for cycle, laid out again for
less power at the same work. Ports, pins, outline, floorplan, channels,
modes, the tile's port budgets and minimum delays, the locked benches and
model and the ``[power]`` tables of the configurations are 1.4's. Its
goals, 10% below 1.4 at both grades for the tile and for the top's own
cells, are not met after three attempts at each level and stay open in
``signoff/pending``. Release 1.5 is not signed off at them; release 1.4 is
the last release signed off whole.

What it is built from
~~~~~~~~~~~~~~~~~~~~~

- RTL: 1.4's but for the tile's multiplier, whose Booth rows carry no sign
  copies, their constants summed into one row (commit 153753d);
  ``make rse_tile-multiply-equivalence`` proves both versions equal across
  the row registers, and the rest of the tile is 1.4's file for file.
- Flow: synthesis priced by the tile bench's port activity; placement,
  tree and repair priced by it, the repair closing the clock before it
  spends slack on power (``tools/hooks/power_prices.tcl``); the tile's
  tree leaves at a 70 ps slew; 1.4's port drivers held on every tile
  output; scan inputs left inside the tile's hold margin buffered at their
  own pins; a threshold-class stage after routing at each level, which
  makes cells RVT where 15 ps remain, keeps every cell between a tile pin
  and the top's registers as routed, and makes the cells of the top's
  paths under 30 ps LVT.
- Goals: ``[[goal]]`` on ``power_mw`` in both tile configurations (12.58
  and 11.45 mW) and on ``power_mw - macro_power_mw`` in both top
  configurations (10.44 and 9.51 mW, 10% below 1.4's 11.601 and 10.569 mW
  measured on 1.4's layouts built again).
- Layouts: ``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=10``
  in a clean clone of commit 1c2ff4b, sign-off command 1.6d: ``signoff: 21
  passed, 0 failed of 21 steps`` in 48 minutes, all four configurations
  SIGNOFF OPEN, open only on their goals (the top's ``levels`` check on the
  tile's open goal) (``runs/23_release_1_5.rst``).
- Release runs in the same clone: SIGNOFF FAIL on the goals alone, every
  other check passing (``rse_tile-1g35`` and ``rse_tile`` 28 checks passed
  each; ``bowhead_rse-1g35`` 28, failed ``levels`` and ``goals``;
  ``bowhead_rse`` the same).
- Hand-off: ``make handoff`` in the same clone, 22 views, every check
  passing; worst paths within 0.3 ps of sign-off; the spine's mouth
  measured (``runs/23_release_1_5.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - ``5_final.def``, sha256
   * - ``rse_tile``
     - ``7186fb311f8317113f115fc99dd1d977c4505dc1295b17145819d9a4460493e4``
   * - ``bowhead_rse``
     - ``b79e4932a422f06914e0fe7a04dc9484eaa14a1fe68c800b95ff8f9b2aecd9a8``

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``rse_tile``, 739.8 / 813.8 ps
     - ``bowhead_rse``, 739.8 / 813.8 ps
   * - verdict of the recorded runs
     - SIGNOFF OPEN, 27 checks passed, ``goals`` open
     - SIGNOFF OPEN, 27 checks passed, ``goals`` and ``levels`` open
   * - setup at SS, hold at FF (``func``)
     - +18.4 / +92.4 ps, +5.4 ps
     - +21.0 / +95.0 ps, +8.3 ps
   * - static IR drop on VDD
     - 0.41% / 0.38% (at most 1%)
     - 1.62% / 1.48% (at most 2%)
   * - power at SS on the full-load run
     - 13.017 / 11.842 mW (goals 12.58 / 11.45; 1.4 13.977 / 12.719)
     - own cells 11.341 / 10.327 mW (goals 10.44 / 9.51; 1.4 11.601 /
       10.569); ``power_mw`` 161.5 / 147.0 mW
   * - engine's standard cells, power ratios' full load
     - \-
     - 105.796 / 96.248 mW (targets 101.5 / 92.4; 1.4 112.793 / 102.645)

The project's own checks in the same run, all passing: layout targets
(tile 58.8% utilization, engine 53.8% of the L, widest channel 12.00 um,
SLVT 6.1% and 7.9%, flops behind gates 98.5% and 92.0%), spare cells,
scan shift, the reset and clock stop checks, the decap sums, and at each
grade flat timing (``func`` +12.0 / +86.0 ps setup, +5.7 ps hold), the
power ratios (idle 3.1% / 3.2%, partial 24.0% / 24.1%) and the tile
boundary (least share margin 40.3 ps at ``lane_en``, need margin 22.6 /
96.6 ps at ``ray_tx_gain``, hold margin 8.6 ps at ``tap_word``). Power by
level and group is in the integration notes and the README.

Attempts and what limits the goals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three attempts at each level (``runs/20_power_attempt_1.rst``,
``runs/21_power_attempts_2_3.rst``, ``runs/22_top_power_attempts.rst``).
The tile's best usable layout is attempt 2; attempt 3, which stopped
holding 114 row bits that never change (12.849 mW), was not kept, since
its RTL-to-RTL proof ended undecided and its top missed flat setup and the
boundary check. The lanes' 744 row registers and the multipliers at random
data draw most of the tile; the top's own cells are two thirds register
clock pins, tree and trunk repeaters, set by the floorplan and the port
budgets that this release keeps.

Known limitations
~~~~~~~~~~~~~~~~~

- The four power goals and the engine's standard-cell targets are open.
- The tile's hold at FF is +5.4 ps alone (1.4: +4.9 ps) on an input path
  against its budgeted minimum delay; flat timing reads +5.7 ps.
- All limitations of release 1.4 below stand.

Release 1.4
-----------

Release 1.4 is one layout of the engine signed off at two speed grades:
1.35168 GHz (``func`` at 739.8 ps, the grade of release 1.3) and the
specification's own 1.2288 GHz (813.8 ps, the grade of releases 1.0 to
1.2). Scan shift stays at 100 MHz. The function is release 1.3's cycle for
cycle (and so release 1.2's), and so are the ports, pins, outline,
floorplan, channels, modes and the top's port budgets in ps. The top's RTL
and floorplan are release 1.3's. The tile's outputs now
come straight from registers, and its port budgets are set by group from
the top's measured shares, so that both levels' own sign-offs bound the
paths across a tile's edge.

What it is built from
~~~~~~~~~~~~~~~~~~~~~

- RTL: release 1.3's with one change, the tile's symmetric saturation
  before its tap word register (commit a4b5f9f); the model and benches are
  the locked files of 1.3. ``make release-1.2-sources`` checks the model
  and benches against c87f64c with 1.2's patch applied, and the RTL too
  but for ``rtl/rse_tile.sv``, the files that release 1.4 changes
  (``RELEASE_1_4_RTL`` in ``release.mk``). ``make rse_tile-rtl-equivalence``
  proves the tile's RTL equal to release 1.3's but for the eight saturated
  register bits, and every output equal from reset.
- Constraints and configurations: ``func`` at 739.8 ps and, for the
  1.2288 GHz grade, ``func_1g23.sdc`` at 813.8 ps at both levels; the
  tile's port budgets by group, fixed times at both grades (ray flags
  400 ps, phasor 450, receive gains 440, transmit gains 455, lane enables
  210, reset 250, tap words 430, ``tap_valid`` 530 in ``func``; ``scan_en``
  3,700 ps and the other groups 2,000 ps in ``shift``; inputs may change
  25 ps before the tile's mean clock arrival); ``signoff/LEVEL-1g35.toml``
  and ``signoff/LEVEL.toml`` with each grade's locked limits and
  ``designs/LEVEL-1g35.json`` and ``designs/LEVEL.json`` at each grade's
  period.
- Layouts: ``make signoff SIGNOFF_FLAGS=--record THREADS=8
  SIGNOFF_JOBS=10`` in a clean clone of commit f4de866, with sign-off
  command 1.6d. It built both levels from the RTL to GDS in ``build/1g35``
  and ended ``signoff: 21 passed, 0 failed of 21 steps`` in 78 minutes,
  with SIGNOFF PASS in all four configurations. Its final DEFs equal byte
  for byte those of the layouts that the boundary check was run on in
  ``runs/17_release_1_4.rst``.
- Release runs: ``signoff run signoff/NAME.toml --release`` on all four
  configurations in the same clone, on those layouts: SIGNOFF PASS
  (``rse_tile-1g35`` and ``rse_tile`` 29 checks each, ``bowhead_rse-1g35``
  30, ``bowhead_rse`` 30).
- Hand-off views: ``make handoff`` in the same clone, on the same layouts:
  22 views, with standalone constraints for ``func`` at 739.8 ps,
  ``func_1g23`` at 813.8 ps and ``shift``; the views' corner check, the
  spare lists, the constraints against the project's and each mode's clock
  period against its grade's limits passed.
- Worst paths: ``make worst-paths-grades`` in the same clone gave the
  worst paths of both grades within 0.5 ps of sign-off
  (``runs/17_release_1_4.rst``).
- Pictures: the layout pictures in ``doc/images`` (``make images``) are of
  these layouts.

Each level's final DEF of release 1.4 is its ``5_final.def`` in
``build/1g35``; both grades judge these same files.

.. list-table::
   :header-rows: 1

   * - level
     - ``5_final.def``, sha256
   * - ``rse_tile``
     - ``1e661f5483f2afaa5a649094029a8058aade752040d6c1d7fcfa3dd2ceb14bd8``
   * - ``bowhead_rse``
     - ``bdb96a3d39cf2d220d6d684a1f0fbbe8149ce1367c196787f7404b51040d0afd``

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``rse_tile``, 739.8 / 813.8 ps
     - ``bowhead_rse``, 739.8 / 813.8 ps
   * - verdict of the recorded runs
     - SIGNOFF PASS, 28 checks each
     - SIGNOFF PASS, 29 checks each, ``levels`` among them
   * - setup at SS, hold at FF (``func``)
     - +16.2 / +90.2 ps, +4.9 ps
     - +35.0 / +109.0 ps, +9.4 ps
   * - setup at SS (``shift``)
     - +5,683.4 ps
     - +332.3 ps
   * - die area against the frozen outline
     - 4,852.2 of 4,852.3 um2
     - 82,451.0 of 82,451.1 um2
   * - static IR drop, VDD and VSS
     - 0.392%, 0.455% / 0.356%, 0.414% (at most 1%)
     - 1.584%, 1.417% / 1.442%, 1.290% (at most 2%), each SRAM at 2.75 /
       2.5 mW
   * - power at SS on the full-load run
     - 13.98 / 12.72 mW
     - 169.5 / 154.3 mW
   * - coverage of lines and branches
     - 100%, 100%
     - 99.6%, 98.5%
   * - mutants caught, all and control
     - 29 of 30, 16 of 20
     - 28 of 30 (2 set aside by the command's rule), 19 of 20
   * - faults
     - 3 of 3: the saturation mutants at their new place
     - none listed

The project's own checks in the same run, on the final layouts: layout
targets at both levels (tile 59.9% utilization, engine 54.6% of the L,
widest channel 12.00 um, SLVT 7.9% and 10.6%, flops behind gates 98.5% and
92.0%), the spare cell checks at both levels (tile 444 gates and top 1,125
gates, all free), scan shift through all 4 and 16 chains, the reset check,
the clock-stop check (0 of 1,073,882 gated edges outside their
conditions), the decap sums, and at each grade flat timing (``func``
+10.5 / +84.5 ps setup and +9.3 ps hold, ``shift`` +332.3 ps and +9.3 ps),
the power ratios (idle 3.5% / 3.7% and partial load 24.1% / 24.2% of the
112.79 / 102.65 mW full load) and the tile boundary check (every group
passing; least share margin 20.5 ps at ``tap_valid``, least need margin
22.8 / 96.8 ps at ``ray_tx_gain``, least hold margin 12.2 ps at
``tap_word``).

The utilization targets fixed the outline when it was derived at the RTL
freeze of 1.0, from the first synthesis with an allowance for taps, the
clock tree and repair. The outline has stayed frozen since, so cells added
later raise the figure inside it: 1.1's spare cells, the top's repair
buffers, at 1.3 the layout at 739.8 ps, and at 1.4 the tile's tighter port
paths (tile +41.1 um2 on 1.3's) and the top's repair and hold buffers (its
own cells +172.2 um2, ``runs/17_release_1_4.rst``). The plan keeps the
engine at or below 55% of the L and the tile at or below about 60.3% of its
core. The layout target check holds each figure within 3 points of its
target.

Power figures are at SS on the final netlists with extracted parasitics,
from the bench's runs at each grade's clock. The power ratios run the top
bench on the final netlists of the top and its eight tiles: at full load
the standard cells draw 112.79 mW and the memories 27.12 mW at 739.8 ps,
102.65 mW and 24.74 mW at 813.8 ps. Sign-off's own power figures (tile
13.98 / 12.72 mW on the tile bench's full-load run; top 169.5 / 154.3 mW,
which counts each tile at that figure and each memory at its Liberty power
plus its 2.75 / 2.5 mW) are not the ratios' full load, in which the tiles
run at the top's load. The memories have a typical timing view only, so
every figure that rests on them (timing into and out of the SRAMs, their
power in the IR drop) is an estimate. Decap cells
(``runs/09_decap_cells.rst``) add capacitance that ``make decap-added``
sums; the Liberty has no view of them, so no power figure counts their
leakage.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- Tile RTL: the tile's symmetric saturation moved before the tap word
  register (commit a4b5f9f), so every output of the tile is a register
  output behind its own buffer. The register now holds the saturated field
  (``16'h8000`` is stored as ``16'h8001``), and the port shows the same
  word at the same edge. The view's arc to ``tap_word[0]`` fell from
  440.1 ps to 297.0 ps on the final layout. The three saturation fault
  cases were rewritten against the new place in the same commit, and each
  fails the tile's bench in sign-off's fault check. ``make
  rse_tile-rtl-equivalence`` proves the rest of the tile equal to release
  1.3's register for register, and every output equal from reset, the
  eight saturated bits included; its cases fail on bad candidates
  (``runs/17_release_1_4.rst``).
- Top: the boundary record of 1.3 (``runs/15_boundary_1_3.rst``, ``make
  boundary-paths``) named three causes in the top: the return select's
  256-load fan-out after ``tap_valid``, one west arm register a bit for six
  tiles on both sides of the spine, and the receive gains' last stage
  120 um from three tiles' pins. The fixes were tried on layouts and none
  was kept (``runs/17_release_1_4.rst``): rebuilding the ``tap_valid``
  select from a top register would change what a disabled tile's return
  stage holds; a second west arm stage cut the ray in-shares by 50 to
  110 ps but raised the out-shares and the scan enable tree and left the
  top's setup at +6.1 ps (or missing by 12.1 ps in its first place); the
  receive gains beside their pins cut their share to 177.8 ps but pushed
  ``ray_control`` over its margin. The top's RTL and floorplan are 1.3's.
  The top's ECO stage keeps no scan chain ending on a synchronizer's first
  stage, buffers far loads of a net apart, and searches for pins over 80% of
  a limit.
- Tile constraints: the tile's port budgets are set by group, instead of
  162.8 ps for every port, fixed times at both grades
  (``constraints/rse_tile/func_clock.sdc``, ``shift.sdc`` and the
  ``[[timing.port]]`` tables of both tile configurations), from the routed
  layouts: ``ray_control`` 400, ``ray_phasor`` 450, ``ray_rx_gain`` 440,
  ``ray_tx_gain`` 455, ``lane_en`` 210, ``rst`` 250, ``tap_word`` 430 and
  ``tap_valid`` 530 ps in ``func``; ``scan_en`` 3,700 ps in ``shift`` (the
  top's 2.0 ns input budget, its scan enable tree of up to 1.6 ns, and a
  margin) and 2.0 ns for every other group. An input may change 25 ps
  before the tile's mean clock arrival; outputs hold until it. This is the
  second setting of the budgets and the third of the minimum delays: the
  first budgets failed the boundary check on four groups, and the clean
  sign-off of the second missed the tile's hold at FF by 0.1 ps at an
  input that the constraints let change 30 ps early
  (``runs/17_release_1_4.rst``). Synthesis and layout read
  ``func_layout.sdc``, which adds 20 ps to every budget and 5 ps to every
  input's early change, so that the tile keeps those margins.
- Boundary check: the check (``make tile-boundary-1g35``,
  ``tile-boundary-1g23``, ``scripts/tile_boundary.tcl``) judges every tile
  pin against its own group's budget: setup at SS (the top's share plus 20
  ps within the budget, and the budget plus the tile's need plus 20 ps
  within the period less the uncertainty) and hold at FF (the top's earliest
  change at an input no earlier than the tile's minimum input delay, its
  hold requirement at an output within the tile's minimum output delay), in
  ``func`` for the functional ports and in ``shift`` for ``scan_en``,
  ``scan_in*`` and ``scan_out*``, with the tiles as timing views and flat,
  at both grades. It is a step of ``make signoff``. ``make
  tile-boundary-cases`` sees it fail on seven bad inputs, one of them a pin
  over its own group's budget while the other groups pass, and one in
  ``shift``. The timing views are now written without the ``scan_en`` case
  analysis, so that they keep the checks at ``scan_en`` that the top's shift
  mode times.
- Sign-off: four configurations, the 1.2288 GHz grade's from main; the
  tile boundary check is a step of ``make signoff`` at both grades, with
  flat timing in both modes and the power ratios (``doc/flow.rst``, section
  "Sign-off at both grades").
- Hand-off: standalone constraints for each grade, ``bowhead_rse_func.sdc``
  at 739.8 ps and ``bowhead_rse_func_1g23.sdc`` at 813.8 ps, and one for
  ``shift``.
- The design review's HB-1 to HB-5 are in ``doc/design_review.rst``.

Known limitations
~~~~~~~~~~~~~~~~~

Those of releases 1.1 to 1.3 below stand, but for 1.3's tile boundary,
which 1.4 closes. The items open at release 1.4 are these, each with its
figure and reason:

- Release 1.2's tile boundary fails (``make release-1.2-boundary``,
  ``runs/16_boundary_1_2.rst``, and release 1.2's section below); 1.2 is
  not released again.
- The top's spare pool keeps 1.1's kinds and placement rules, but the
  coverage rule lays its groups on the placement at hand: 80 groups of
  1,125 gates on the layout of 1.4 against 1.1's 83 of 1,167 (82 of 1,153
  at 1.3). The tile's pool is 1.1's exactly. Every spare is free and the
  spare checks pass.
- The top's fixes at the causes that the boundary record named were tried
  and not kept (``runs/17_release_1_4.rst``); the budgets hold the shares
  as they are. ``tap_valid`` keeps the least share margin, 20.4 ps on the
  layout that passed the boundary check and 20.5 ps in the sign-off run,
  since the return select's fan-out after the pin stays in the top.
- The memories (``fakeram_256x128``) have a typical timing view and no
  layout, so their timing (derated by 10%), their power (2.75 mW each at
  the grade's clock in the IR analysis) and the GDS's empty memory cells are
  the chip's to replace.
- IR drop is judged with the supply fed at each level's pins: at
  1.35168 GHz the top's 1.58% and the tile's 0.39% on ``VDD`` leave 1.03%
  of the 3% per rail for the chip's grid (1.20% at 1.2288 GHz, 1.44% and
  0.36%), which no run here checks, since there is no bump map.
- At 1.1 the spine's mouth beside ``u_tile_0`` no longer held the die's
  tightest place, but that no place there is above what detailed routing
  can fill was not shown: the router names only the tightest place (then
  elsewhere, at 126%) and still expected 92 violations in the mouth's box
  (``runs/11_spine_mouth.rst``). This was not measured again on the
  layouts of 1.3 and 1.4. The west arm's trunk, which feeds tiles on both
  sides of the mouth, must cross it by the frozen RTL, and the top's ECO
  stage stays as the guard against long detours.
- The top's worst slew at SS is 0.278 ns against the 0.32 ns limit (0.272
  ns at 1.3); the top's ECO stage searches for pins over 80% of a limit,
  since sign-off's extraction read one 12% slower than the flow's.
- The spare cells have no allowance in the sign-off structure check, which
  reports nothing on them and fails an allowance that matches no finding.
- Sign-off's mutant check still leaves survivors at both levels (tile 29 of
  30 and 16 of 20 caught, top 28 of 30 and 19 of 20, in the sign-off runs of
  both grades): they hold clock-gate enables open or change the reset terms
  of enables and valid bits. They are 1.1's survivors; the tile's numbered
  22 at 1.3 and 1.4 is the change at ``rtl/rse_lane.sv`` line 37 that 1.1
  numbered 21. None changes a port output that the specification fixes, and
  sign-off's bench may not look inside the design. The project's own check
  ``make clock-stop-check``, which watches every gated clock and the state
  that reset sets through the design's hierarchy, catches all eight of them
  (``make clock-stop-faults``, in the landing checks); sign-off does not
  count it.
- Sign-off's RTL check of the top proves all but 65 of its 16,478 compare
  points in the runs of 1.4 (66 at 1.3); those, products of the scale
  stage (``u_scale.product_i_high``), rest on 20,000 random cycles without
  a difference.
- The hand-off constraints name the reference register that the project's
  timer resolves at each corner; sign-off's SDC script may pick other
  registers, whose clock arrivals lay 0.7, 0.8 and 0.7 ps from them at SS,
  TT and FF in the hand-off of 1.1 (``doc/integration.rst``).
- The decap cells' effect on supply droop within a cycle is not measured
  by any check here.
- The sign-off command runs its benches side by side, and once, in the
  landing checks at commit 72f9696, a bench script of the tile's mutant
  check was refused as it started ("Text file busy"): the check ended ERROR
  with none of its mutants judged, and CI failed. This is a fault of the
  command's run, not of the design, and is left to the command. The landing
  checks make such a run once more, whole, when every unmet item of its
  report is that refusal, and count only the second verdict; the first
  run's log stays beside it. ``make signoff`` does not: a sign-off run that
  ends so is run again by hand, and the record says so.

Release 1.3
-----------

Release 1.3 is the 1.35168 GHz speed grade of the engine: ``func`` runs at
739.8 ps, ten cycles a sample at 135.168 MSPS, and scan shift stays at
100 MHz. The function is release 1.2's cycle for cycle, symmetric
saturation included, and so are the ports, pins, outline, floorplan, modes
and the port budgets in ps. Both levels are synthesized and laid out again
at the new period. Releases 1.0 to 1.2 are the 1.2288 GHz grade (813.8 ps).

What it is built from
~~~~~~~~~~~~~~~~~~~~~

- RTL, model and benches: release 1.2's with ``eco/release_1_2.patch``
  folded in (commit b131b1a, at which the RTL of 1.3 is frozen); ``make
  release-1.2-sources`` checks them file for file against c87f64c with the
  patch applied. No RTL changed for the grade.
- Constraints and configurations: ``func`` at 739.8 ps at both levels, the
  tile's port budgets a fixed 162.8 ps in ``func``, ``signoff/LEVEL-1g35.toml``
  with the grade's locked limits, and every bench run given
  ``+period_ns=0.7398`` (commit 51adc85).
- Layouts: ``make signoff SIGNOFF_FLAGS=--record THREADS=8
  SIGNOFF_JOBS=10`` in a clean clone of commit b9b5f12, with sign-off
  command 1.6d. It built both levels from the RTL to GDS in ``build/1g35``
  and ended ``signoff: 15 passed, 0 failed`` in 44 minutes, with SIGNOFF
  PASS at both levels. Its final DEFs equal byte for byte those of the two
  earlier builds of the same layout (``runs/14_release_1_3.rst``).
- Release runs: ``signoff run signoff/rse_tile-1g35.toml --release`` and
  ``signoff run signoff/bowhead_rse-1g35.toml --release`` in the same
  clone, on those layouts: SIGNOFF PASS at both levels (29 and 30 checks).
- Hand-off views: ``make handoff`` in the same clone, on the same layouts,
  at b9b5f12 and again at 0dc3903 (a comment of the standalone constraints
  changed): 21 views, the views' corner check, the spare lists and the
  standalone constraints passed their checks; then ``make
  handoff-notch-test`` passed.

Each level's final DEF of release 1.3 is its ``5_final.def`` in
``build/1g35``.

.. list-table::
   :header-rows: 1

   * - level
     - ``5_final.def``, sha256
   * - ``rse_tile``
     - ``32ceb0d555e93cb93bdb500a95f7fb93338b7d8f6cd99995fff0caac2afd98d5``
   * - ``bowhead_rse``
     - ``6cf24cb3591311f97c53f9e45ba70f07db82884059ceb156dddc22409e003e0e``

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``rse_tile`` (``signoff/rse_tile-1g35.toml``)
     - ``bowhead_rse`` (``signoff/bowhead_rse-1g35.toml``)
   * - verdict of the recorded run
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks, ``levels`` among them
   * - setup at SS, hold at FF (``func``)
     - +37.2 ps, +13.2 ps
     - +33.3 ps, +10.2 ps
   * - setup at SS (``shift``)
     - +7,383.2 ps
     - +321.3 ps
   * - die area against the frozen outline
     - 4,852.2 of 4,852.3 um2
     - 82,451.0 of 82,451.1 um2
   * - static IR drop, VDD and VSS
     - 0.396%, 0.379% (at most 1%)
     - 1.528%, 1.394% (at most 2%), each SRAM at 2.75 mW
   * - power at SS on the full-load run
     - 13.76 mW
     - 167.8 mW
   * - coverage of lines and branches
     - 100%, 100%
     - 99.6%, 98.5%
   * - mutants caught, all and control
     - 29 of 30, 16 of 20
     - 28 of 30 (2 set aside by the command's rule), 19 of 20
   * - faults
     - 3 of 3: the saturation mutants
     - none listed
   * - DRC, judged violations
     - 0, on 36 of the die's 60 windows
     - 0, on 172 of the die's 858 windows

The project's own checks in the same run, on the final layouts: layout
targets at both levels (tile 59.0% utilization, engine 53.9% of the L,
widest channel 12.00 um, SLVT 6.2% and 15.1%, flops behind gates 98.5% and
92.0%), the spare cell checks at both levels (tile 444 gates and top 1,153
gates, all free), scan shift through all 4 and 16 chains, the reset check,
the clock-stop check (0 of 1,073,882 gated edges outside their
conditions), flat timing (func +27.8 ps setup and +11.3 ps hold, shift
+321.4 ps and +11.3 ps), the power ratios (idle 3.3% and partial load 24.0%
of the 111.41 mW full load) and the decap sums (tile 3,322 cells, 4.57 pF
at SS; top 5,488 cells, 11.43 pF).

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- Clock: ``func`` at 739.8 ps (1.35168 GHz) instead of 813.8 ps. The
  tile's port budgets stay at 162.8 ps as a fixed time instead of a fifth
  of the period, and the top's scan ports keep 162.8 ps in ``func``. The
  other port budgets are unchanged in ps.
- Sources: the patch of 1.2 is folded into ``rtl/``, ``model/`` and
  ``tb/``, whose benches and model are the locked files of the grade. The
  three saturation mutants are fault cases of the tile's configuration
  (``tests/cases/saturation``).
- Layout: both levels laid out again at 739.8 ps. The tile's core is frozen
  at 760 sites by 408 rows and its pins come from a table of 1.2's final
  DEF (``flow/rse_tile/pins.txt``), so both outlines and all pins equal
  1.2's. Every tile output has a buffer of its own. The top's ECO stage
  repairs setup and hold on the extracted routes in up to three timing
  rounds. The spare cell pool of 1.1 is laid again in the new base layers,
  and all of it is free, since 1.2's gates are now in the RTL.
- Build: the grade builds in ``build/1g35``; ``make signoff`` signs off
  release 1.3, and ``make release-1.2`` rebuilds releases 1.1 and 1.2 from
  a worktree of c87f64c. Release 1.2's ECO machinery (its make file,
  configurations, scripts and cases) is no longer in this tree.
- Checks: ``make tile-boundary`` times the top's paths into and out of
  each tile beside the tile's budgets; ``make release-1.2-sources`` and
  ``make tile-pin-places`` as above. The power ratios, the clock stop check
  and the reset check run at 739.8 ps.
- Hand-off: from the final stage of both levels, with the standalone
  constraints at 739.8 ps and the free spare cell lists only.
- The design review's SG-1 to SG-4 are in ``doc/design_review.rst``.

Known limitations
~~~~~~~~~~~~~~~~~

Those of releases 1.1 and 1.2 below stand, but for the spare gates that 1.2
used, which 1.3 frees (all 444 gates of each tile are free), and these are
added:

- ``make tile-boundary`` ends FAIL on the layouts of 1.3: every slack of
  the top's paths into and out of the tiles is positive, but the top's
  share of the period is up to 377.8 ps in and 482.8 ps out against the
  tile's 162.8 ps budgets, so the tile's own sign-off does not bound these
  paths; the top's timing and flat timing cover them. Release 1.4 closes
  it.
- Each SRAM draws 2.75 mW in the top's IR analysis, its 2.5 mW at
  1.2288 GHz scaled with the clock; the memories' views stay typical only,
  so that figure and the timing into and out of them remain estimates.
- The mutants that survive sign-off are those of 1.1 and 1.2: tile 22 (the
  change at ``rtl/rse_lane.sv`` line 37 that 1.1 numbered 21), 96, 104,
  105 and 106, top 16, 21 and 94. ``make clock-stop-faults`` catches all
  eight in the landing checks.
- Sign-off's RTL check of the top proves all but 66 of its 16,478 compare
  points; those, products of the scale stage, rest on 64 random runs of
  20,000 cycles without a difference.

Release 1.2
-----------

Release 1.2 makes the tap range symmetric, -32767 to 32767, so that every
tap negates within 16 bits and ``16'h8000`` never leaves a tile. It is a
metal-only change of the tile on the layouts of release 1.1: in each tile,
bit 0 of each 16-bit tap field leaves the tap word register through a cone
of 8 spare gates as bit 0 OR (bit 15 AND NOT any of bits 14 to 1). The
top's own layout is 1.1's. The RTL, reference model, bench, flow and
constraints of 1.1 stay in the repository as they are. The changes to the
RTL, the model and the benches are ``eco/release_1_2.patch``, and the layout
change is the ECO stage of each level (``doc/flow.rst``,
``doc/flow_top.rst``).

What it is built from
~~~~~~~~~~~~~~~~~~~~~

- Layouts: ``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` in a clean
  checkout of commit c87f64c, with sign-off command 1.6d. It rebuilt both
  1.1 layouts from the RTL, found their final DEFs equal to the sums under
  release 1.1 below, made the ECO of both levels and ended ``signoff: 16
  passed, 0 failed``, with SIGNOFF PASS at both levels
  (``runs/13_release_1_2.rst``).
- Release runs: ``signoff run signoff/rse_tile-eco.toml --release`` and
  ``signoff run signoff/bowhead_rse-eco.toml --release`` in the same clone,
  on those layouts: SIGNOFF PASS at both levels. Since release 1.3 these
  configurations are files of the worktree of c87f64c that ``make
  release-1.2`` makes, and no longer of this tree.
- Hand-off views: ``make handoff`` in the same clone, on the same layouts
  (23 views and the free and used spare cell lists of both levels passed
  their checks; all 23 files are those of the earlier run's hand-off at
  340f5ed byte for byte), then ``make handoff-notch-test``.
- An earlier run of the same command at commit 340f5ed made the same final
  DEFs, GDS files and sign-off figures, but the top's configuration then
  held a ``[frozen]`` table and ECO goals, and ended OPEN, and FAIL in its
  release run: it asked for a frozen comparison that a level with no change
  does not have, and it was removed (``runs/13_release_1_2.rst``). The
  worst paths and the picture of the change were made on those layouts
  with that commit's make.

Each level's final DEF of release 1.2 is its ECO stage's ``6_eco.def``,
which ``make release-1.2`` rebuilds with its worktree of c87f64c, under
``build/release_1_2/build/eco/LEVEL/``. The top's is a copy of its 1.1
final DEF.

.. list-table::
   :header-rows: 1

   * - level
     - ``6_eco.def`` as ``make release-1.2`` rebuilds it, sha256
   * - ``rse_tile``
     - ``5005b9880f1afe1ade539e441271dd6055156915d83b0a334025bf675569a1ad``
   * - ``bowhead_rse``
     - ``4f5d50575087fbeca0490daf32889e982845325b6af0ff35bd9fa16113d3c6b2``,
       release 1.1's

Masks
~~~~~

The change costs the masks of five layers, M1, V1, M2, V2 and M3, in the
tile and so inside the eight tile instances of the top. Wires are added and
taken away on those layers only; the five nets that lost a pin and ran on
M4 and M5 keep those wires. The base layers, V3 and M4 and above do not
change, and the top's own shapes do not change on any layer
(``doc/specification.rst``, section "Release 1.2: the metal-only change").

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``rse_tile`` (``signoff/rse_tile-eco.toml`` of c87f64c)
     - ``bowhead_rse`` (``signoff/bowhead_rse-eco.toml`` of c87f64c)
   * - verdict of the recorded run
     - SIGNOFF PASS, 28 checks (``lock`` had nothing to compare)
     - SIGNOFF PASS, 28 checks (``lock`` had nothing to compare)
   * - verdict of the release run
     - SIGNOFF PASS, 30 checks, ``lock`` among them
     - SIGNOFF PASS, 30 checks, ``lock`` and ``levels`` among them
   * - frozen
     - 17 of 17 items: base layers, pins, outline, and V3, M4 and every
       layer above them unchanged
     - no comparison, since the top takes no change of its own; its ECO
       stage stops the build unless its copy's DEF hashes to 1.1's
       recorded sum and its database, netlist and parasitics are 1.1's byte
       for byte (passed)
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - no goal; the layout is 1.1's byte for byte
   * - nets rerouted (goal)
     - 204 (at most 204)
     - no goal; the layout is 1.1's byte for byte
   * - setup at SS, hold at FF
     - +35.0 ps, +12.1 ps
     - +36.4 ps, +10.6 ps
   * - die area against the frozen outline
     - 4,852.2 of 4,852.3 um2
     - 82,451.0 of 82,451.1 um2
   * - static IR drop (worst rail)
     - 0.398% (at most 1%)
     - 1.222% (at most 2%)
   * - coverage of lines and branches (patched RTL)
     - 100%, 100%
     - 99.6%, 98.5%
   * - mutants caught, all and control (patched RTL)
     - 29 of 30, 16 of 20
     - 28 of 30, 19 of 20
   * - faults
     - 4 of 4: the three mutants of the new logic and ``changed_base``,
       cases of c87f64c
     - none listed

The project's own checks in the same run, on the ECO layouts: layout
targets at both levels (tile 58.3% utilization, engine 53.4% of the L,
widest channel 12.00 um, SLVT 5.5% and 7.5%, flops behind gates 98.5% and
92.0%), the spare cell checks at both levels (the tile's 64 used gates
connected, its 380 free ones tied and open), scan shift through all 4 and
16 chains, the reset check, the clock-stop check (0 of 1,073,882 gated
edges outside their conditions), flat timing (func +29.0 ps setup and
+10.8 ps hold, shift +334.7 ps and +10.8 ps) and the power ratios (idle
3.1% and partial load 23.9% of the 98.37 mW full load), each as at 1.1.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- Function: the low bound of a tap is -32767 instead of -32768 (model,
  specification, interface note). Nothing else changes.
- Tile: 64 of its 444 spare gates connected, 8 for each of the ports
  ``tap_word[16f]`` (3 ``NAND4xp75``, 1 ``NOR4xp75``, 1 ``NAND2x1``,
  1 ``OAI21x1`` and 2 ``INVx1``, LVT), and 204 nets routed again: 64 new
  gate nets, 8 register outputs that lost the port inverter's input, 12 tie
  nets and 120 register outputs that gained cone inputs. 80 of them are
  routed whole and 124 keep their wires and gain a branch; the other
  19,517 nets are held byte for byte. No cell added,
  removed, moved or resized; the abstract is 1.1's byte for byte.
- Top: its ECO stage copies the 1.1 top, times it with the ECO tile's
  views and streams the GDS with the ECO tile. Its netlist, placement,
  clock tree and wiring are 1.1's.
- The build stops when a rebuilt 1.1 final DEF differs from the hash below.
  The patched RTL, model and benches live only under ``build/eco/src``
  (since release 1.3, which folds the patch into the repository's sources,
  in the build folder of the worktree of ``make release-1.2``).
- Benches: the patched tile bench's run ``+test=saturate`` reaches -32768
  exactly and from below in I and Q of every lane, and -32768 + 2^k for
  k = 1 to 14; the top's ``extremes`` run reaches -32768 and -32769 in every
  lane of every tile. Three faults of the new logic in ``eco/faults/`` fail
  the patched tile bench (since release 1.3 they are patches of
  ``rtl/rse_tile.sv`` in ``tests/cases/saturation``). CI applies the patch and runs the patched model's
  test and the ``saturate`` run.
- Sign-off: one configuration for each level on the 1.2 layouts, with the
  locked limits of 1.1. The tile's has a ``[frozen]`` table against the 1.1
  tile and the ECO's goals; the top's is an ordinary top sign-off of the
  unchanged 1.1 top with the ECO tile's views, GDS and patched RTL, since
  the top takes no change of its own. ``make signoff`` signed off release
  1.2 and ``make signoff-1.1`` kept the steps of 1.1; since release 1.3 both
  are targets of the worktree of ``make release-1.2``. ``signoff/pending``
  was empty.
- The top's ECO stage checks its copy (``make bowhead_rse-eco-frozen``, run
  by the worktree of ``make release-1.2`` since release 1.3) and stops
  the build on a difference; that commit's ``make check-faults`` shows it
  stop on a copy with one filler moved and on one with a cell resized in
  the netlist.
- Own checks: ``make clock-stop-check`` watches every gated clock and the
  state that reset sets (``tb/rse_clock_stop_check.sv``), and ``make
  clock-stop-faults`` shows it failing on 13 faults, the eight mutants
  that survive sign-off among them. ``make rse_tile-eco-equivalence``, a
  target of the worktree of ``make release-1.2`` since release 1.3, proves
  the ECO tile's netlist against the patched RTL.
- The design review's PR-1 and PR-2 are closed (``doc/design_review.rst``).

Known limitations
~~~~~~~~~~~~~~~~~

Those of release 1.1 below stand, and these are added:

- Each tile has 380 free spare gates left. Of the kinds that the change
  used, 12 ``nand4``, 52 ``nor4``, 40 ``nand2``, 28 ``oai21`` and 32 ``inv``
  remain, fewer of them beside the tap word registers.
- The mutants that survived sign-off at 1.1 (tile 21, 96, 104, 105 and
  106, top 16, 21 and 94) hold clock-gate enables open or change the reset
  terms of enables and valid bits. None of them changes a port output that
  the specification fixes: ``tap_word`` is undefined after reset until the
  first ``tap_valid``, and a clock that should stop shows only in power.
  Sign-off's bench cannot look inside the design, since a ``bind`` or a
  ``dut.`` reference fails its design check. The project's own check of the
  stopped clocks is in ``runs/13_release_1_2.rst``.
- On the patched RTL, sign-off's mutant check caught 29 of 30 drawn
  mutants of the tile (16 of 20 in its control logic) and 28 of 30 of the
  top (19 of 20), as at 1.1.

Tile boundary
~~~~~~~~~~~~~

Release 1.2 has one open item, its tile boundary. ``make
release-1.2-boundary`` runs the boundary check of release 1.4 at 813.8 ps
on 1.2's rebuilt layouts with 1.2's own constraints, and it ends FAIL on 9
of 11 port groups (``runs/16_boundary_1_2.rst``). Every path across a
tile's edge meets timing in the top's own timing, with views and flat
(``func`` setup at least +80.3 ps, hold at least +25.0 ps), but the top
takes up to 524.9 ps where the tile's budgets allow 162.8 ps, ``scan_en``
takes 2,678.5 ps against its 2.0 ns, and ``ray_rx_gain`` and ``lane_en``
change up to 11.4 ps before the tile's minimum input delay of 0. The
tile's own sign-off therefore does not bound these paths: for release 1.2
the top's timing with the tile's views, and flat timing for ``scan_en`` in
``shift``, is the bound, and it must be run again after any change of the
tile. Release 1.2 is not released again.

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
  those layouts. Since release 1.3 these configurations are files of the
  worktree of ``make release-1.2``, and no longer of this tree.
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
  SIGNOFF PASS (the configurations of commit ddb5a87).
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

Each of these stays open at release 1.4, with the figures of its own runs
(see its known limitations): typical-only memory views and no memory
layout; IR drop fed at the block pins, with 1.28% of the 3% left to the
chip's grid and not checked here; the full spine mouth, which the ECO stage
guards; mutant survivors in clock-gate enables and reset terms; the port
reference of the hand-off constraints resolved by the project's timer; no
measure of the decap cells' effect on droop within a cycle.
