Worst paths of the final layouts
================================

The earlier records stop reading paths at placement. This one reads the
three worst setup paths at SS and the three worst hold paths at FF of both
levels' final layouts in both modes, and where their time goes.

Run: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the
repository at commit ddb5a87, then ``make -j2 worst-paths`` in the same
clone. The layouts are that run's: ``5_final.def`` of the tile sha256
``cb728d32a7255022...``, of the top ``cad93875b84069f6...``.
``scripts/worst_paths.tcl`` and its rules in ``signoff.mk`` are the same at
ddb5a87 and at the commit of this record.

What was run
------------

``make -j2 worst-paths`` runs ``scripts/worst_paths.tcl`` through the
Makefile's layout command, one session for each level, mode and corner
(eight sessions, two threads each). Each session reads:

- the level's final database, ``build/LEVEL/5_final.odb``;
- the parasitics that sign-off extracted in the run above,
  ``build/signoff/LEVEL/parasitics/SS.spef`` for setup and ``FF.spef`` for
  hold. Sign-off extracts once (ASAP7 has one set of extraction rules) and
  writes the same file under the three corner names: ``SS.spef``,
  ``TT.spef`` and ``FF.spef`` of each level are byte for byte the same;
- the mode's SDC files as the ``[[mode]]`` entries of ``signoff/LEVEL.toml``
  list them, read from the project's root with ``SIGNOFF_MODE``,
  ``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE`` set, then clocks propagated,
  on-chip variation, recovery, removal and clock-gating checks on, and the
  parasitics read again after the SDC;
- the platform's cells at the corner in all three threshold voltages and the
  memory's ``fakeram_256x128.lib``; for the top also the tile's Liberty
  view at the corner, ``build/rse_tile/rse_tile_SS.lib`` or ``_FF.lib``.
  The top's eight tiles are hard macros timed by these views.

The SDC already holds the derates: 0.95 early and 1.05 late on cell and
wire delays at both levels, and 0.90 and 1.10 on the memory, which has a
typical view only (``signoff help timing``: "5% derates, early and late, on
cells and nets, and 10% on instances that have only a typical view"). The
script reads the derates back from the timer (``write_sdc``) and fails on
a form it does not handle; each report's header lists them as read.

For each path the report splits the slack into buckets: launch and capture
edge, launch clock latency (to the launching register's or macro's clock
pin, or to the reference register of a port budget), clock-to-output,
cell delay by kind (adders, XOR, AND-OR gates, simple gates, buffers and
inverters, hold delay cells, clock gates, memory and tile views), wire
delay, port budgets and drivers, setup or hold time, uncertainty and the
reconvergence credit. The buckets must add up to the timer's slack within
0.1 ps or the session fails. The share of the derate inside the cell and
wire figures (delay minus delay over factor) is shown apart, and so is the
skew net of the reconvergence credit. The top's reports also give the worst
path from and to each kind of macro. The reports are
``build/worst_paths/LEVEL/MODE_CORNER.txt``, with the timer's full path
report under each breakdown. Each session prints its worst slack beside
sign-off's figure for the same mode and corner from
``build/signoff/LEVEL/report.json``; a difference does not fail it.

Agreement with sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - level, mode, check
     - this script (ps)
     - sign-off's report.json (ps)
     - difference (ps)
   * - tile, func, setup SS
     - 37.528
     - 38.018
     - -0.490
   * - tile, shift, setup SS
     - 7384.919
     - 7385.137
     - -0.218
   * - tile, func and shift, hold FF
     - 14.674
     - 14.675
     - -0.001
   * - top, func, setup SS
     - 30.777
     - 32.765
     - -1.988
   * - top, shift, setup SS
     - 333.792
     - 333.771
     - +0.021
   * - top, func and shift, hold FF
     - 9.597
     - 9.629
     - -0.032

The script runs in the layout tool's timer; sign-off times in a session of
its own, on the same parasitics. Sign-off's path reports
(``build/signoff/LEVEL/timing/MODE/CORNER/setup.rpt``, in ns to 0.1 ps)
show where the two largest differences sit:

- Top, func setup (-1.988 ps). Sign-off's worst path is
  ``u_phasor.g_stage[2].x[6]`` -> ``g_stage[3].y[12]`` (32.765 ps), which
  this script times at 32.509 ps, 0.26 ps lower. This script's worst path,
  ``g_stage[5].y[13]`` -> ``g_stage[6].y[7]`` at 30.776 ps, is second in
  sign-off's report at 34.4 ps. On that path the two reports give the same
  clock latencies and required time (1192.162 ps, 1.1922 ns) and the same
  arrivals, within the report's 0.1 ps, through 15 of the 18 gates, up to
  ``_27583_`` (1065.332 ps here, 1.0654 ns there). The 3.5 ps of later
  arrival here arise at the last three gates: 0.2 ps at ``_27584_`` (a
  full adder), 3.2 ps at ``_27600_`` (AO32x1, B2 to Y: 37.157 ps with its
  input wire here, 34.0 ps there) and 0.2 ps at ``_27601_``.
- Tile, func setup (-0.490 ps). Both reports put the same path first,
  ``g_lane[2].u_lane.operand_t_i[6]`` -> ``product_rows_imag[42]``, with
  the same required time (953.185 ps, 0.9532 ns). The arrivals agree up to
  ``rebuffer320/Y`` (398.354 ps, 0.3984 ns) and part by 0.4 ps at the next
  arc, ``_26458_`` (AO32x1, A3 to Y), 78.120 ps with its input wire here
  and 77.7 ps there; the later arcs agree within the report's 0.1 ps.

Why the two timers give these AO32x1 arcs different delays was not looked
into. The tile's shift setup difference (0.218 ps, the ``scan_en`` path to
``u_input_gate.u_icg``, first in both) and the hold differences were not
located. At the tile's hold the two order differently: sign-off's
``hold.rpt`` lists the input ``ray_tx_gain[62]`` first at 14.7 ps, this
script the scan hop at 14.674 ps and the input second at 14.711 ps.

Worst paths
-----------

Slack, latencies and skew in ps; register names without their suffix from
synthesis (``$_DFF_P_`` and the like), the top's ``u_ray_path.`` left out
after the first name. Skew is capture minus launch latency plus the
reconvergence credit.
Hold is the same in both modes: the func and shift reports at FF list the
same paths with the same figures. Shift setup is set by the 10 ns shift
clock (the ``scan_en`` paths to the clock gates) and, in the top, by the
reset input's 400 ps ``set_max_delay`` (333.8 ps); it is listed in the
reports only.

.. list-table::
   :header-rows: 1

   * - level, check
     - path (start -> end)
     - slack
     - launch / capture latency, skew
     - data path
   * - tile, setup SS
     - ``g_lane[2].u_lane.operand_t_i[6]`` -> ``product_rows_imag[42]``
     - 37.5
     - 212.3 / 180.2, -8.3
     - clock-to-output 134.3, one BUFx3 51.7, Booth select (AO32) 67.1,
       negate (XOR2) 56.3, five full adders 382.4, wire 11.6 (8 levels)
   * - tile, setup SS
     - ``g_lane[1].u_lane.product_rows_real[13]`` -> ``lane_product_i[29]``
     - 39.9
     - 211.2 / 180.6, -7.8
     - clock-to-output 107.9, 8 full adders 299.6, 7 AND-OR gates 269.3,
       2 inverters 28.3, wire 3.1 (17 levels)
   * - tile, setup SS
     - ``g_lane[2].u_lane.operand_t_i[6]`` -> ``product_rows_imag[50]``
     - 41.4
     - 212.3 / 179.3, -9.2
     - as the first, AO32 63.7, XOR2 57.3, five full adders 378.8,
       wire 12.7
   * - tile, hold FF
     - ``g_lane[2].u_lane.operand_r_q[12]`` -> ``g_lane[0].u_lane.lane_product_i[21]/SI``
     - 14.7
     - 103.9 / 119.7, +12.2
     - scan hop: clock-to-output 41.2, wire 0.2; hold time 6.5
   * - tile, hold FF
     - port ``ray_tx_gain[62]`` -> ``g_lane[2].u_lane.tx_gain_q[2]``
     - 14.7
     - 102.3 (reference) / 121.6, +19.3
     - input delay 0, driver 0.9, input buffer 12.1 and hold buffer 25.8,
       wire 9.7; hold time 6.5
   * - tile, hold FF
     - ``rx_rows_real[78]`` -> ``g_lane[1].u_lane.operand_r_q[9]/SI``
     - 15.4
     - 101.6 / 119.3, +14.2
     - scan hop: clock-to-output 43.0, wire 0.2; hold time 5.6
   * - top, setup SS
     - ``u_ray_path.u_phasor.g_stage[5].y[13]`` -> ``g_stage[6].y[7]``
     - 30.8
     - 442.1 / 383.6, -8.5
     - clock-to-output 123.0, 8 AND-OR gates 249.9, 5 adders and
       majority gates 171.5, 2 XNOR 93.1, 2 inverters 53.6, AND3 25.3,
       wire 3.1 (18 levels)
   * - top, setup SS
     - ``u_phasor.g_stage[2].x[6]`` -> ``g_stage[3].y[12]``
     - 32.5
     - 439.5 / 384.2, -11.7
     - clock-to-output 114.9, 7 AND-OR gates 203.6, 6 simple gates 182.5,
       3 adders and majority gates 108.5, 2 XOR 71.4, 3 inverters 29.6,
       wire 4.1 (21 levels)
   * - top, setup SS
     - ``u_phasor.g_stage[6].y[14]`` -> ``g_stage[7].x[15]``
     - 33.7
     - 439.6 / 381.8, -8.5
     - clock-to-output 111.0, 6 AND-OR gates 212.1, 5 adders and
       majority gates 172.0, 5 inverters 81.3, 3 simple gates 78.2,
       XOR 58.0, wire 2.3 (20 levels)
   * - top, hold FF
     - ``tile_clock[0].u_clock.gate_enable`` -> ``tile_clock[0].u_clock.run_local/SI``
     - 9.6
     - 235.6 / 272.7, +13.0
     - scan hop: clock-to-output 36.3, wire 0.07; hold time 5.8
   * - top, hold FF
     - ``u_cfg_registers.cfg_status[2]`` -> ``u_pass_control.overrun/SI``
     - 9.6
     - 225.5 / 255.5, +3.6
     - scan hop: clock-to-output 27.5 (an LVT register), wire 0.07;
       hold time 6.3
   * - top, hold FF
     - ``u_cfg_registers.tile_mask[6]`` -> ``u_trunk.hub_valid_next/SI``
     - 9.9
     - 234.2 / 271.4, +13.1
     - scan hop: clock-to-output 36.3, wire 0.09; hold time 5.4

Every setup path above also pays 25 ps of uncertainty and a setup time of
30 to 40 ps; every hold path 8 ps of uncertainty. The derate's share is
52 ps of the tile's setup slack and 75 ps of the top's, of which the
reconvergence credit gives back 23 to 24 ps and 44 to 50 ps; on the hold
paths it is 13 ps (tile) and 25 to 27 ps (top), with 0 to 3.6 ps and 24 to
26 ps given back.

Macros of the top
~~~~~~~~~~~~~~~~~

None of the top's worst paths touches a memory or a tile. Their worst
paths in func (hold at FF is the same in shift), names shortened as above:

.. list-table::
   :header-rows: 1

   * - path
     - setup SS (ps)
     - hold FF (ps)
     - where the time goes
   * - from a memory
     - 261.9 (``u_tap_1.u_mem`` -> ``u_tap_port.tap_rd_data[126]``)
     - 159.8 (``u_ray_even.u_mem`` -> ``u_ray_fetch.capture_even[13]``)
     - setup: memory clock-to-output 239.8 (with its 10% derate), AO32
       100.0, hold delay cell 99.5, wire 10.6; hold: clock-to-output
       196.2, AO32 14.0
   * - to a memory
     - 112.6 (``u_cfg_parser.table_select[0]`` -> ``u_tx_gain.u_mem``)
     - 14.0 (``u_tap_port.buffer_address[9]`` -> ``u_tap_1.u_mem/addr_in[1]``)
     - setup: buffers and inverters 196.5, four hold delay cells 183.1,
       OR4 73.2; hold: clock-to-output 46.2, inverter 24.3; the memory
       view's setup and hold times are 50 ps each
   * - from a tile
     - 158.0 (``u_tile_2/scan_out[3]`` -> ``u_cfg_parser.beat_data[12]/SI``)
     - 34.3 (``u_tile_4/tap_word[40]`` -> ``u_return_chain.stage_tile_4[40]``)
     - setup: tile view's clock-to-output 403.6, two buffers 196.8, wire
       69.9, skew +82.5; hold: clock-to-output 146.8, wire 0.2
   * - to a tile
     - 158.8 (``u_trunk.g_arm[0].arm_tx_gain[74]`` -> ``u_tile_1/ray_tx_gain[74]``)
     - 18.5 (``u_trunk.g_tile[7].arm_rx_gain[6]`` -> ``u_tile_7/ray_rx_gain[6]``)
     - setup: inverter and three buffers 315.0, trunk wire 33.1, skew
       -159.0 (the tile's clock pin at 274.4 against 444.2); hold:
       clock-to-output 38.4, inverter 8.2; the tile view's hold time at
       that pin is 71.3

Reading
-------

The tile's setup is set by the lane multiplier, not by the accumulator loop
or the ports: the three worst paths are its two pipeline stages, and no
accumulator path is among them (the reports give no figure for the loop).
The row stage (Booth digit registers to the carry-save rows) spends 186 ps
before its first select gate: the digit register ``operand_t_i[6]`` drives
two BUFx3, each with 36 loads in the final DEF, and two gates and the next
scan input; it then spends 382 ps in five full adders. The row-sum stage
(three rows to the lane product) is 2.4 ps behind: 17 levels of full adders
and AND-OR carry gates. Sign-off's ``setup.rpt`` lists five paths down to
43.4 ps and the row-sum path is not among them. Wires are 2 to 13 ps of
any setup path above, at both levels.

The top's setup is set by the phasor's CORDIC stages, each of which does
two micro-rotations in one cycle: two carry-propagate additions in series
(``rtl/rse_phasor.sv``). The three worst paths end in ``g_stage[6]``,
``[3]`` and ``[7]``, within 2.9 ps of each other. The top's clock latency
is about 440 ps, twice the tile's (25 steps against 13, through the ray
path's clock gate), so its derate costs 75 ps; the reconvergence credit
returns 44 to 50 ps, and the net skew is -8.5 to -11.7 ps.

The worst hold paths are scan hops (all three in the top, two of three in
the tile): a register's output wired straight to the next register's scan
input, with no cell between and the capture clock 3.6 to 14.2 ps later than
the launch net of the credit. The SI pin's hold check applies in func as
well, so both modes read the same. The
next endpoints the top's reports show are the memory's address input
(14.0 ps) and a tile's input (18.5 ps); in the tile the input
``ray_tx_gain[62]`` comes second, at 14.711 ps. The reports list three paths
only, so how many more scan hops lie between 9.9 and 14.0 ps is not known
from them.

What to change first
--------------------

None of these changes was tried; their gains are not measured.

- Top hold (9.6 ps): a hold delay cell on each scan hop whose capture
  clock arrives later than its launch clock, for example by raising the
  top's hold margin in the route stage's repair (5 ps in
  ``flow/bowhead_rse/route.tcl``, against the tile's 12 ps), or a chain
  order that follows the clock tree's leaves. A scan hop has no logic (27
  to 36 ps of data path in a 813.8 ps cycle), so a delay cell on it costs
  no setup that matters. The next paths that the reports show are the
  memory inputs (14.0 ps) and the tile inputs (18.5 ps).
- Tile hold (14.7 ps): the same for its scan hops gains at most 0.04 ps,
  because the ``ray_tx_gain`` input follows at 14.711 ps; more margin
  there needs a larger hold margin in the route stage's repair (now 12 ps)
  on the inputs as well.
- Tile setup (37.5 ps): a second copy of each Booth digit register, so that
  each drives half of the 74 gate inputs behind it and the 186 ps ahead
  of the first adder shrinks. The row-sum stage is 2.4 ps behind, so
  margin beyond that also needs work moved out of the row sum, for example
  its 3:2 level into the row stage once that stage has the margin.
- Top setup (30.8 ps): keep the first micro-rotation of each phasor stage
  in carry-save form, so that each output has one carry-propagate adder in
  the cycle instead of two in series. All stages share the structure and
  the second path is 1.7 ps behind, so a change to one stage alone gains
  at most 1.7 ps.
- The derate and the uncertainty (25 ps for setup, 8 ps for hold) are the
  specification's and stay.

Failing on bad input
--------------------

``make worst-paths-cases`` runs the tile's func SS session on two bad inputs
under ``tests/cases/worst_paths/`` and passes only if each fails with its
message. Run on commit 582d467 (the same script), with
``build/rse_tile/5_final.odb`` and ``build/signoff/rse_tile/`` those of the
run above:

::

   worst paths rse_tile func SS setup: missing or empty tests/cases/worst_paths/empty.spef FAIL
   worst paths case empty_spef: fails as it must
   worst paths rse_tile func SS setup: 0 of 3 paths timed FAIL
   worst paths case unclocked: fails as it must

The second case reads the database and parasitics, then an SDC with the
derates and no clock, so that no path is timed. A missing database fails
the same way as the empty parasitics
(``PATHS_ODB=build/rse_tile/missing.odb``: "missing or empty
build/rse_tile/missing.odb FAIL").

Rerunning
---------

After the layouts are rebuilt, sign-off must run on the new layouts first,
since the script reads the parasitics and ``report.json`` that it writes
(``make signoff`` does both levels; a run of the timing group alone, with
``--only timing``, may serve but was not tried). Then ``make -j2
worst-paths`` reruns unchanged. A session whose parasitics do not belong to
the database fails on unannotated drivers. The script names no cell,
instance or path of the layouts.
