Release 1.4: tile budgets bounded by the top
============================================

Release 1.3 was signed off at 739.8 ps, but its boundary check failed: the
top's side of the paths across a tile's edge took up to 377.8 ps in and
482.8 ps out against the tile's 162.8 ps budgets (``runs/14_release_1_3.rst``).
Release 1.4 keeps the engine and its function and sets the tile's budgets
by port group from the top's measured shares, so that both levels' own
sign-offs bound these paths; the one layout is then signed off at both
grades. ``runs/15_boundary_1_3.rst`` splits 1.3's shares into where they
go; this record follows the steps that came after it.

Every layout below was built by the project's make (``make
rse_tile-final rse_tile-views`` and ``make bowhead_rse-final``), the
runs after the first in build folders of their own (``BUILD=build/exp_*``).
Timing in the summaries is the flow's own at SS (setup) and FF (hold) on
the final stage; the tile's flow times its layout constraints (below), so
its figures there carry the layout margin on the port paths. The boundary
figures come from ``make tile-boundary-1g35`` (``boundary.mk``,
``scripts/tile_boundary.tcl``) on each layout, as described in the
specification's section on the tile boundary; shares exclude the
uncertainty on both sides. Areas are from ``make LEVEL-final-targets``.
The top is deterministic in the thread count: two builds of the same
inputs at six and eight threads gave the same final DEF byte for byte.

Step 2: the saturation before the tap word register
---------------------------------------------------

Commit a4b5f9f moves the symmetric saturation between the lane enables'
field select and ``tap_fields``, so every ``tap_word`` port is a register
output behind its own buffer. The three saturation fault cases were
rewritten against the new place in the same commit; sign-off's ``bench``
and ``faults`` checks of ``rse_tile-1g35`` then gave 13 of 13 bench items
and 3 of 3 faults (each patch fails the tile's bench).

Proof of the move (HB-2): ``make rse_tile-rtl-equivalence`` compares
release 1.3's tile RTL (b9b5f12) with the new one in two jobs. The register
job pairs every register (2,120 stores each side) and compares every output
but the eight ``tap_word`` bits 0, 16, ... 112, whose registers now hold
the saturated bit and are left out by a wrapper that does not read them
(``tests/equivalence/rse_tile_compared.sv``): EQUIVALENT. The reset job
leaves registers free and compares all 133 outputs at every edge after a
two-edge reset, the eight saturated bits included: EQUIVALENT. Nothing was
compared before the first reset. ``make rse_tile-rtl-equivalence-cases``
sees each job fail on a bad candidate (the bit-0 saturation patch in the
reset job, saturation also on bit 1 in the register job). The mutant run
(``signoff run signoff/rse_tile-1g35.toml --only mutants``) caught 29 of 30
and 16 of 20 control mutants, as at 1.3; the survivors are the same clock
gate and reset terms, and the two mutants drawn in the saturation logic
were both caught by ``test=saturate``. The top's bench through
``bowhead_rse-1g35`` passed 15 of 15 items.

The tile's view, from ``scripts/view_arcs.py`` (the largest clock arc at
the first table point):

.. list-table::
   :header-rows: 1

   * - tile view
     - ``tap_word[0]``
     - ``tap_word`` slowest
     - ``tap_valid``
   * - release 1.3
     - 440.1 ps
     - 528.1 ps (``[48]``)
     - 334.9 ps
   * - saturation moved, budgets of 1.3
     - 326.5 ps
     - 470.1 ps (``[39]``)
     - 337.0 ps
   * - final (second budgets)
     - 297.0 ps
     - 333.0 ps (``[113]``)
     - 278.1 ps

With the budgets of 1.3 the tile left some tap word registers far from
their pins (470 ps); once the output budget was set the layout put them
beside the pins. Laid at 162.8 ps the moved saturation gave a tile of
2,665.9 um2 (59.0%, setup +22.8 ps, hold +13.0 ps) and a top of +21.2 ps,
+9.4 ps, engine 53.8%; the old form of the boundary check read shares of
up to 428.5 ps in (``ray_tx_gain`` of ``u_tile_1``) and 432.6 ps out
(``tap_valid`` of ``u_tile_6``, uncertainty included).

The layout margin
-----------------

Synthesis and layout read ``constraints/rse_tile/func_layout.sdc``, the
functional constraints with every budget 20 ps larger, so that the tile
keeps the check's 20 ps between its need and each budget. A tile laid so at
the first trial budgets kept at least 41.4 ps at every group with
2,653.4 um2 (58.7%). Its first run read the layout constraints from a path
that synthesis may not read and was built for area with no clock; the file
moved to ``constraints/rse_tile``.

The scan_en case analysis moved from ``func_clock.sdc`` to ``func.sdc``:
the timing views are written from ``func_clock.sdc`` and
``interfaces.sdc``, and with ``scan_en`` held at 0 the view had no check at
that pin, so the top's shift mode left the path into the tiles untimed.

Step 3: top fixes at the cause
------------------------------

``runs/15_boundary_1_3.rst`` named three causes: the return select's
256-load fan-out after ``tap_valid``; the west arm's last trunk stage, one
register a bit for six tiles on both sides of the spine; and the receive
gains of tiles 0, 1 and 7, whose last stage stood in the north strip 120 to
134 um from their pins.

- ``tap_valid`` from a top register: not taken. The pulse could be rebuilt
  from the trunk's ``ray_last``, but a disabled tile's return stage would
  then load its stale word instead of passing its neighbour's, so the
  top's registers would no longer follow 1.3 cycle for cycle. With the
  saturation moved the group has a budget window (below).
- The west arm's last stage duplicated (RTL: a second set behind the same
  arm gate, fed by the middle stage, driving tiles 0, 1, 6 and 7; placed by
  rule east of the spine's mouth). In the spine's north half (run
  ``exp_t1``): ``ray_phasor`` fell from 417.0 to 323.6 ps and
  ``ray_tx_gain`` from 428.5 to 377.0 ps (flat), but the copy stood where
  the return chain's hop from stage 6 to stage 0 comes down into the spine,
  and that hop missed by 12.1 ps after the ECO rounds. In the south half,
  together with the receive gains' last stage beside their pins (runs
  ``exp_t2`` and ``exp_t3``, equal DEFs): in-shares fell further
  (``ray_phasor`` 307.6, ``ray_rx_gain`` 196.5, ``ray_tx_gain`` 363.3 ps),
  but the out-shares rose (``tap_word`` 396.2, ``tap_valid`` 501.7 ps with
  views), the top kept all 1,365 buffers of its first scan enable tree
  where the other layouts lost about 1,100 of them in the tree stage's
  repair (so ``scan_en`` took 3,600 ps), and it ended at +6.1 ps with
  9,340 buffers and the engine at 54.7%. Not kept.
- The receive gains' last stage beside their pins alone, with the final
  budgets (run ``exp_f2r``): ``ray_rx_gain`` fell from 339.1 to 177.8 ps,
  but ``ray_control`` rose from 349.7 to 380.8 ps and failed its share
  margin (19.2 ps). Not kept.

The top's RTL and floorplan therefore stay release 1.3's. Every in-share
that a fix cut lies inside its group's budget without it.

Step 4: budgets, and how far the shares move
--------------------------------------------

The shares moved by far more from one layout of the top to the next than
the 28.6 ps of HB-4. A tile laid at the first trial budgets (run
``exp_b1``) gave a top whose return-chain registers were clocked about
40 ps after the rest at FF: hold at FF read -68.0 ps on the global routes,
repair added about 3,500 buffers, the top ended at +8.5 ps with 9,121
buffers, and its out-shares rose to 491.8 ps (``tap_word``) and 576.7 ps
(``tap_valid``). Budgets were therefore set with room on the share side
where the tile's need allowed it.

First setting, commit 70b7c88, from the routed layouts of step 2: each
group's worst share plus about 35 ps. Both levels laid again at it (tile
2,694 um2 by the flow's count, setup -7.4 ps and hold -0.7 ps on its
layout constraints; top +27.8 ps, +8.9 ps) failed the check on four groups:

.. list-table::
   :header-rows: 1

   * - group
     - budget
     - share
     - need
     - share margin
     - need margin
   * - ``ray_tx_gain``
     - 465
     - 410.8
     - 230.5
     - 54.2
     - 19.3
   * - ``lane_en``
     - 230
     - 169.9
     - 471.9
     - 60.1
     - 12.9
   * - ``tap_word``
     - 400
     - 379.9
     - 241.9
     - 20.1
     - 72.9
   * - ``scan_en`` (shift)
     - 2,950
     - 3,359.4
     - 918.0
     - -409.4
     - 6,107.0

The tile had missed its layout margin on ``lane_en`` (whose path now
passes the saturation) and ``ray_tx_gain``, and the top's scan enable tree
took 1,402 ps to ``u_tile_1`` against about 850 ps on 1.3's layout.

Second setting, commit 2c09f8d, counted as a second attempt: ``ray_control``
400, ``ray_phasor`` 450, ``ray_rx_gain`` 440, ``ray_tx_gain`` 455,
``lane_en`` 210, ``rst`` 250, ``tap_word`` 430, ``tap_valid`` 530 ps in
``func``; ``scan_en`` 3,700 ps in ``shift`` (2.0 ns, the trees of up to
1.6 ns seen on these layouts and a margin); every other shift group 2.0 ns.
Every input's minimum delay was -30 ps, since the top's earliest change
reached up to 19.1 ps before the tile's mean clock arrival; outputs keep 0
(for sign-off -25 ps since 48bfee7, below).

Both levels laid at the second setting: tile 2,706.5 um2 (59.9%, SLVT 7.9%,
setup +3.7 ps and hold +0.4 ps on its layout constraints), top +30.4 ps and
+9.3 ps with 8,897 buffers, engine 54.6%, router violations 0. ``make
tile-boundary-1g35`` and ``-1g23`` on it passed every group:

.. list-table::
   :header-rows: 1

   * - group
     - budget
     - worst share (tile, pin)
     - need
     - share margin
     - need margin (739.8 / 813.8)
     - hold margin (-25 ps)
   * - ``ray_control``
     - 400
     - 349.7 (``u_tile_4`` ``ray_last``, flat)
     - 283.9
     - 50.3
     - 30.9 / 104.9
     - 39.6
   * - ``ray_phasor``
     - 450
     - 374.9 (``u_tile_1`` ``[8]``, flat)
     - 236.2
     - 75.1
     - 28.6 / 102.6
     - 30.2
   * - ``ray_rx_gain``
     - 440
     - 339.1 (``u_tile_0`` ``[3]``, flat)
     - 246.2
     - 100.9
     - 28.6 / 102.6
     - 22.8
   * - ``ray_tx_gain``
     - 455
     - 395.4 (``u_tile_1`` ``[19]``, flat)
     - 237.0
     - 59.6
     - 22.8 / 96.8
     - 38.4
   * - ``lane_en``
     - 210
     - 162.7 (``u_tile_3`` ``[1]``, flat)
     - 467.8
     - 47.3
     - 37.0 / 111.0
     - 24.6
   * - ``rst``
     - 250
     - 198.3 (``u_tile_1``, flat)
     - 407.4
     - 51.7
     - 57.4 / 131.4
     - 32.7
   * - ``tap_word``
     - 430
     - 373.8 (``u_tile_5`` ``[120]``, views)
     - 209.8
     - 56.2
     - 75.0 / 149.0
     - 12.2
   * - ``tap_valid``
     - 530
     - 509.6 (``u_tile_0``, views)
     - 147.0
     - 20.4
     - 37.8 / 111.8
     - 31.2
   * - ``scan_en`` (shift)
     - 3,700
     - 3,135.0 (``u_tile_7``, flat)
     - 601.9
     - 565.0
     - 6,673.1
     - 280.8
   * - ``scan_in`` (shift)
     - 2,000
     - 287.6 (``u_tile_0`` ``[1]``, flat)
     - 267.6
     - 1,712.4
     - 7,707.4
     - 37.6
   * - ``scan_out`` (shift)
     - 2,000
     - 343.5 (``u_tile_3`` ``[1]``, views)
     - 306.3
     - 1,656.5
     - 7,668.7
     - 20.7

The hold margins are those against the final minimum delay of -25 ps.
Shares and hold figures are the same at both grades; the need margins grow
by the 74 ps between the periods. ``tap_valid`` is the tightest group: its
share is the return select's fan-out after the pin, which the top keeps.
The check's cases (``make tile-boundary-cases``) all fail as they must on
this layout, ``own_group_budget`` among them (``ray_phasor`` given
``lane_en``'s 210 ps fails while ``ray_control``, ``lane_en`` and ``rst``
pass).

The tile's hold in sign-off
---------------------------

The first clean ``make signoff`` of these layouts (a clone of a11ac35)
ended ``rse_tile-1g35`` and ``rse_tile`` SIGNOFF FAIL on one item each:
hold at FF missed by 0.113 ps, in ``func`` and ``shift``, on the input path
from ``ray_tx_gain[73]`` to ``g_lane[3].u_lane.tx_gain_i[1]``, 1 of 4,160
endpoints; the flow's extracted routes had read that tile's worst hold as
+0.4 ps. An input could change 30 ps before the tile's clock, and the port
paths carry the layout's 20 ps of setup margin, so the route stage's hold
repair on the global routes had left that path only this much.

- A hold ECO stage on the tile's extracted routes (commit 986551c): aimed
  at 4 ps at every end, it changed 62 cells and took the receive and
  transmit gain inputs under the 20 ps need margin (14.7 and 15.1 ps);
  aimed at 2 ps at the missing ends only, it changed 5 cells, hold went to
  +2.5 ps and setup stayed +3.7 ps. But the top laid again with that
  tile's views did not route: global routing ended with 16 gcell edges
  short of a track round (152.8, 124.3) um, in the spine under
  ``u_tile_7``. Taken out again (8f41e63).
- The minimum input delay in sign-off set to -25 ps, while the layout's
  constraints keep -30 ps (``port_hold_margin`` in ``func_layout.sdc``,
  48bfee7). The layout's constraints are therefore unchanged, and the
  tile and top laid from them equal the layouts above byte for byte (tile
  ``1e661f54...``, top ``c89a69c5...``). On them the top's earliest change
  at a tile input comes at worst 2.2 ps before the tile's clock
  (``ray_rx_gain[19]`` of ``u_tile_4``, views), 22.8 ps inside the new
  minimum delay. This is the third setting of the minimum delays; the
  budgets stay the second's.

The top in sign-off
-------------------

The second clean ``make signoff`` (a clone of 48bfee7) passed both tile
configurations and ended ``bowhead_rse-1g35`` SIGNOFF FAIL on two checks,
every other check passing (setup +35.5 ps, hold +9.4 ps, IR 1.58%):

- ``crossings``: ``rst_n to u_reset_tree.u_sync.first_stage: stage 1 of 2
  ... must feed one flip-flop of its own clock and nothing else, and feeds
  scan_out[4]``. The stitch orders each chain by location only, and chain 4
  ended on the synchronizer's first stage.
- ``electrical``: slew at SS 0.4718 ns at ``scan_enable_buffer_1193/A`` and
  0.3499 ns at ``scan_enable_buffer_1108/A`` (limit 0.32 ns). A node of the
  scan enable tree drove four buffers up to 140 um apart over 333 um of
  wire; the ECO stage had found the net in each of its four limit rounds,
  but a net of up to eight loads gets one buffer beside its driver, which
  only moved the long wire (0.419 to 0.430 ns in the flow's own search).

Commit f4de866 mends both in the top's ECO stage, so the placed and routed
top stays as it was: a chain that ends on a synchronizer's first stage
moves that flop one place earlier (three scan pins connected anew), and
each load over 60 um from the driver of such a net gets a buffer halfway
to it. With those two, ``signoff run signoff/bowhead_rse-1g35.toml --only
crossings,electrical,slack`` still read 0.3235 ns at ``remap7635/A1``, a
return select input that the flow's search at 90% of the limit had
passed, so the ECO stage now searches at 80% (the route stage keeps 90%;
laid again, its stages gave the same DEFs byte for byte). The next trial
passed all three checks (13 nets then 1 buffered), and ``make
tile-boundary`` still passed at both grades (least share margin 20.5 ps
at ``tap_valid``, least need margin 22.8 ps at ``ray_tx_gain``). The final
top DEF is ``bdb96a3d...``.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=10`` in a
clean clone of f4de866 (sign-off command 1.6d) built both levels and ended
``signoff: 21 passed, 0 failed of 21 steps`` in 78 minutes 14 s. Its final
DEFs equal those above (tile ``1e661f54...``, top ``bdb96a3d...``).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS / hold at FF (``func``)
     - IR drop VDD / VSS
   * - ``rse_tile-1g35``
     - SIGNOFF PASS, 28 checks
     - +16.2 / +4.9 ps
     - 0.392% / 0.455%
   * - ``rse_tile``
     - SIGNOFF PASS, 28 checks
     - +90.2 / +4.9 ps
     - 0.356% / 0.414%
   * - ``bowhead_rse-1g35``
     - SIGNOFF PASS, 29 checks
     - +35.0 / +9.4 ps
     - 1.584% / 1.417%
   * - ``bowhead_rse``
     - SIGNOFF PASS, 29 checks
     - +109.0 / +9.4 ps
     - 1.442% / 1.290%

Own checks of the same run: layout targets (tile 59.9%, engine 54.6%, SLVT
7.9% and 10.6%, flops behind gates 98.5% and 92.0%, widest channel
12.00 um), spares (tile 24 groups, 444 gates; top 80 groups, 1,125 gates;
all free), scan shift (4 and 16 chains), flat timing at 739.8 ps (``func``
setup +10.5 ps, hold +9.3 ps; ``shift`` +332.3 ps, +9.3 ps) and at
813.8 ps (``func`` +84.5 ps, +9.3 ps; ``shift`` the same as at 739.8 ps),
the power ratios (idle 3.5% and partial 24.1% of 112.79 mW at 739.8 ps;
3.7% and 24.2% of 102.65 mW at 813.8 ps), the tile boundary check at both
grades (every group PASS; the shares of the table above within 1 ps but
``ray_phasor``, 366.9 ps, and ``scan_en``, 3,168.5 ps, after the top's
ECO; ``tap_valid`` 509.5 ps, share margin 20.5 ps), the reset check, the clock stop check (0 of
1,073,882 gated edges outside their conditions) and the decap sums (tile
3,251 cells, 4.17 pF at SS; top 5,020 cells, 10.13 pF).

Release runs
------------

``signoff run signoff/NAME.toml --release -j 10`` on all four
configurations in the same clone, on the same layouts, one after another,
each into a folder of its own: SIGNOFF PASS for ``rse_tile-1g35`` (29
checks, 485 s), ``rse_tile`` (29, 672 s), ``bowhead_rse-1g35`` (30,
1,551 s) and ``bowhead_rse`` (30, 1,506 s).

Worst paths and hand-off
------------------------

``make worst-paths-grades`` in the same clone, on each grade's sign-off
parasitics (``build/1g35/worst_paths/GRADE``), agreed with sign-off within
0.5 ps at every level, mode and corner:

- tile setup at SS: +16.2 ps at 739.8 ps and +90.2 ps at 813.8 ps, the
  lane multiplier's second stage (``product_rows_imag[75]`` to
  ``lane_product_q[30]`` of lane 3), as at 1.3 where it was +37.2 ps;
- tile hold at FF: +4.9 ps, from ``ray_tx_gain[73]`` to lane 3's
  ``tx_gain_i[1]``, the input path of the first clean sign-off, now against
  the -25 ps minimum delay;
- top setup at SS: +34.5 ps and +108.5 ps, the phasor's first
  micro-rotation stage (``g_stage[0].x[4]`` to ``g_stage[1].x[17]``, 18
  cell levels, 12 of them AND-OR gates);
- top hold at FF: +9.4 ps, ``u_tap_port.tap_rd_valid`` to ``tap_swap``;
- ``shift``: tile +5,683.6 ps, top +332.3 ps in setup, the same hold paths.

``make tap-paths`` shows each tap field's path from its tap word register
to its ``tap_word`` port at 2 cell levels (the register and its buffer),
with at least 76.6 ps of slack against the 430 ps budget, and the paths
from the accumulators into the tap word registers, which now pass the
saturation, at least +21.0 ps (lane 2, Q).

``make handoff`` in the same clone wrote 22 views in 1 minute 49 s and
passed its checks: the views' corners at both levels, the spare lists
(1,205 and 468 cells), the standalone constraints agreeing with the
project's at every port in ``func``, ``func_1g23`` and ``shift`` at SS, TT
and FF, and each mode's clock period against its grade's locked limits
(739.8, 813.8 and 10,000 ps).

Area after each step
--------------------

.. list-table::
   :header-rows: 1

   * - layout
     - tile
     - engine over the L
   * - release 1.3
     - 2,665.4 um2, 59.0%
     - 53.9%
   * - saturation moved, 1.3's budgets
     - 2,665.9 um2, 59.0%
     - 53.8%
   * - first trial budgets (``exp_b1``)
     - 2,653.4 um2, 58.7%
     - 53.9%
   * - trunk copy, north half (``exp_t1``)
     - 2,653.4 um2, 58.7%
     - 53.9%
   * - trunk copy and receive gains (``exp_t3``)
     - 2,693.7 um2, 59.6%
     - 54.7%
   * - second budgets (final)
     - 2,706.5 um2, 59.9%
     - 54.6%

The plan's limits are 55% for the engine and about 60.3% for the tile.
The tile's 41 um2 over 1.3 come from its tighter port paths (SLVT 7.9%
against 6.2%). The top's own cells, taps included, grew from 3,768.7 um2
with the saturation moved at 1.3's budgets to 3,990.1 um2 at the final
budgets, in repair and hold buffers (6,532 to 8,897 buffers).
