Tile boundary of release 1.2: the open item of its rebuilt layouts
==================================================================

Release 1.2 is the 1.2288 GHz grade (``func`` at 813.8 ps). Its tile was
signed off with port budgets of a fifth of the period, 162.8 ps, on every
functional port and 2.0 ns on the scan ports in ``shift``, each with a
minimum delay of 0. Those budgets stand for the top's side of every path
across a tile's edge, and release 1.2's sign-off did not hold the top to
them. The plan for release 1.4 gives release 1.2's layouts, rebuilt by
``make release-1.2``, the same boundary report once, recorded beside 1.2 as
its open item. This is that record. Release 1.2 is not released again.

The report ends FAIL, as expected: 9 of the 11 port groups fail. Every path
across a tile's edge meets timing at 813.8 ps, but the top takes up to
524.9 ps of the period where the tile's sign-off allowed it 162.8 ps.

What was run
------------

``make -j2 release-1.2-boundary`` (``release.mk``) at commit cb8b803, which
adds the target. It makes sure that ``build/release_1_2/tree`` is a clean
worktree of c87f64c, release 1.2's sign-off commit, checks both final DEFs
against the release notes' sums for 1.2, and then runs ``make
tile-boundary-1g23`` (``boundary.mk``, ``scripts/tile_boundary.tcl``) with
these inputs on the command line, results in
``build/release_1_2/tile_boundary/1g23``:

.. code-block:: text

   TOP_ODB, TOP_SPEF, TOP_NETLIST   build/release_1_2/build/eco/bowhead_rse/6_eco.{odb,spef,v}
   TILE_LIB_SS, TILE_LIB_FF         build/release_1_2/build/eco/rse_tile/views/rse_tile_{SS,FF}.lib
   TILE_NETLIST, TILE_SPEF          build/release_1_2/build/eco/rse_tile/6_eco.{v,spef}
   TILE_SDC_FUNC, TILE_SDC_SHIFT    build/release_1_2/tree/constraints/rse_tile/{func,shift}.sdc
   TOP_SDC_FUNC, TOP_SDC_SHIFT      build/release_1_2/tree/constraints/bowhead_rse/{func,shift}.sdc

The layouts are the ECO stage of both levels as ``make release-1.2``
rebuilt them (the top's is a copy of its 1.1 layout). The target reads them
and does not build them. Both DEFs equal the release notes' sums for 1.2:

.. code-block:: text

   base rse_tile: build/release_1_2/build/eco/rse_tile/6_eco.def is release 1.2's final DEF
     (sha256 5005b9880f1afe1ade539e441271dd6055156915d83b0a334025bf675569a1ad) PASS
   base bowhead_rse: build/release_1_2/build/eco/bowhead_rse/6_eco.def is release 1.2's final DEF
     (sha256 4f5d50575087fbeca0490daf32889e982845325b6af0ff35bd9fa16113d3c6b2) PASS

The constraints are those of c87f64c, which are 1.1's: the tile's ``func``
at 813.8 ps with every port budget ``0.20 * period`` (162.8 ps), its
``shift`` at 10 ns with 2.0 ns, and the top's ``func`` at 813.8 ps. The
report confirms the periods (``T 813.8`` in ``func`` and ``T 10000.0`` in
``shift`` for the tile alone and for the top, views and flat). The check
counts the tile's port delays from
``g_lane[3].u_lane.product_rows_real[9]$_DFF_P_/CLK``, at 199.1 ps after
the tile's clock pin at SS (the mean over its 2,122 registers; 112.3 ps at
FF).

The run took 53.8 s of wall time (2 min 38 s of CPU), two sessions side by
side with two threads each. An earlier run of the same target text at
70b7c88, before it was committed, took 54.9 s, remade the worktree (the
folder at ``build/release_1_2/tree`` was not then a worktree of this
repository) and gave the same report lines. In ``func`` each session saw 2,318 tile pins on
8 tiles and 2 outputs that the top leaves unloaded (``tap_valid`` of
``u_tile_3`` and ``u_tile_4``, which head their return chains); in
``shift`` 72 pins, of which the 8 ``scan_en`` pins have no timed path with
views. The make output ends:

.. code-block:: text

   make[1]: *** [boundary.mk:66: tile-boundary-1g23] Error 1
   release 1.2 boundary: all 12 sessions measured, 9 of 11 groups FAIL on release 1.2's budgets
     (build/release_1_2/tile_boundary/1g23/report.txt) FAIL

The target was also seen to fail as a check that could not run, in two
runs of the same text at 70b7c88. With the tile's SPEF cut to its first 200,000 bytes (layouts given as
``RELEASE_1_2_LAYOUTS=build/release_1_2/tile_boundary/case_layouts``, the
other files linked to the real ones), the 8 tile and flat sessions stopped
on the parser's error and it ended ``8 of 12 sessions without figures, 11
group verdicts, status 2; the check did not run in full FAIL`` (19.9 s).
With a layout folder that does not exist it stopped before any session:
``.../bowhead_rse/6_eco.odb missing or empty, make release-1.2 builds it
FAIL``.

Setup at SS, by group
---------------------

All figures in this section and the next are from the run at cb8b803 above
(``report.txt``), in ps. The share is the top's part of the period at the
pin, measured from the tile's mean register clock, given with the tiles as
Liberty views (as the top's sign-off times them) and flat (with the tiles'
netlists and parasitics). The need is the tile's own part, from the tile
alone with its own constraints, at the group's pin with the least need
margin. A group passes when the share margin (budget less share) and the
need margin ((T - u) less need less budget) are at least 20 ps and the top's
slack is not negative. Slack is the least of views and flat.

.. list-table::
   :header-rows: 1

   * - group (pins)
     - share, views / flat
     - worst share at
     - need (pin)
     - budget
     - share margin
     - need margin
     - slack (at)
     - verdict
   * - ``ray_control`` (4)
     - 337.3 / 355.1
     - ``u_tile_7 ray_valid``
     - 237.4 (``ray_valid``)
     - 162.8
     - -192.3
     - 388.7
     - +190.9 (``u_tile_7 ray_valid``, flat)
     - FAIL
   * - ``ray_phasor`` (32)
     - 454.9 / 472.5
     - ``u_tile_7 ray_phasor[26]``
     - 196.5 (``ray_phasor[31]``)
     - 162.8
     - -309.8
     - 429.5
     - +123.0 (``u_tile_7 ray_phasor[26]``, flat)
     - FAIL
   * - ``ray_rx_gain`` (24)
     - 409.6 / 427.2
     - ``u_tile_0 ray_rx_gain[22]``
     - 211.1 (``ray_rx_gain[2]``)
     - 162.8
     - -264.4
     - 415.0
     - +162.5 (``u_tile_0 ray_rx_gain[22]``, flat)
     - FAIL
   * - ``ray_tx_gain`` (96)
     - 443.5 / 461.1
     - ``u_tile_1 ray_tx_gain[78]``
     - 217.1 (``ray_tx_gain[49]``)
     - 162.8
     - -298.3
     - 408.9
     - +122.5 (``u_tile_1 ray_tx_gain[78]``, flat)
     - FAIL
   * - ``lane_en`` (4)
     - 152.7 / 170.2
     - ``u_tile_2 lane_en[2]``
     - 445.5 (``lane_en[3]``)
     - 162.8
     - -7.5 (views +10.1)
     - 180.5
     - +195.6 (``u_tile_3 lane_en[3]``, flat)
     - FAIL
   * - ``rst`` (1)
     - 252.6 / 270.4
     - ``u_tile_3 rst``
     - 427.1 (``rst``)
     - 162.8
     - -107.6
     - 198.9
     - +80.3 (``u_tile_3 rst``, flat)
     - FAIL
   * - ``tap_word`` (128)
     - 364.6 / 365.8
     - ``u_tile_5 tap_word[73]``
     - 397.8 (``tap_word[0]``)
     - 162.8
     - -203.1
     - 228.3
     - +130.5 (``u_tile_5 tap_word[112]``, views)
     - FAIL
   * - ``tap_valid`` (1)
     - 524.9 / 508.0
     - ``u_tile_7 tap_valid``
     - 210.6 (``tap_valid``)
     - 162.8
     - -362.1
     - 415.5
     - +100.4 (``u_tile_7 tap_valid``, views)
     - FAIL
   * - ``scan_en`` (1), shift
     - 2,658.2 / 2,678.5
     - ``u_tile_3 scan_en``
     - 607.4 (``scan_en``)
     - 2,000.0
     - -678.5
     - 7,367.6
     - +6,697.6 (``u_tile_3 scan_en``, flat); none with views
     - FAIL
   * - ``scan_in`` (4), shift
     - 212.7 / 230.4
     - ``u_tile_2 scan_in[2]``
     - 181.5 (``scan_in[1]``)
     - 2,000.0
     - +1,769.6
     - 7,793.5
     - +9,569.5 (``u_tile_2 scan_in[2]``, flat)
     - PASS
   * - ``scan_out`` (4), shift
     - 397.9 / 381.0
     - ``u_tile_3 scan_out[3]``
     - 264.5 (``scan_out[1]``)
     - 2,000.0
     - +1,602.1
     - 7,710.5
     - +9,334.1 (``u_tile_3 scan_out[1]``, views)
     - PASS

Every need margin passes, by 180.5 ps or more: the tile's own side of each
path fits in what its budgets leave it. Every failing group fails on the
share, and ``scan_en`` also on the 8 pins that the views cannot time. The
worst pins lie on tiles of the west arm (``u_tile_0``, ``u_tile_1``,
``u_tile_5``, ``u_tile_7``), as on release 1.3's layouts, where
``runs/15_boundary_1_3.rst`` traced them to the shared trunk registers,
the receive gain stages in the north strip and the ``tap_valid`` select
tree. This record does not split release 1.2's shares into their parts. At
``u_tile_7`` the ``tap_valid`` path (views) runs through two inverters, two
buffers of 83.5 and 104.9 ps, the ``AO32x1`` select (60.0 ps) and two hold
buffers (61.5 ps) into its return stage. ``u_tile_2`` comes closest: its
flat share margins in ``func`` lie between -53.2 and +12.7 ps.

For comparison, release 1.3's layouts gave at most 377.8 ps in and
482.8 ps out with an earlier form of this check (``runs/14_release_1_3.rst``);
release 1.2's top, which is 1.1's layout at 813.8 ps, takes more on both
sides.

Hold at FF, by group
--------------------

On the way in, E is the earliest change at the tile's pin after its mean
register clock and must be at least the tile's minimum input delay (0). On
the way out, H is the top's latest hold requirement at the pin, less the
hold uncertainty and that clock, and must be at most minus the minimum
output delay (0). Hold has no 20 ps rule; the group fails on a negative
margin or a negative hold slack.

.. list-table::
   :header-rows: 1

   * - group
     - E or H, views / flat
     - at
     - margin
     - hold slack (at)
   * - ``ray_control``
     - E 1.4 / 8.7
     - ``u_tile_2 ray_valid_next``
     - +1.4
     - +36.6 (``u_tile_2 ray_first``, views)
   * - ``ray_phasor``
     - E 4.7 / 12.1
     - ``u_tile_2 ray_phasor[5]``
     - +4.7
     - +44.2 (``u_tile_2 ray_phasor[20]``, views)
   * - ``ray_rx_gain``
     - E -11.4 / -3.9
     - ``u_tile_4 ray_rx_gain[5]``
     - -11.4
     - +25.0 (``u_tile_4 ray_rx_gain[20]``, views)
   * - ``ray_tx_gain``
     - E 2.8 / 10.1
     - ``u_tile_2 ray_tx_gain[1]``
     - +2.8
     - +31.2 (``u_tile_2 ray_tx_gain[2]``, views)
   * - ``lane_en``
     - E -9.7 / -2.1
     - ``u_tile_4 lane_en[2]``
     - -9.7
     - +30.3 (``u_tile_1 lane_en[3]``, views)
   * - ``rst``
     - E 5.1 / 12.5
     - ``u_tile_1 rst``
     - +5.1
     - +49.6 (``u_tile_1 rst``, views)
   * - ``tap_word``
     - H -27.6 / -21.0
     - ``u_tile_4 tap_word[96]``
     - +21.0
     - +51.1 (``u_tile_4 tap_word[109]``, flat)
   * - ``tap_valid``
     - H -55.9 / -50.0
     - ``u_tile_2 tap_valid``
     - +50.0
     - +88.2 (``u_tile_0 tap_valid``, flat)
   * - ``scan_en``
     - E 98.5 / 113.9
     - ``u_tile_0 scan_en``
     - +98.5
     - +226.3 (``u_tile_0 scan_en``, flat); none with views
   * - ``scan_in``
     - E 2.9 / 10.6
     - ``u_tile_3 scan_in[2]``
     - +2.9
     - +46.7 (``u_tile_3 scan_in[2]``, views)
   * - ``scan_out``
     - H -35.6 / -28.8
     - ``u_tile_5 scan_out[1]``
     - +28.8
     - +82.1 (``u_tile_4 scan_out[3]``, flat)

Two groups also fail on hold. ``ray_rx_gain`` changes before the tile's
mean register clock at ``u_tile_3`` to ``u_tile_6`` with views (-5.9 to
-11.4 ps), and ``lane_en`` at five tiles (-2.8 to -9.7 ps); flat the worst
are -3.9 and -2.1 ps. At ``u_tile_4`` the receive gain register drives
the pin through one inverter (7.3 ps), behind the arm's clock gate, and its
clock runs about 57 ps ahead of the tile's registers at FF
(``views_func_FF_paths.txt``). The top's hold slack stays positive there
(+25.0 ps at least), since the tile's own hold paths after the pin have
room; the tile's sign-off, which assumed no change before 0 ps, does not
show that.

What it means for an integrator of release 1.2
----------------------------------------------

Every path across a tile's edge in release 1.2 meets timing at 813.8 ps,
by the top's own timing with the tiles as views and flat: in ``func`` setup
by at least +80.3 ps (``u_tile_3 rst``, flat) and hold by at least +25.0 ps
(``u_tile_4 ray_rx_gain[20]``, views), in ``shift`` setup by at least
+6,697.6 ps and hold by at least +46.7 ps. The exception is ``scan_en`` in
``shift`` with views. The tile's views are written in ``func`` with
``scan_en`` held at 0, so they have no timing check on it and the top's
sign-off leaves ``scan_en`` into the tiles untimed; only flat timing times
it (+6,697.6 ps setup, +226.3 ps hold).

The tile's own sign-off does not bound these paths. It gives the top
162.8 ps of the period at every functional pin and 2.0 ns at every scan
pin, and it assumes that no input changes before the tile's mean register
clock. As built, the top takes 170.2 to 524.9 ps at the worst pin of each
functional group, 2,678.5 ps at ``scan_en``, and changes ``ray_rx_gain``
and ``lane_en`` up to 11.4 ps early. The paths close only because the tile
uses far less than its budgets leave it (need margins of 180.5 ps and
more). So a tile change that still passes the tile's own sign-off, a timing
ECO or a new layout of the tile within its budgets, can break a path at the
top. For release 1.2 the bound on these paths is the top's timing with the
tile's views, for ``scan_en`` in ``shift`` flat timing, and it must run
again after any change of the tile.

What was not run
----------------

- The TT corner, and the 1.35168 GHz grade, which release 1.2 is not.
- Sign-off runs of release 1.2; the rebuild runs none (``make release-1.2``
  in the README).
- ``make tile-boundary-cases``, the check's own bad-input cases, was not
  run again for this record. The two failures of the target above were run
  by hand with command-line folders, and no case under ``tests/cases``
  covers the target.
- Only the ECO stage's DEFs were hashed. The database, netlist, parasitics
  and views that the check reads come from the same rebuild and were not
  compared with anything.
