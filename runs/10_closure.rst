Closure at the frozen outline: slew repair at its cause, decap cells
======================================================================

Two changes to the layout flow, judged on an experiment build and then in a
whole sign-off: the top's slew repair was moved from the ECO stage to the
stages before detailed routing, where its cause lies, and both levels got
decap cells before detailed routing. The RTL and the outline are unchanged.
"Before" is the clean ``make signoff`` at commit 9ab2fd3
(``runs/06_signoff.rst``); "after" is the experiment build of commit
bab5575, which the clean run at ddb5a87 below rebuilt bit for bit (the DEF of
each level hashes alike: tile ``cb728d32``, top ``cad93875``). All layout runs
at 4 threads.

Slew after routing: the cause
-----------------------------

After routing, the top's ECO stage had searched the extracted wires for pins
over 288 ps of slew (90% of the 320 ps limit), with ``scan_en`` free. Its
first search listed 69 pins on 9 nets, and four rounds buffered 30 nets
(9, 10, 10 and 1); the last search still listed 57 pins over 288 ps, the
worst 0.295 ns. Read on the routed database of 9ab2fd3 (the nets' routes in
``4_route.def``, their guides in ``4_route.odb``):

- The worst pins were scan hops between the tiles and the hub and one trunk
  net. The tile scan output ``u_tile_0/scan_out[3]`` drove a net whose pins
  lie 58.7 um apart (half perimeter); the detailed router took it 281.9 um,
  up over ``u_tile_0`` on M7 to the 1.1 um strip south of the tiles, west on
  M6 and back (0.450 ns at the buffer it fed), while its global route stayed
  in the spine. Of the twelve nets with a load over 260 ps, seven ran 4.0 to
  4.8 times their half perimeter.
- Global routing ends without overflow, but at the spine's mouth beside
  ``u_tile_0`` it plans 129% of what detailed routing can fill
  (1.3% of the die above 100%). Forbidding the closer tracks that global
  routing may give an overfull die changed nothing; cutting its capacity by
  15% or 25% left 894 and 3,651 tracks of overflow, and a 20% or 35% cut over
  the mouth alone 998 and 2,729: the mouth is full at the detailed level.
- Placement repaired slew with ``scan_en`` held at 0 by case analysis. That
  hid the scan hops and the enable tree behind it from the repair, which
  found 38 slew violations and 164 long wires. With ``scan_en`` freed for the
  repair it finds 45 and 177.
- On the global routes of 9ab2fd3 the scan enable leaves of the tap writer
  read 294 ps and a few scan and trunk nets up to 486 ps, and no stage
  searched there.
- The stock repair on the global routes, with 10% margins, rebuffered 4,674
  nets and resized 3,665 cells, most of them nets over the tiles that the
  router's repair wants sharper edges on (5,786 such nets), which no limit
  asks for; setup then missed by 13.5 ps before timing repair. It was
  dropped.

The fix (``flow/bowhead_rse/place.tcl``, ``route.tcl``, ``limits.tcl``,
commit 18b7d8d): placement repairs with ``scan_en`` freed; the route stage
searches every pin against 90% of its slew, capacitance and fanout limit on
the global routes and buffers the nets found, as the ECO stage does, for up
to three rounds; the ECO stage's search reads every pin's row against 90% of
its own limit (no limit sets a fanout, and the search names the sections
that it read).

.. list-table::
   :header-rows: 1

   * - top
     - before (9ab2fd3)
     - after (ddb5a87)
   * - placement repair: slew violations, long wires, buffers
     - 38, 164, 212 in 176 nets
     - 45, 177, 225 in 182 nets
   * - search on the global routes, pins over 90%
     - not run (scan enable leaves at 294 ps, nets up to 486 ps)
     - 0
   * - ECO stage, first search
     - 69 pins on 9 nets over 288 ps
     - 0 pins over 90% of any limit
   * - ECO rounds, nets buffered
     - 4 rounds, 30 nets
     - 0
   * - sign-off worst slew at SS (limit 0.32 ns)
     - 0.292 ns, ``scan_enable_buffer_935/A``, after the ECO
     - 0.251 ns, ``_23716_/A``
   * - sign-off worst capacitance at SS (limit 23.04 fF)
     - 8.43 fF
     - 9.53 fF
   * - spine mouth at global route
     - 129% of detailed capacity, 1.3% of the die over 100%
     - 129%, 1.6%

The spine's mouth is still full: a later change of the top can again make
the detailed router take long detours there. The ECO stage stays the
scripted last step on the routed database and finds such nets; on this
layout it found none.

Decap cells
-----------

Both levels filled their rows with plain fillers; decap cells added after
routing had broken spacing. Now the route stage places them after the last
legalization and before detailed routing (``flow/common/decap.tcl``, commit
bab5575): each 10.8 um region gets ``0.5 * min(1, density / reference)`` of
its free row space, its density being its cells' vectorless power at SS over
its row area and the reference the 90th percentile of the regions'. The
capacitance and leakage of each decap cell were measured in the circuit
simulator (``runs/09_decap_cells.rst``); ``make decap-added`` sums them.

.. list-table::
   :header-rows: 1

   * - level
     - decap cells
     - area
     - share of free row area
     - capacitance, TT 0.70 V 25 C
     - capacitance, SS 0.63 V 100 C
     - leakage at SS 100 C
   * - tile, each
     - 3,267
     - 357.5 um2
     - 22.6%
     - 4.96 pF
     - 4.32 pF
     - 0.019 uW
   * - top's own rows
     - 5,181
     - 785.1 um2
     - 9.9%
     - 11.85 pF
     - 10.30 pF
     - 0.046 uW
   * - engine
     - 31,317
     - 3,645 um2
     -
     - 51.5 pF
     - 44.9 pF
     - 0.20 uW

Leakage in the power ratios: the platform's Liberty has no view of the decap
cells, so the power figures of sign-off and of ``make power-ratios``, which
price cells by Liberty, count none. Their measured leakage, 0.20 uW for the
engine at SS and 100 C, is 0.006% of the idle power (3.08 mW); it moves
neither ratio at the reported precision.

.. list-table::
   :header-rows: 1

   * - figure
     - before (9ab2fd3)
     - after, same tile power (experiment build)
   * - tile: setup SS, hold FF (sign-off)
     - +38.0 ps, +14.7 ps
     - +38.0 ps, +14.7 ps
   * - tile: IR drop VDD, VSS
     - 0.165%, 0.150%
     - 0.165%, 0.150%
   * - top: setup SS, hold FF (sign-off)
     - +30.2 ps, +8.7 ps
     - +32.8 ps, +9.6 ps
   * - top: IR drop VDD, VSS
     - 1.458%, 1.256%
     - 1.303%, 1.166%
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - top's detailed routing, CPU time
     - 13 min 24 s
     - 18 min 23 s

Static IR drop sees no decap cell: they draw no current in it, and the
tile's drop is the same to the microvolt on VDD. The top's drop changed with
its placement, which the repair above moved: its worst point went from a
clock buffer at (72.1, 124.5) um to a repair buffer at (84.1, 124.5) um. Decap cells do not lower static drop; they hold the
supply up against the cycle's current peaks, which no check here measures.
Detailed routing took a third longer with them.

Whole sign-off
--------------

``make signoff SIGNOFF_JOBS=10 "SIGNOFF_FLAGS=--record --release"`` in a
fresh clone of commit ddb5a87 with an empty ``build/`` built both levels to
GDS; each sign-off step then stopped at once: the command records and
releases only in runs of their own. ``make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` then ran in the same clone, with every stage up to
date (no stage ran again), and ended ``signoff: 12 passed, 0 failed``. The
DEF of each level hashes as the experiment build's (tile ``cb728d32``, top
``cad93875``). ``runs/signoff.csv`` holds its figures. Excerpts:

::

   PASS  goals        1 of 1 items passed, 0 s
   figures: ... synth_cells=15524 die_area_um2=4852.2 core_area_um2=4521
     cell_area_um2=2553.3 power_mw=12.185 setup_slack_ns=0.038018
     hold_slack_ns=0.014675
   SIGNOFF PASS rse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  mutants      2 of 2 items passed, 827 s
   PASS  drc          3 of 3 items passed, 1876 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... synth_cells=17774 die_area_um2=82451 core_area_um2=81125
     cell_area_um2=3382.5 power_mw=149.28 setup_slack_ns=0.032765
     hold_slack_ns=0.009629
   SIGNOFF PASS bowhead_rse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both outline goals were judged and met: ``die_area_um2`` 4,852.2 um2 for the
tile (at most 4,852.3) and 82,451.0 um2 for the top (at most 82,451.1).
IR drop: tile 0.378% on VDD and 0.347% on VSS, top 1.345% and 1.216%. The
tile's drop is higher than in the table above because its sign-off power now
comes from its own bench's full-load run (12.19 mW, against 5.31 mW for
``u_tile_0`` over the top bench's workload run); the top counts each tile at
that figure, hence its 149.28 mW, and its drop rose from the experiment's
1.303% to 1.345%.

The own checks of that run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout targets, tile
     - PASS, 57.1% utilization, 4 chains, SLVT 5.7%, 98.5% of flops gated
   * - layout targets, top
     - PASS, engine 52.4%, widest channel 12.00 um, 16 chains, SLVT 8.4%,
       92.0% of flops gated
   * - scan shift, tile and top
     - PASS, 4 and 16 chains
   * - flat timing
     - func setup +24.6 ps, hold +9.3 ps; shift setup +333.9 ps, hold
       +9.3 ps
   * - reset check
     - PASS, control outputs known from the fifth edge
   * - power ratios
     - full load 97.73 mW of standard cells; idle 3.08 mW (3.2%), partial
       23.26 mW (23.8%)
   * - decap cells added
     - tile 3,267 (4.96 pF at TT), top 5,181 (11.85 pF)

Then, in the same clone, ``signoff run signoff/rse_tile.toml --release`` gave
``SIGNOFF PASS rse_tile: 28 passed`` (the release bars judge coverage and
mutants by the design's own bench, which for the tile is now its own bench:
100% of lines and branches, 29 of 30 and 16 of 20 mutants caught), and
``signoff run signoff/bowhead_rse.toml --release`` gave ``SIGNOFF PASS
bowhead_rse: 30 passed``, with the recorded run's figures. ``make -j2 worst-paths`` read the
recorded run's parasitics (``runs/08_worst_paths.rst``). After pulling the
commits up to 2952ae5, which change the top's abstract, documents and
records only, ``make handoff`` rebuilt the top's abstract and timing views
and wrote 16 views (``handoff check: 16 views PASS``); the standalone
constraints gave the same reference register and the same slack at all 255
ports as the project's, in both modes at SS, TT and FF.
``make handoff-notch-test`` then placed and routed the hand-off abstract in a
small chip: ``3 of 3 nets to the top's pins routed, 0 violations``,
``notch test: PASS``.
