Release 1.3: closing the 1.35168 GHz grade at 739.8 ps
=======================================================

Release 1.3 is release 1.2's engine, cycle for cycle, with ``func`` at
739.8 ps (``doc/specification.rst`` and the plan's section "Release 1.3").
This record gives the runs that decided how it closed, in the plan's order,
each judged at placement and after the tree, with the paths read. Every run
below built both levels from synthesis with eight threads; a whole tile took
about 40 s and a whole top about 4 to 6 minutes. Timing is the flow's own
(SS setup, FF hold, 5% derates, 25/8 ps uncertainty): placed figures have
ideal clocks and placement parasitics, final figures extracted parasitics.
Areas are the level's own standard cells as ``scripts/check_layout_targets.tcl``
counts them; 1.2's are 2,634.8 um2 a tile (58.3% of the tile's 4,521.0 um2
core), 3,749.6 um2 of the top's own cells and 53.4% for the engine.

Sources
-------

Commit b131b1a folds ``eco/release_1_2.patch`` into ``rtl/``, ``model/``
and ``tb/``. ``make release-1.2-sources`` (commit 4ecb4ff) extracts the 1.2
sign-off commit's sources, applies the patch and compares: release 1.3's
RTL, model and benches are 1.2's file for file. No RTL change was made in
1.3 (below), so no RTL-to-RTL equivalence run was needed; the sign-off
runs' ``equiv`` and ``rtl`` checks compare each layout with this RTL.

Step 1: synthesis and placement at 739.8 ps
-------------------------------------------

Commit 51adc85 sets both levels' ``func`` clock to 739.8 ps and keeps the
tile's port budgets at 162.8 ps as a fixed time. Synthesis picks its adder
and product forms by the clock, so the new period alone gives the faster
forms on the critical stages; no option selects them.

- Tile: placed WNS -19.4 ps (ideal clocks, before any repair), the worst
  ends ``rx_rows_real`` (from the receive gain register), the lanes'
  ``product_rows`` (from the operand registers) and ``rx_product``. After
  the tree and repair +23.1 ps; final setup +23.0 ps, hold +11.3 ps, 17,769
  cells, SLVT 5.9%, 2,669 um2.
- Top: placed WNS -64.0 ps. After the tree -140.0 ps, and the final
  layout -122.6 ps (TNS -5,704 ps): 8 return-chain ends from the tiles'
  ``tap_word[0]`` (to -122.6 ps), 126 phasor stage ends (to -75.7 ps) and
  42 ends of the scale products (to -66.5 ps).
- The tile's floorplan sized its core from the synthesized area: 767 sites
  for 1.2's 760, a die 43.578 um wide (over the outline goal of 4,852.3
  um2) and a top 1.3 um wider.

The top's worst path began at ``u_tile_5/tap_word[0]`` with a clock-to-output
of 815.5 ps in the tile's timing view. In the tile's own timing that path
(``tap_fields[15]``, an inverter, the AND4 and AO21 of bit 0's saturation)
took 484 ps at 2.8 fF, while the view gave 760 ps at its smallest load. The
same session with every other ``tap_word`` port at 92.16 fF gave 820.8 ps:
the view charges each arc with the other outputs' largest load, and
``tap_word[15]``'s net also fed bit 0's saturation. Release 1.2's ECO tile
had its view and its own timing agree (495.8 ps at 0.89 fF against 528.7 ps
at 2.8 fF), since its saturation gates hung off their own nets.

Step 1, fixes that add almost no area
-------------------------------------

Commit b36820f: every tile output gets a buffer of its own (the arc to
``tap_word[0]`` falls to 443.7 ps), the tile's core is frozen at 760 sites
by 408 rows, and the tile's pins come from a table of release 1.2's final
DEF. A first run with the buffers and the frozen core but the pin placer
still in use (its pins stood 0.216 um west of 1.2's):

- Tile: final setup +17.5 ps, hold +12.4 ps, 2,663 um2.
- Top: after the tree +18.3 ps; on the global routes -8.0 ps and hold
  -31.0 ps at FF, after repair +22.7 ps; after detailed routing -10.3 ps
  (10 ends by the flow's timer; commit bb40a3b's message says 8, the count
  of the sign-off run below). The misses were input paths from ``tap_rd_addr`` and
  ``cfg_tdata`` through hold buffers (one ``HB4xp67`` of 116.7 ps) that the
  global routes' clock had called for; in a session of FF alone the same
  paths had 75.3 and 50.0 ps of hold to spare. The phasor and scale paths
  met once the return chain's false miss had gone. ``signoff run --only
  timing`` on this top: setup -9.21 ps at SS, 8 of 11,578 ends.

Commit bb40a3b adds timing rounds to the top's ECO stage on the routed
database (setup repair aiming at 6 ps, hold at 2 ps, no placed cell moved,
each round routed and extracted again). On that top: one round, 86 cells
new or resized, 176 nets routed again, 0 router violations, setup -10.3 to
+5.9 ps, +5.3 ps after the final stage, hold +10.4 ps.

The layout of release 1.3
-------------------------

With the pin table (commit b36820f as committed) both levels were built
twice, in ``build/exp2`` and in ``build/1g35``; the final DEFs of the two
builds are equal byte for byte (tile ``32ceb0d5...``, top ``6cf24cb3...``).

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - placed WNS (ideal clocks)
     - -13.2 ps (``rx_product_i``)
     - -0.3 ps (``u_cfg_parser``)
   * - after the tree
     - +26.4 ps
     - +29.5 ps
   * - after detailed routing
     - +30.2 ps
     - +27.8 ps, ECO stage 0 rounds
   * - final setup / hold
     - +30.2 / +11.5 ps
     - +27.85 / +11.29 ps
   * - SLVT share
     - 6.2%
     - 15.0%
   * - own cells
     - 2,665.4 um2, 59.0% of the core (+30.6 um2)
     - 3,819.0 um2 (+69.4 um2)
   * - placed cells and utilization (``make LEVEL-targets``)
     - 2,612.1 um2, 57.8%
     - 3,815.0 um2 own, engine 53.2% of the L with placed tiles
   * - engine utilization, final
     - 
     - 53.9% of the L (1.2: 53.4%)

The earlier layouts' placed databases were overwritten by the next run, so
their placed utilization is not recorded; their final tile areas are given
above (2,669 um2 on the 767-site core, 2,663 um2 on the frozen one).

Paths read on the final layouts (worst slack of each group of ends):

- Tile: the lanes' operand register to ``product_rows`` +30.2 ps,
  ``product_rows`` to ``lane_product`` +33.0 ps, the receive gain rows
  +31.7 ps, the one-cycle accumulate loop +37.0 ps (-0.3 ps placed, ideal
  clocks).
- Top: phasor stages +27.9 ps, configuration beats +34.7 ps, scale
  products +37.1 ps, tap port address +37.6 ps, the return chain +44.7 ps;
  the trunk's paths into the tiles had over 60 ps.

The plan's later steps were not taken
-------------------------------------

The plan's second and third steps, the tile's duplicated operand register
with a faster final adder in the lane product stage and the phasor's stages
with a parallel-prefix carry, answer paths that missed at 1.0's forms. After
the first step those paths meet with 30.2, 33.0 and 27.9 ps to spare, and
the plan duplicates a register only on a failing path and takes fixes that
add no area first. The RTL is release 1.2's; its freeze for 1.3 is declared
in the README.

Sign-off, commit b9b5f12
------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=10`` in a clean
clone of b9b5f12 with an empty build folder ended ``signoff: 15 passed, 0
failed`` in 44 minutes 26 s. Its final DEFs equal those of the two builds
above (tile ``32ceb0d5...``, top ``6cf24cb3...``); ``runs/signoff.csv``
holds its figures.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rse_tile-1g35``
     - ``bowhead_rse-1g35``
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - setup at SS, func
     - +37.2 ps (operand to ``product_rows_imag``)
     - +33.3 ps (``cfg_tdata[37]`` to ``beat_data[37]``)
   * - hold at FF, func
     - +13.2 ps
     - +10.2 ps
   * - power (workload at 739.8 ps, SS)
     - 13.76 mW
     - 167.8 mW, each tile at 13.76 mW
   * - static IR, VDD / VSS
     - 0.396% / 0.379% (limit 1%)
     - 1.528% / 1.394% (limit 2%)
   * - mutants, all / control
     - 29 of 30, 16 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines / branches
     - 100% / 100%
     - 99.6% / 98.5%
   * - faults
     - 3 of 3 saturation mutants caught
     - none listed
   * - die area
     - 4,852.2 um2
     - 82,451 um2

The survivors are in logic that 1.3 does not change: the tile's lane and
input clock gate enables and the reset of a lane's accumulate flag, and at
the top the west return window, the ray path's pipe enable and a tile clock
gate's reset term. None lies in the saturation logic of 1.2 or in new
logic. Each of the eight has a fault case of the clock-stop check with the
same change (``tests/cases/clock_stop``: tile 21, 96, 104, 105 and 106, the
tile's 22 here being 1.1's 21, and top 16, 21 and 94), and ``make -j4
clock-stop-faults`` caught 13 of 13 cases in the landing checks at b9b5f12. The top's equivalence check notes that 66 of 16,478 compare points,
bits of the scale stage's products, rest on 20,000 random cycles and not on
a proof.

The project's own steps of the same run: layout targets (tile 59.0%, engine
53.9% of the L, channels 12.00 um), SLVT (tile 6.2%, top 15.1%) and gated
flops (98.5%, 92.0%), spares (tile 468 cells, top 1,235, all free), scan
shift through every chain (4 in the tile, 16 at the top), flat timing in
both modes (func +27.8 ps setup at SS, +11.3 ps hold at FF; shift +321.4
ps and +11.3 ps), the reset check, the clock-stop check (0 of 5 runs
failed), the power ratios at 739.8 ps (full load 111.4 mW of standard
cells, idle 3.3%, partial load 24.0%) and the decap figures, all PASS.

The spare pool is 1.1's in kinds and rules. The tile's is 1.1's in counts
too (444 gates and 24 tie cells in 24 groups); at the top the rule that adds
cover groups until every row point is within 15 um of one laid 82 groups of
1,153 gates on 1.3's placement, one group and 14 gates fewer than 1.1's 83.

Release 1.2 rebuilt at 1.3
--------------------------

``make release-1.2 THREADS=4`` at commit 5805e90 made the worktree of
c87f64c, built release 1.1's layouts there, passed their base hash checks,
made 1.2's ECO and found both ECO DEFs equal to the recorded sums: tile
``5005b988...``, top ``4f5d5057...`` (8 minutes 11 s). The same command in
the clean clone of b9b5f12 after its sign-off, with an empty build folder,
gave the same: both 1.1 base checks and both 1.2 sums PASS (6 minutes 54 s).

Release runs, hand-off and path records, same clone
---------------------------------------------------

After the sign-off, in the same clone and on the same layouts:

- ``signoff run signoff/rse_tile-1g35.toml --release -j 8 --out
  build/signoff_release/rse_tile-1g35``: SIGNOFF PASS, 29 passed (the
  release bars; the ``record`` check now compares with the recorded row).
- ``signoff run signoff/bowhead_rse-1g35.toml --release -j 10 --out
  build/signoff_release/bowhead_rse-1g35``: SIGNOFF PASS, 30 passed, its
  ``levels`` check on the tile's sign-off run and ``record`` 19 of 19 within
  2% of the recorded row; the deck's DRC took 1,412 s of it.
- ``make handoff THREADS=4`` (1 minute 37 s): 21 views PASS; the views'
  corner check PASS at both levels (tile 1,068 delay tables, top 1,268);
  the spare lists PASS (tile 468 listed and in the final DEF, top 1,235);
  the standalone SDC gives the same reference and port slacks as the
  project's at each of six mode and corner runs, and holds ``create_clock
  -name clk -period 739.8`` in ``func``. The clone was then brought to
  commit 0dc3903, whose only change to an output is the standalone SDC's
  comment on where the reference pins were resolved, and ``make handoff``
  ran again (42 s, every stage of both layouts up to date, final DEFs
  unchanged): the same checks passed. ``make handoff-notch-test``:
  ``notch test: PASS``, 3 of 3 nets to the top's pins routed, 0 violations.
- ``make -j2 worst-paths`` on sign-off's parasitics (excerpt):

  ::

    worst paths rse_tile func SS setup: worst 37.028 ps, sign-off 37.185 ps, difference -0.157 ps
      1.   37.028 ps  g_lane[3].u_lane.product_rows_real[73]$_DFF_P_ -> g_lane[3].u_lane.lane_product_i[24]$_DFF_P_
      2.   37.195 ps  g_lane[3].u_lane.operand_t_i[3]$_DFF_P_ -> g_lane[3].u_lane.product_rows_imag[53]$_DFF_P_
      3.   38.087 ps  rx_gain_i[3]$_DFF_P_ -> rx_rows_imag[43]$_DFF_P_
    worst paths rse_tile func FF hold: worst 13.217 ps, sign-off 13.245 ps, difference -0.028 ps
    worst paths bowhead_rse func SS setup: worst 32.210 ps, sign-off 33.296 ps, difference -1.086 ps
      1.   32.210 ps  cfg_tdata[37] -> u_cfg_parser.beat_data[37]$_DFF_P_
      2.   34.480 ps  u_ray_path.u_phasor.g_stage[2].x[0]$_DFF_P_ -> u_ray_path.u_phasor.g_stage[3].y[8]$_DFF_P_
      3.   36.140 ps  cfg_tdata[19] -> u_cfg_parser.beat_data[19]$_DFF_P_
    worst paths bowhead_rse func FF hold: worst 10.259 ps, sign-off 10.234 ps, difference +0.025 ps

  The tile's two multiplier stages again lie within 0.2 ps of each other,
  now with 37 ps to spare; the top's worst is a configuration input, then
  the phasor's stages.
- ``make tile-boundary`` (design review SG-2), the top's paths into and out
  of each tile beside the tile's fixed 162.8 ps budgets:

  ::

    tile boundary views trunk-to-tile: worst slack 117.9 ps, top's share at most 363.3 ps of 162.8 ps
    tile boundary views tile-to-return: worst slack 44.7 ps, top's share at most 482.8 ps of 162.8 ps
    tile boundary flat trunk-to-tile: worst slack 116.7 ps, top's share at most 377.8 ps of 162.8 ps
    tile boundary flat tile-to-return: worst slack 46.5 ps, top's share at most 468.5 ps of 162.8 ps

  Every path across a tile's edge meets timing, with the tiles timed by
  their views and flat, but the top's side of these paths takes far more
  than the 162.8 ps that the tile's budgets leave it: the trunk registers
  sit on deep gated branches of the top's tree and drive long wires, and
  ``tap_valid`` fans out into the return select. The budgets come from an
  estimate of about 160 ps a side; as built they do not bound the top's
  side, and the paths close because the tile's side takes far less than
  its budget allows. The check ends FAIL and stands open in
  ``signoff/pending``; flat timing, a step of ``make signoff``, passes.
