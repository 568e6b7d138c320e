Runs
====

Each row is a run that decided something; its record explains the cause,
the fix and the figures before and after. Timing is at SS for setup and at FF
for hold, with 5% derates and 25/8 ps of uncertainty; placed figures use
ideal clocks and placement parasitics, routed figures extracted parasitics.
Area is the level's own standard cells. ``signoff.csv`` is written by the
sign-off command (``signoff run ... --record``) from the last whole run of
each level.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS / TNS (ps)
     - hold (ps)
     - overflow
     - router DRC
     - area
     - record
   * - first synthesis, LANES 4 and 3
     - tile
     - synthesis
     -
     -
     -
     -
     - 16,963 / 13,339 cells
     - 01_lanes.rst
   * - first placed tile
     - tile
     - placement
     - -42.42 / -1378.38
     -
     -
     -
     - 2,532 um2, 60%
     - 02_tile_multiply.rst
   * - multiply stages rebalanced
     - tile
     - placement
     - -8.21 / -12.01
     -
     -
     -
     - 2,537 um2, 61%
     - 02_tile_multiply.rst
   * - first routed tile
     - tile
     - GDS
     - met
     - +2.1
     - 0
     - 0
     - 62.5% utilization
     - 04_tile_route.rst
   * - tile with growth allowance and port buffers
     - tile
     - GDS
     - +31.8 / 0
     - +14.7
     - 0
     - 0
     - 16,885 cells, 57.0%
     - 04_tile_route.rst
   * - first placed top
     - top
     - global route
     - +20.9 / 0
     -
     - 8,074
     -
     - 24,605 cells
     - 03_top_spine.rst
   * - return chain in spine order
     - top
     - global route
     - -65.8
     -
     - 8,195
     -
     -
     - 03_top_spine.rst
   * - trunk and chain registers placed by rule
     - top
     - GDS
     - +41.1 / 0
     - +8.05
     - 0
     - 0
     - 25,376 cells, engine 48.9%
     - 03_top_spine.rst
   * - spine rounded down to 11.88 um
     - top
     - global route
     -
     -
     - 26
     -
     -
     - 05_spine_width.rst
   * - tile sign-off, committed flow
     - tile
     - sign-off
     - +38.0 / 0
     - +14.7
     - 0
     - 0
     - 2,553 um2, 57.1%
     - 06_signoff.rst
   * - scan outputs and tile scan enables buffered
     - top
     - GDS
     - +25.9 / 0
     - +12.3
     - 0
     - 0
     - 26,414 cells, engine 49.1%
     - 06_signoff.rst
   * - top sign-off, rebuilt top
     - top
     - sign-off
     - +32.4 / 0
     - +4.3
     - 0
     - 0
     - 3,615 um2 of the top's cells
     - 06_signoff.rst
   * - spine exactly 12 um, one M6 strap pair in it, density 0.7
     - top
     - global route
     -
     -
     - 44
     -
     - engine 48.6% placed
     - 07_spine_utilization.rst
   * - the same at density 0.8
     - top
     - GDS
     - +30.8 / 0
     - +10.4
     - 0
     - 0
     - 26,810 cells, engine 49.2%
     - 07_spine_utilization.rst
   * - 8 um pin channels, 1.08 um tile channels, density 0.7 and 0.8
     - top
     - global route
     -
     -
     - 98, 245
     -
     - engine 51.6% placed
     - 07_spine_utilization.rst
   * - the same with the scale stage placed by rule, density 0.8
     - top
     - global route
     -
     -
     - 64
     -
     - engine 51.6% placed
     - 07_spine_utilization.rst
   * - the same at density 0.9
     - top
     - GDS
     - +23.7 / 0
     - +9.0
     - 0
     - 0
     - 23,155 cells, engine 52.3%
     - 07_spine_utilization.rst
   * - ECO stage in rounds on that top
     - top
     - ECO
     - +23.6 / 0
     - +9.0
     - 0
     - 0
     - 23,185 cells
     - 07_spine_utilization.rst
   * - make signoff from a clean clone, top sign-off
     - top
     - sign-off
     - +30.2 / 0
     - +8.7
     - 0
     - 0
     - 3,351 um2 of the top's cells, engine 52.3%
     - 06_signoff.rst
   * - decap cells' capacitance and leakage in the circuit simulator
     - cells
     - simulation
     -
     -
     -
     -
     - DECAPx10_R 5.36 fF at TT, 31 pA at SS 100 C
     - 09_decap_cells.rst
   * - top with scan nets judged in placement, limit search on global
       routes, decap cells (experiment)
     - top
     - GDS
     - +24.6 / 0
     - +9.3
     - 0
     - 0
     - 23,392 cells, 5,181 decap cells; ECO found no net
     - 10_closure.rst
   * - make signoff from a clean clone at ddb5a87, tile sign-off
     - tile
     - sign-off
     - +38.0 / 0
     - +14.7
     - 0
     - 0
     - 2,553 um2, 3,267 decap cells, IR 0.38%
     - 10_closure.rst
   * - the same, top sign-off (release runs pass at both levels)
     - top
     - sign-off
     - +32.8 / 0
     - +9.6
     - 0
     - 0
     - 3,383 um2 of the top's cells, engine 52.4%, IR 1.34%
     - 10_closure.rst
   * - worst paths on sign-off's parasitics, layouts of make signoff at
       ddb5a87 (sign-off: +38.0 / +14.7 ps)
     - tile
     - sign-off
     - +37.5
     - +14.7
     -
     -
     -
     - 08_worst_paths.rst
   * - the same (sign-off: +32.8 / +9.6 ps)
     - top
     - sign-off
     - +30.8
     - +9.6
     -
     -
     -
     - 08_worst_paths.rst
   * - spine mouth, 1.0 layout measured
     - top
     - global route
     - +24.6 / 0
     - +9.3
     - 0
     - 0
     - 525 nets across the mouth, 749 expected violations there
     - 11_spine_mouth.rst
   * - return chain stages 5 and 6 and three tiles' gains in the north
       strip (four placements)
     - top
     - routed
     - +23.6 / 0
     - +10.0
     - 0
     - 0
     - 292 nets across the mouth, 70 expected violations there
     - 11_spine_mouth.rst
   * - release 1.1: make signoff from a clean clone at eb1314c, tile
     - tile
     - sign-off
     - +35.0 / 0
     - +12.4
     - 0
     - 0
     - 2,605.0 um2, 58.3%, 468 spare cells
     - 12_release_1_1.rst
   * - the same, top
     - top
     - sign-off
     - +36.4 / 0
     - +10.6
     - 0
     - 0
     - 3,614.7 um2 of the top's cells, engine 53.4%, 1,250 spare cells
     - 12_release_1_1.rst
   * - release 1.2: ECO build on the 1.1 tile, 204 nets routed on M2 and
       M3
     - tile
     - ECO
     - +30.6 / 0
     - +11.3
     -
     - 0
     - 17,318 cells, 64 spare gates connected
     - 13_release_1_2.rst
   * - the same, the top's ECO stage on the 1.1 top, ECO tile views
     - top
     - ECO
     - +29.0 / 0
     - +10.8
     -
     -
     - 25,950 cells, the 1.1 layout
     - 13_release_1_2.rst

   * - release 1.2: make signoff from a clean clone at 340f5ed, ECO tile
       (release run PASS)
     - tile
     - sign-off
     - +35.0 / 0
     - +12.1
     -
     - 0
     - 2,605.0 um2, 58.3%, 64 spare gates used, 204 nets rerouted
     - 13_release_1_2.rst
   * - the same, top (OPEN: frozen check and ECO goals, tool rows; the
       release run FAIL on the same two checks; the configuration asked for
       a frozen comparison that a level with no change does not have)
     - top
     - sign-off
     - +36.4 / 0
     - +10.6
     -
     - 0
     - 3,614.7 um2 of the top's cells, engine 53.4%, 1.1's layout
     - 13_release_1_2.rst
   * - release 1.2: make signoff from a clean clone at c87f64c, ECO tile
       (release run PASS; same layout as at 340f5ed)
     - tile
     - sign-off
     - +35.0 / 0
     - +12.1
     -
     - 0
     - 2,605.0 um2, 58.3%, 64 spare gates used, 204 nets rerouted
     - 13_release_1_2.rst
   * - the same, top, an ordinary top sign-off of the unchanged 1.1 top with
       the ECO tile (PASS; release run PASS)
     - top
     - sign-off
     - +36.4 / 0
     - +10.6
     -
     - 0
     - 3,614.7 um2 of the top's cells, engine 53.4%, 1.1's layout
     - 13_release_1_2.rst
   * - release 1.3: first layout at 739.8 ps (tile core sized from the
       synthesis, 767 sites)
     - tile
     - GDS
     - +23.0 / 0
     - +11.3
     -
     -
     - 17,769 cells, 2,669 um2, SLVT 5.9%
     - 14_release_1_3.rst
   * - the same, top (return chain from the tiles' ``tap_word[0]``, phasor
       and scale ends)
     - top
     - GDS
     - -122.6 / -5,704
     -
     -
     -
     -
     - 14_release_1_3.rst
   * - every tile output buffered, tile core frozen at 760 sites, pins by
       the pin placer
     - tile
     - GDS
     - +17.5 / 0
     - +12.4
     -
     -
     - 2,663 um2
     - 14_release_1_3.rst
   * - the same, top (input paths through hold buffers after detailed
       routing)
     - top
     - routed
     - -10.3
     -
     -
     -
     -
     - 14_release_1_3.rst
   * - timing round in the top's ECO stage on that top
     - top
     - GDS
     - +5.3
     - +10.4
     -
     - 0
     - 86 cells new or resized, 176 nets routed again
     - 14_release_1_3.rst
   * - layout of release 1.3: pins from the table of 1.2's tile (the same
       DEFs in two builds)
     - tile
     - GDS
     - +30.2 / 0
     - +11.5
     -
     -
     - 2,665.4 um2, 59.0%
     - 14_release_1_3.rst
   * - the same, top (ECO stage: no round)
     - top
     - GDS
     - +27.85 / 0
     - +11.29
     -
     -
     - 3,819.0 um2 of the top's cells, engine 53.9%
     - 14_release_1_3.rst
   * - make release-1.2 at 5805e90: releases 1.1 and 1.2 rebuilt in a
       worktree of c87f64c
     - both
     - ECO
     -
     -
     -
     -
     - both 1.2 ECO DEFs equal to the recorded sums
     - 14_release_1_3.rst
   * - release 1.3: make signoff from a clean clone at b9b5f12, tile
     - tile
     - sign-off
     - +37.2 / 0
     - +13.2
     -
     - 0
     - 2,635.7 um2 (2,665.4 with taps), 59.0%, 468 spare cells, IR 0.40%
     - 14_release_1_3.rst
   * - the same, top (signoff: 15 passed, 0 failed)
     - top
     - sign-off
     - +33.3 / 0
     - +10.2
     -
     - 0
     - 3,684.1 um2 of the top's cells (3,819.0 with taps), engine 53.9%,
       1,235 spare cells, IR 1.53%
     - 14_release_1_3.rst
   * - boundary paths of release 1.3's layouts, the top's share of each
       tile port group split by cause (``make boundary-paths`` at 0802672)
     - both
     - sign-off layouts, read only
     -
     -
     -
     -
     - worst share 377.8 ps in, 482.8 ps out, against 162.8 ps; no budget
       fits ``tap_word`` or ``tap_valid``
     - 15_boundary_1_3.rst
   * - release 1.2's rebuilt layouts, tile boundary check at 813.8 ps with
       1.2's constraints (``make release-1.2-boundary`` at cb8b803, FAIL on
       9 of 11 groups)
     - both
     - ECO layouts, read only
     - +80.3 (boundary paths)
     - +25.0 (boundary paths)
     -
     -
     - top's share up to 524.9 ps against 162.8 ps; two input groups
       change up to 11.4 ps early
     - 16_boundary_1_2.rst
   * - release 1.4: saturation before the tap word register, laid at 1.3's
       budgets
     - tile
     - final
     - +22.8
     - +13.0
     -
     -
     - 2,665.9 um2, 59.0%; view arc to ``tap_word[0]`` 326.5 ps
     - 17_release_1_4.rst
   * - the same, top
     - top
     - final
     - +21.2
     - +9.4
     -
     -
     - engine 53.8%
     - 17_release_1_4.rst
   * - first trial budgets (``exp_b1``), tile laid with the 20 ps layout
       margin
     - tile
     - final
     -
     -
     -
     -
     - 2,653.4 um2, 58.7%; at least 41.4 ps under every budget
     - 17_release_1_4.rst
   * - the same, top (return chain clocked about 40 ps late at FF, hold
       -68.0 ps on the global routes, about 3,500 hold buffers added)
     - top
     - final
     - +8.5
     -
     -
     -
     - 9,121 buffers, engine 53.9%; shares ``tap_word`` 491.8 ps,
       ``tap_valid`` 576.7 ps
     - 17_release_1_4.rst
   * - west arm's last trunk stage duplicated in the spine's north half
       (``exp_t1``, not kept)
     - top
     - final
     - -12.1 (return chain, after the ECO rounds)
     -
     -
     -
     - engine 53.9%; ``ray_phasor`` 323.6 ps, ``ray_tx_gain`` 377.0 ps
     - 17_release_1_4.rst
   * - trunk copy in the south half and receive gains beside their pins
       (``exp_t2`` and ``exp_t3``, equal DEFs, not kept)
     - top
     - final
     - +6.1
     -
     -
     -
     - 9,340 buffers, engine 54.7%, tile 2,693.7 um2; ``tap_valid``
       501.7 ps, ``scan_en`` 3,600 ps
     - 17_release_1_4.rst
   * - receive gains beside their pins alone, final budgets (``exp_f2r``,
       not kept)
     - top
     - final
     -
     -
     -
     -
     - ``ray_rx_gain`` 177.8 ps; ``ray_control`` 380.8 ps, share margin
       19.2 ps
     - 17_release_1_4.rst
   * - first budget setting (70b7c88), both levels laid at it (layout
       constraints)
     - tile
     - final
     - -7.4
     - -0.7
     -
     -
     - 2,694 um2 by the flow's count
     - 17_release_1_4.rst
   * - the same, top (boundary check FAIL on four groups)
     - top
     - final
     - +27.8
     - +8.9
     -
     -
     - need margins ``lane_en`` 12.9 ps, ``ray_tx_gain`` 19.3 ps; share
       margin ``tap_word`` 20.1 ps; ``scan_en`` 3,359.4 ps over 2,950 ps
     - 17_release_1_4.rst
   * - second budget setting (2c09f8d), the final layouts by the flow's
       figures (layout constraints)
     - tile
     - final
     - +3.7
     - +0.4
     -
     -
     - 2,706.5 um2, 59.9%, SLVT 7.9%
     - 17_release_1_4.rst
   * - the same, top (boundary check PASS at both grades: share margins at
       least 20.4 ps, need margins at least 22.8 ps)
     - top
     - final
     - +30.4
     - +9.3
     -
     - 0
     - 8,897 buffers, engine 54.6%
     - 17_release_1_4.rst
   * - clean make signoff at a11ac35: tile hold at FF -0.1 ps at
       ``ray_tx_gain[73]`` (SIGNOFF FAIL, both tile configurations); a
       hold ECO stage then made a top that did not route (not kept)
     - tile
     - sign-off
     - +16.2 / 0
     - -0.1
     -
     -
     - minimum input delay set to -25 ps in sign-off, -30 ps in the layout
     - 17_release_1_4.rst
   * - clean make signoff at 48bfee7: top crossings (chain ending on the
       reset synchronizer's first stage) and slew (0.4718 ns on the scan
       enable tree) FAIL
     - top
     - sign-off
     - +35.5 / 0
     - +9.4
     -
     - 0
     - mended in the top's ECO stage (f4de866)
     - 17_release_1_4.rst
   * - release 1.4: make signoff from a clean clone at f4de866, tile
       (``rse_tile-1g35`` and ``rse_tile``, SIGNOFF PASS)
     - tile
     - sign-off
     - +16.2 / +90.2, 0
     - +4.9
     -
     - 0
     - 2,676.7 um2 (2,706.5 with taps), 59.9%, 468 spare cells, IR
       0.39% / 0.36%
     - 17_release_1_4.rst
   * - the same, top (``bowhead_rse-1g35`` and ``bowhead_rse``, SIGNOFF
       PASS; signoff: 21 passed, 0 failed of 21 steps)
     - top
     - sign-off
     - +35.0 / +109.0, 0
     - +9.4
     -
     - 0
     - 3,856.3 um2 of the top's cells (3,991.2 with taps), engine 54.6%,
       1,205 spare cells, IR 1.58% / 1.44%
     - 17_release_1_4.rst
   * - release 1.4's final layouts, buffers and inverters counted by cause
       (``make bowhead_rse-buffers rse_tile-buffers``, no layout built)
     - top
     - final
     - +30.4 / 0
     - +9.3
     -
     -
     - 9,133 added cells, 797.6 um2, 8.29 mW: long wire 3,977, hold 2,361
       (1,832 would meet without them), scan enable 1,387; tile 1,734
     - 19_top_buffers_1_4.rst
   * - release 1.4's final layouts, power ratios' runs split by group and
       unit (``make power-breakdown``, no layout built)
     - both
     - final
     -
     -
     -
     -
     - full load at 739.8 ps: tile 11.616 mW (clock 2.975, logic 5.696,
       repair 1.227), top's own cells 19.784 mW (18.003 mW at 813.8 ps)
     - 18_power_breakdown_1_4.rst
   * - release 1.5 tile power, attempt 1 (committed flow at 4712524):
       12.818 mW at 739.8 ps, not usable
     - tile
     - final, sign-off
     - -22.4 / -60.9
     - -4.7
     -
     -
     -
     - 20_power_attempt_1.rst
   * - release 1.5 tile power, attempt 2 (repair prices, scan input hold
       buffers): 13.017 mW at 739.8 ps, 11.842 mW at 813.8 ps; kept.
       Attempt 3 (constant row registers, 12.849 mW) stopped: proof
       undecided, its top failed flat setup and the boundary check
     - tile
     - final, sign-off
     - +18.4 / 0
     - +5.4
     - 0
     - 0
     - 2,657 um2, 59%
     - 21_power_attempts_2_3.rst
   * - release 1.5 top power: threshold classes after the ECO stage, near
       paths LVT; own cells 11.341 mW at 739.8 ps by sign-off (1.4 rebuilt:
       11.601), 19.398 mW in the breakdown (19.784); engine 105.796 mW
     - top
     - final, sign-off
     - +21.0 / 0
     - +8.3
     - 0 after global route; 101 edges rerouted after repair
     - 0
     -
     - 22_top_power_attempts.rst
   * - release 1.5: make signoff from a clean clone at 1c2ff4b (21 of 21
       steps, all four configurations SIGNOFF OPEN on their power goals
       alone), release runs (FAIL on the goals alone), worst paths, the
       spine's mouth, hand-off
     - both
     - final, sign-off
     - +18.4 / 0 (tile), +21.0 / 0 (top)
     - +5.4, +8.3
     - 0
     - 0
     - tile 58.8%, engine 53.8%
     - 23_release_1_5.rst
   * - release 1.6: cfg_tready cleared by the reset synchronizer's output;
       the bench's reset run fails on 1.5's RTL and passes on 1.6's; the
       top laid out again; make signoff from a clean clone at 4fb892c (21
       of 21 steps, all four configurations SIGNOFF OPEN on 1.5's power
       goals alone), release runs, worst paths, hand-off
     - both
     - final, sign-off
     - +18.4 / 0 (tile), +20.8 / 0 (top)
     - +5.4, +11.5
     - 0 after global route; an overflow of 121 after repair, rerouted
     - 0
     - tile 58.8%, engine 53.8%
     - 24_release_1_6.rst
