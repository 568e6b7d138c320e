Boundary paths of release 1.3: where the top's share goes
=========================================================

The tile's port budgets in ``func`` are a fixed 162.8 ps, and ``make
tile-boundary`` on the layouts of release 1.3 found the top's side of the
paths across a tile's edge at up to 377.8 ps into a tile
(``ray_tx_gain[64]`` of ``u_tile_1``, flat) and 482.8 ps out of one
(``tap_valid`` of ``u_tile_6``, views), every path with positive slack
(``runs/14_release_1_3.rst``). This record is the first step of the plan
for release 1.4: it splits that share, for the worst pin of each port group,
into where it goes, and names the causes and what would remove them.

The layouts are the final ones of release 1.3 (final DEFs: tile
``32ceb0d5...``, top ``6cf24cb3...``), kept in ``build/layouts_1_3``.

What was run
------------

``scripts/boundary_paths.tcl``, run by ``make -j2 boundary-paths``
(``boundary_paths.mk``), with the constraints of the 1.3 sign-off commit,
since the tree's constraints have moved on to release 1.4:

.. code-block:: text

   git archive b9b5f12 constraints | tar -x -C build/boundary_record_1_3/constraints_b9b5f12
   make -j2 boundary-paths PATHS_DIR=build/boundary_record_1_3 \
     TOP_ODB=build/layouts_1_3/bowhead_rse/5_final.odb TOP_SPEF=build/layouts_1_3/bowhead_rse/5_final.spef \
     TOP_NETLIST=build/layouts_1_3/bowhead_rse/5_final.v \
     TOP_SDC=build/boundary_record_1_3/constraints_b9b5f12/constraints/bowhead_rse/func.sdc \
     TOP_SHIFT_SDC=build/boundary_record_1_3/constraints_b9b5f12/constraints/bowhead_rse/shift.sdc \
     TILE_LIB=build/layouts_1_3/rse_tile/rse_tile_SS.lib TILE_NETLIST=build/layouts_1_3/rse_tile/5_final.v \
     TILE_SPEF=build/layouts_1_3/rse_tile/5_final.spef \
     TILE_SDC=build/boundary_record_1_3/constraints_b9b5f12/constraints/rse_tile/func.sdc \
     TILE_SHIFT_SDC=build/boundary_record_1_3/constraints_b9b5f12/constraints/rse_tile/shift.sdc

The run recorded here took 30.5 s of wall time (27 to 31 s in repeated
runs), two threads a session and the two modes side by side. In each mode a
session of the tile alone gives the mean clock arrival at its registers
(199.5 ps after its pin) and its budgets (3 s), a flat session times the top
with the tiles' netlists and parasitics (18 to 23 s), and a session with the
tiles as Liberty views times the top as its sign-off does and measures the
wires and buffer trees of both sessions' paths on the top's database (2 to 4
s). All are at SS, setup only: ``func`` for the ray fields, ``lane_en``,
``rst``, ``tap_word`` and ``tap_valid``, ``shift`` for the scan ports.

The share is the one that ``make tile-boundary`` measures, so its worst
figures come out the same here (377.8 and 363.3 ps in, 468.5 and 482.8 ps
out). On the way in it is the arrival at the tile's pin after the tile's
mean register clock. On the way out it is the period less the required time
at the pin, after that mean, so it holds the capture's setup, the
uncertainty less the reconvergence credit and the capture clock against the
mean. The tile's need is the rest of the path: on the way in the path after
the pin and the setup less the capture clock's offset from the mean (the
view's setup arc in the views session), on the way out the arrival at the
pin after the mean. Each split must give the timer's slack within 0.05 ps
or the session fails. In the flat session the pin is read at the tile's
input or output buffer, so the whole wire across the edge counts to the
top. Routed lengths are whole nets, branches to other loads included;
straight distances are Manhattan, pin to pin.

The reports are in ``build/boundary_record_1_3``: ``summary.txt``, one
report a session (``func_SS_flat.txt``, ``func_SS_views.txt``,
``shift_SS_flat.txt``, ``shift_SS_views.txt``) with a line a component for
the worst pin of each group and a table of each tile's worst pin, and the
timer's path reports beside them (``*_paths.txt``). ``make
boundary-paths-cases`` (65 s) sees the script fail on an empty tile SPEF,
on constraints that cut every path across a tile's pins, and on top
constraints whose port delays ignore the flat session's port reference.

Where the share goes
--------------------

The worst pin of each group, flat / views, in ps and um. Skew is the launch
(in) or capture (out) clock less the tile's mean register clock. Buffers
are the buffers and inverters on the top's side of the path.

.. list-table::
   :header-rows: 1

   * - group, worst pin
     - share
     - skew
     - clock to output
     - buffers on the path
     - logic
     - wire; routed / straight
     - setup
     - tile's need
   * - ray fields, ``u_tile_1/ray_tx_gain[64]``
     - 377.8 / 363.3
     - -35.9 / -50.4
     - 107.6
     - 3, 254.1
     - none
     - 52.0; 256 / 123 um
     - 30.3 / 1.1 (view arc)
     - 205.4 / 218.7
   * - ``u_tile_0/ray_phasor[14]``
     - 376.5 / 361.8
     - -24.9 / -39.6
     - 100.7
     - 3, 273.4
     - none
     - 27.4; 253 / 69 um
     - 29.7 / -2.1
     - 200.9 / 214.5
   * - ``u_tile_1/ray_first``
     - 357.6 / 343.1
     - -36.0 / -50.4
     - 101.3
     - 3, 252.8
     - none
     - 39.5; 253 / 119 um
     - 34.5 / -6.4
     - 197.9 / 211.3
   * - ``u_tile_7/ray_rx_gain[9]``
     - 358.9 / 344.5
     - -37.4 / -51.8
     - 99.5
     - 3, 271.7
     - none
     - 25.0; 188 / 120 um
     - 22.5 / 14.6
     - 219.1 / 232.4
   * - ``u_tile_3/lane_en[2]``
     - 183.7 / 169.1
     - -18.8 / -33.3
     - 126.2
     - 1, 74.2
     - none
     - 2.2; 48 / 17 um
     - 39.0 / 209.2
     - 414.2 / 427.8
   * - ``u_tile_4/rst``
     - 197.5 / 182.8
     - -15.3 / -29.9
     - 129.2
     - 1, 80.8
     - none
     - 2.9; 54 / 22 um
     - 35.0 / 213.7
     - 417.3 / 430.9
   * - ``u_tile_6/tap_word[76]``
     - 348.6 / 363.0
     - -82.6 / -97.2
     - in the need
     - 2, 148.7
     - AO22, 49.9
     - 24.3; 135 / 129 um
     - 34.9
     - 188.7 / 175.8
   * - ``u_tile_6/tap_valid``
     - 468.5 / 482.8
     - -79.5 / -94.1
     - in the need
     - 8, 261.8
     - AO22, 60.8
     - 20.5; 188 / 123 um
     - 37.7
     - 197.7 / 184.9
   * - shift, ``u_tile_3/scan_en``
     - 2,827.6 / 2,810.6
     - -41.3 / -55.0
     - input delay 2,000, port driver 18.8
     - 7, 672.1
     - none
     - 178.0; 770 / 307 um
     - 91.9 / no arc
     - 591.3 / no arc
   * - shift, ``u_tile_0/scan_in[2]``
     - 301.7 / 287.0
     - -27.3 / -41.9
     - 136.3
     - 2, 168.1
     - none
     - 24.5; 157 / 146 um
     - 26.4 / 13.1
     - 216.2 / 229.7
   * - shift, ``u_tile_3/scan_out[3]``
     - 398.5 / 412.7
     - -88.3 / -102.8
     - in the need
     - 3, 172.4
     - none
     - 78.5; 312 / 282 um
     - 44.8
     - 209.5 / 196.7

In views the setup of a path into a tile is the view's setup arc at the pin,
which holds the tile's own path after the pin and its clock, so it does not
compare with the flat figure. On the way out the share also holds 25 ps of
uncertainty less 8.2 to 16.8 ps of reconvergence credit. On the way in the
uncertainty is not in the share, and the timer's slack is the period less
the uncertainty, the share and the need, plus the credit.

Trunk to tile: the west arm's shared registers
----------------------------------------------

The phasor, transmit gain and flag fields of tiles 0, 1 and 4 to 7 come
from the west arm's last trunk stage, 132 registers in the hub below the
spine (the transmit gain bit at (76.1, 88.2) um). Each register feeds six
tiles, in both rows either side of the spine. Its worst path is the
register's QN (100 to 108 ps), an ``INVx1`` that drives 33 to 42 um (about
60 ps), and two buffers of 88 to 108 ps each on nets that also branch to
the other tiles: 253 to 256 um of routed nets on the path for 69 to 123 um
of straight distance. ``u_tile_0``, ``u_tile_1`` and ``u_tile_7`` hang on
the same last nets and their shares lie within 6 ps of each other (355 to
378 ps flat). The launch clock helps: the trunk registers are clocked 25
to 44 ps before the tile's registers (flat). From the flat report:

.. code-block:: text

   tree of the launching register or port at (76.1, 88.2) um
   buffers and inverters in the tree                                      3
   levels of buffers and inverters                                        3
   tile pins fed: 6, tiles: u_tile_4 u_tile_5 u_tile_6 u_tile_0 u_tile_1 u_tile_7         6 tiles
   rows (either side of the spine): north and south                       2
   nearest tile pin fed, straight                                      47.6 um
   farthest tile pin fed, straight                                    122.5 um

The east arm shows what a register beside its tiles gives: one register set
in the spine between ``u_tile_2`` and ``u_tile_3`` serves both within 56
um, and their worst shares are 194.2 to 281.3 ps flat.

Cause: one register per bit feeds six tiles on both sides of the spine from
the hub, so every path carries a three-level tree and 110 to 130 um of wire.
At the cause, the plan's first candidate removes it: the west arm's last
stage duplicated, with a copy beside the tiles it feeds. We propose two
sets, one in the spine above the hub for ``u_tile_4`` and ``u_tile_5`` (west
of the spine's mouth) and one in the spine east of the mouth for
``u_tile_0``, ``u_tile_1``, ``u_tile_6`` and ``u_tile_7``, whose pins all
lie between x = 89.6 and 196.1 um. That is 132 more scan flops, about 48 um2
at 0.36 um2 a flop, each behind the arm's gate. Only the set east of the
mouth needs a bus across it, as the shared trunk does now (132 of the 260
nets that crossed the mouth at 1.1, ``runs/11_spine_mouth.rst``); one set
for each pair of tiles would add a second bus there. We expect the worst
share to fall to about the east arm's figures; that is an estimate, to be
read at placement. Without it the budget windows are thin: one budget for
``ray_tx_gain`` must lie between 397.8 and 444.9 ps flat (last section), and
at 1.3 the top's setup moved 28.6 ps between the tree and detailed routing
(``runs/14_release_1_3.rst``).

Trunk to tile: the receive gains of tiles 0, 1 and 7
-----------------------------------------------------

The receive gains have one last-stage register per tile. For tiles 2 to 6
it stands beside the tile's pins (6 to 42 um) and their worst shares are
105.2 to 181.0 ps flat. For tiles 0, 1 and 7 it stands in the strip north
of the west row, where release 1.1 moved these stages to take their buses
off the spine's mouth: ``u_tile_7``'s register is at (145.8, 242.1) um,
119.6 um from its pins on the spine, so the path needs three buffers
(271.7 ps), and the shares are 309.5, 346.5 and 358.9 ps.

Cause: the placement of those 72 registers, on the far side of the west row
from their pins. Placed beside their pins in the spine, as for the other
tiles, the long wire moves to the hop from the middle stage, which has a
whole cycle, and no bus crosses the mouth that does not cross it now (all
three tiles' pins lie east of it and the buses already come down from the
strip to them). This is a placement guide, not one of the three RTL
candidates, and adds no area; the spine's rows east of the mouth must take
72 more flops, which the first global route shows.

Lane enables and reset: no cause worth fixing
---------------------------------------------

Each ``lane_en`` and ``rst`` register stands beside its tile (17 to 22 um
straight). The share is the register's clock-to-output into its own other
loads (126 to 129 ps), one buffer (74 to 81 ps) and 2 to 3 ps of wire, at
most 197.5 ps flat. Routing doubles the length of these short nets, which
costs nothing. The tile's need at these pins is large (414 to 431 ps at the
worst pins, the lane gates and the reset fan-out inside the tile), and one
budget for each
group fits between 203.7 and 289.9 ps (``lane_en``) and 217.5 and 289.0 ps
(``rst``) flat.

Tile to return: tap words
-------------------------

Every output path carries the return chain's clock: its stages are clocked
76 to 110 ps before the tile's registers, which sit behind the tile's own
tree of about 200 ps. That is not a fault to remove at the top: at FF the
tile's registers run ahead of the top's, and a later capture clock would
spend the hold margin on the return words that the two delay buffers after
each tile's gate bought (``doc/flow_top.rst``, "Clock tree").

For ``tap_word`` the tiles whose return stage stands beside their pins have
shares of 139.5 to 220.2 ps flat (the stage's AO22 select, at most two
buffers, and the clock). The stages of ``u_tile_5`` and ``u_tile_6`` stand
in the north strip, 165 and 129 um from their pins, and their worst shares
are 308.4 and 348.6 ps: two buffers (91 and 149 ps together) and 22 to 24
ps of wire carry each word over the tile.

The plan's second candidate, the first capture beside its tile, would
remove that, but these two stages were moved to the strip at 1.1 because
their buses, stage 5 to stage 6 and ``u_tile_6``'s words, were 173 of the
525 nets that crossed the mouth (``runs/11_spine_mouth.rst``). On 1.3's
tile the group has no budget, from the tile's side: the need at
``tap_word[48]`` (bit 0 of a field, through the saturation gates) is 385
to 415 ps in every tile (at least 368.6 ps, at most 279.7 ps flat). Step 2
takes the saturation off the output paths. At the worst-share pins here,
none of them a bit 0, the need is 174 to 307 ps. If step 2 brings every
``tap_word`` pin to about 175 to 215 ps, one budget fits between 383.0 and
about 480 ps in views; at the 307 ps of ``u_tile_1``'s ``tap_word[113]``
it would only just fit (383.0 to 387.8 ps). We recommend no top change for
``tap_word`` now, and reading the group again after step 2; if its needs
stay near 300 ps, the second candidate at ``u_tile_5`` and ``u_tile_6``
would take about 130 ps off their shares at the cost of the mouth.

Tile to return: tap_valid
-------------------------

``tap_valid`` selects its tile's 128-bit word into the return stage. After
the pin it drives 256 loads (222 ``AO22x1``, 18 ``AO22x2``, 14 ``AOI22x1``,
2 ``AO32x1``) through a tree of buffers and inverters. From the views
report of ``u_tile_6``:

.. code-block:: text

   top's share
     buffers and inverters, 8 on the path                             261.8 ps
     logic, 1 cells AO22x1_ASAP7_75t_R                                 60.8 ps
     wire, 10 nets                                                     20.2 ps
     library setup time of the capture                                 37.7 ps
     capture clock at u_return_chain.stage_tile_6[72]$_DFF_P_/CLK     371.0 ps
     capture skew (capture clock less the tile's mean)                -94.1 ps
     uncertainty                                                       25.0 ps
     reconvergence credit                                             -16.8 ps
     share (period less the required time at the pin after the mean)     482.8 ps
   ...
   buffers and inverters in the tree                                     14
   levels of buffers and inverters                                        8
   other loads: 222 AO22x1, 14 AOI22x1, 2 AO32x1, 18 AO22x2             256

.. list-table::
   :header-rows: 1

   * - tile
     - share, flat / views
     - tree: buffers, on the path
     - buffers' delay on the path
     - logic after the pin
     - straight to the stage
   * - ``u_tile_6``
     - 468.5 / 482.8
     - 14, 8
     - 261.8
     - 60.8
     - 123 um
   * - ``u_tile_0``
     - 440.4 / 454.8
     - 13, 7
     - 262.4
     - 52.7
     - 14 um
   * - ``u_tile_5``
     - 413.1 / 427.1
     - 15, 5
     - 186.3
     - 79.5
     - 156 um
   * - ``u_tile_7``
     - 379.4 / 393.5
     - 6, 3
     - 161.3
     - 66.1
     - 7 um
   * - ``u_tile_1``
     - 328.1 / 342.4
     - 7, 3
     - 109.3
     - 76.7
     - 16 um
   * - ``u_tile_2``
     - 189.5 / 202.8
     - 0, one load (the east chain's load delay)
     - 0.0
     - 48.4
     - 53 um

``u_tile_3`` and ``u_tile_4`` head their chains, whose first stage loads
without a select, so the top leaves their ``tap_valid`` unconnected and
there is no path.

Cause: the select's fan-out after the pin. ``u_tile_0``, whose stage stands
beside its pins, takes 440.4 ps, nearly as much as ``u_tile_6`` in the
strip, so the placement is not what costs here. The tree does: it puts 3
buffers on the path at ``u_tile_1`` and ``u_tile_7`` and 5 to 8 at
``u_tile_0``, ``u_tile_5`` and ``u_tile_6``. Without a change the group has
no budget even split from ``tap_word``: it needs at least 502.8 ps in
views, and the tile's need at ``u_tile_2``'s pin, 209.8 ps, allows at most
485.0 ps (488.5 and 473.7 ps flat). ``tap_valid`` is a register output
already, so step 2 changes its need little.

At the cause, the plan's third candidate: the select fed from a register of
the top. The cycle allows it. Every tile takes ``ray_valid`` and
``ray_last`` from the trunk in the same cycle, and its ``tap_valid``
register loads seven edges after the edge that samples them at its pins.
The top can make the same pulse from its own trunk flags with a register
chain of its own, ending in one register beside each return stage, and
each word still loads at the edge it loads at now. The 256-load tree then
starts at a register beside the stage with a whole cycle, and the worst
path from a tile into its stage is a word's (about 220 ps where the stage
is beside the tile, 350 ps at ``u_tile_6``). A disabled tile's stage would
then load that tile's held word where it now keeps the word before it. The
tap writer writes zero for a disabled tile either way, which the locked
benches' partial load and mask runs must show. The tile's ``tap_valid``
would then drive nothing in the top, like those of ``u_tile_3`` and
``u_tile_4``, and its budget group needs a decision in step 4.

A smaller alternative, in the flow and not in the plan's list, is a select
tree built by location as for ``scan_en``. The three-buffer paths of
``u_tile_1`` and ``u_tile_7`` suggest about 100 ps less at ``u_tile_0``,
``u_tile_5`` and ``u_tile_6``; ``u_tile_7`` (393.5 ps in views) would then
be the worst, and the window would be about 70 ps (413.5 to 485.0 ps).

Scan ports in shift: no cause worth fixing
------------------------------------------

``scan_en`` reaches the tiles after the top's own 2.0 ns input budget
through its tree, built by location with at most 16 loads a leaf: 242
buffers in 9 levels from the pin, feeding all eight tiles in both rows and
both arms and 4,689 other loads. The path to ``u_tile_3`` has seven buffers
(672 to 675 ps) and 172 to 178 ps of wire on 770 um of routed nets for 307
um of straight distance, so the share is 2,827.6 ps flat and 2,810.6 ps in
views. The flat session times it to a lane clock gate's test enable inside
the tile, with a need of 591.3 ps and 6,556 ps of slack. As the plan for
release 1.4 sets it, the tile's ``scan_en`` budget is the 2.0 ns plus this
tree plus the margin, at least 2,847.6 ps, and nothing at 10 ns asks for a
faster tree. The
tile's view, written in ``func`` with ``scan_en`` held at 0, has no arc on
``scan_en``, so the views session cannot time the tile's side of it.

``scan_in`` takes at most 301.7 ps (a top chain's flop in the hub, 146 um
from ``u_tile_0``'s pin: clock-to-output 136.3 ps, two buffers, 24.5 ps of
wire), and ``scan_out`` at most 412.7 ps (``u_tile_3``'s chain back to a
flop of the configuration parser 282 um west: three buffers, 78.5 ps of
wire). The only direct hops between tile pins join each tile's own chains
(``scan_out[0]`` to ``scan_in[1]``, ``scan_out[2]`` to ``scan_in[3]``, about
10 um). Every one is far inside the 2.0 ns budgets.

One budget for each group on these figures
------------------------------------------

``summary.txt`` applies the plan's test for a group's budget, with 20 ps
margins, to the needs of these layouts: at least the group's worst share
plus the margin, at most the period less the uncertainty, the group's
largest need and the margin.

.. list-table::
   :header-rows: 1

   * - group
     - flat (ps)
     - views (ps)
   * - ``ray_control``
     - 377.6 to 447.6
     - 363.1 to 434.3
   * - ``ray_phasor``
     - 396.5 to 466.4
     - 381.8 to 452.8
   * - ``ray_rx_gain``
     - 378.9 to 453.2
     - 364.5 to 439.9
   * - ``ray_tx_gain``
     - 397.8 to 444.9
     - 383.3 to 431.4
   * - ``lane_en``
     - 203.7 to 289.9
     - 189.1 to 276.5
   * - ``rst``
     - 217.5 to 289.0
     - 202.8 to 275.6
   * - ``tap_word``
     - none (368.6, 279.7), tile side
     - none (383.0, 291.9), tile side
   * - ``tap_valid``
     - none (488.5, 473.7)
     - none (502.8, 485.0)
   * - ``scan_en``
     - 2,847.6 to 9,352.0
     - from 2,830.6, need not timed
   * - ``scan_in``
     - 321.7 to 9,724.2
     - 307.0 to 9,710.8
   * - ``scan_out``
     - 418.5 to 9,677.0
     - 432.7 to 9,689.1

Recommendations, in order:

- ``tap_valid``: the third candidate, the return select fed from a
  register of the top beside each stage. Without it there is no budget.
- Ray phasor, transmit gains and flags: the first candidate, the west arm's
  last stage in two sets beside the tiles they feed, one on each side of
  the spine's mouth. Without it the budget windows are 47 to 71 ps wide.
- ``ray_rx_gain``: the last stage of tiles 0, 1 and 7 placed beside their
  pins (a placement guide, no RTL).
- ``tap_word``, ``lane_en``, ``rst`` and the scan ports: no top change;
  ``tap_word`` waits for step 2, and ``scan_en`` takes its budget from the
  measured tree.

What was not run
----------------

Hold at FF, the TT corner and the 813.8 ps grade were not run: the record
is setup at SS, as the shares are (they do not depend on the period, but
the windows above do). Only the worst pin of each group and tile is split;
the largest need of a group is read from the timer's times at every pin of
the group. The expected figures after the proposed changes are estimates
from other paths of the same layout, not runs.
