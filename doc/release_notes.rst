Release notes
=============

Release 1.4
-----------

Release 1.4 is one layout of the engine signed off at two speed grades:
1.35168 GHz (``func`` at 739.8 ps, the grade of release 1.3) and the
specification's own 1.2288 GHz (813.8 ps, the grade of releases 1.0 to
1.2). Scan shift stays at 100 MHz. The function is release 1.3's cycle for
cycle (and so release 1.2's), and so are the ports, pins, outline,
floorplan, modes and the top's port budgets in ps. The tile's outputs now
come straight from registers, and its port budgets are set by group from
the top's measured shares, so that both levels' own sign-offs bound the
paths across a tile's edge.

What it is built from
~~~~~~~~~~~~~~~~~~~~~

- RTL: release 1.3's with one change, the tile's symmetric saturation
  before its tap word register (commit a4b5f9f); the model and benches are
  the locked files of 1.3. ``make release-1.2-sources`` checks the model
  and benches against c87f64c with 1.2's patch applied, and the RTL too
  but for ``rtl/rse_tile.sv``. ``make rse_tile-rtl-equivalence`` proves the
  tile's RTL equal to release 1.3's but for the eight saturated register
  bits, and every output equal from reset.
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

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- Tile RTL: the saturation of each tap field stands before the tap word
  register, which holds the saturated field; every ``tap_word`` port is a
  register output behind its own buffer. The view's arc to ``tap_word[0]``
  fell from 440.1 to 297.0 ps. The three saturation fault cases were
  rewritten against the new place.
- Tile constraints: port budgets by group (above) instead of 162.8 ps for
  every port; synthesis and layout read ``func_layout.sdc``, 20 ps inside
  every budget and 5 ps inside every minimum input delay. The timing views
  keep their checks at ``scan_en``.
- Top: the ECO stage keeps no scan chain ending on a synchronizer's first
  stage, buffers far loads of a net apart, and searches for pins over 80%
  of a limit. The top's RTL and floorplan are 1.3's; the fixes at the
  causes that the boundary record named were tried and not kept
  (``runs/17_release_1_4.rst``).
- Sign-off: four configurations, the 1.2288 GHz grade's from main; the
  tile boundary check is a step of ``make signoff`` at both grades, with
  flat timing in both modes and the power ratios.
- Hand-off: standalone constraints for each grade, ``bowhead_rse_func.sdc``
  at 739.8 ps and ``bowhead_rse_func_1g23.sdc`` at 813.8 ps, and one for
  ``shift``.
- The design review's HB-1 to HB-5 are in ``doc/design_review.rst``.

Known limitations
~~~~~~~~~~~~~~~~~

Those of releases 1.1 to 1.3 below stand but for 1.3's tile boundary,
which 1.4 closes, and these are added:

- The top's spare pool keeps 1.1's kinds and rules, but its coverage rule
  laid 80 groups (1,125 gates) on this placement against 1.1's 83 (1,167).
- ``tap_valid`` keeps the least share margin, 20.5 ps: the return select's
  fan-out after the pin stays in the top.
- Release 1.2's tile boundary fails (``make release-1.2-boundary``,
  ``runs/16_boundary_1_2.rst``); 1.2 is not released again.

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
  paths; the top's timing and flat timing cover them.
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
  does not have, and it was removed (``runs/13_release_1_2.rst``).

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

See the README's release section: typical-only memory views and no memory
layout; IR drop fed at the block pins, with 1.28% of the 3% left to the
chip's grid and not checked here; the full spine mouth, which the ECO stage
guards; mutant survivors in clock-gate enables and reset terms; the port
reference of the hand-off constraints resolved by the project's timer; no
measure of the decap cells' effect on droop within a cycle.
