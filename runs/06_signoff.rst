Sign-off runs
=============

Tile
----

The first whole run of ``rse_tile`` failed ``electrical`` (``scan_out[2]``
met logic with no buffer), ``mutants`` (11 of 20 control mutants caught, bar
14) and ``gatesim``: from random start states, an RTL check in the ray
fetch unit tripped in the first edges, before reset had reached the reset
tree. The scan outputs now get a buffer of their own, the RTL's checks arm
only after a reset of four edges, and the tile's own bench (gaps inside
clusters, resets in mid-cluster, lane changes) joined as an extra bench,
which raised the control mutants to 16 of 20. A second run was cut short
when its DRC windows were stopped by hand; the third, on the layout now
built from the committed flow, passed every check:

::

   PASS  slack        30 of 30 items passed, 179 s
   PASS  gatesim      24 of 24 items passed, 993 s
   PASS  ir           2 of 2 items passed, 1009 s
   PASS  drc          3 of 3 items passed, 1137 s
   PASS  mutants      2 of 2 items passed, 1176 s
   figures: ... die_area_um2=4852.2 core_area_um2=4521 cell_area_um2=2553.3
     power_mw=5.3092 setup_slack_ns=0.038018 hold_slack_ns=0.014675
   SIGNOFF PASS rse_tile: 26 passed; not applicable: frozen, macros,
     antenna, rebuilt, levels, goals, faults, record

The tile's mutant survivors, none of which changes a port of the tile: the
input stage gate's reset term (registers behind it are datapath registers
that every ray reloads), the accumulate valid flag reset to 1, and the lane
gate enable stuck at 1 (three mutants), which only costs power. The RTL
assertion ``operand_steady`` catches the last kind in simulation, but
sign-off's mutant runs leave assertions out.

Top
---

The first whole run of ``bowhead_rse`` (on the first outline, before its last
rebuild) failed
``equiv`` and ``rtl`` on the tiles' scan inputs, which the stitch joins to
the chains while the RTL ties them low; ``lvs``, because the GDS merge put the
four mirrored west-row tiles on top of the south row; and ``crossings``, with
no entry for the reset pin. Its DRC was stopped after an hour. A later run
of ``slack`` and ``electrical`` failed eight scan outputs with no buffer and
one tile scan enable at 0.314 ns of slew against 0.302. The fixes: the
tiles' scan inputs are held at 0 as inserted pins, the GDS merge places each
block by its LEF outline and the DEF's orientation, the reset pin's
synchronizer is listed, and the top's flow buffers each scan output and each
tile's scan enable. The whole run on that top, the 352.404 x 251.1 um
outline with the 12.15 um spine:

::

   PASS  slack        36 of 36 items passed, 223 s
   PASS  gatesim      24 of 24 items passed, 465 s
   PASS  lvs          7 of 7 items passed, 860 s
   PASS  mutants      2 of 2 items passed, 960 s
   PASS  ir           2 of 2 items passed, 1024 s
   PASS  drc          3 of 3 items passed, 2165 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... synth_cells=17774 die_area_um2=88489 cell_area_um2=3614.8
     power_mw=94.508 setup_slack_ns=0.032407 hold_slack_ns=0.004338
   SIGNOFF PASS bowhead_rse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's mutant survivors are the three clock-gate enables stuck open
(west return chain, ray pipeline, one tile's gate), which change no output;
the RTL assertions ``pipe_steady`` and ``tile_output_steady`` catch two of
them in simulation, but sign-off's mutant runs leave assertions out. The
saturation-threshold and window-end survivors of an earlier draw are now
caught by the bench.

make signoff from a clean checkout
----------------------------------

On the outline of ``runs/07_spine_utilization.rst`` (328.752 x 250.8 um, 8 um
pin channels, 12 um spine, ECO stage), ``make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--record`` ran in a fresh clone with an empty ``build/``. At
commit 324f2f9 it ended ``signoff: 10 passed, 1 failed``: both levels gave
SIGNOFF PASS and every own check passed but flat timing, whose hold at FF
missed by 15.3 ps on the ``cfg_status`` outputs, counted from a reference
register inside ``u_tile_1``. The flat script now counts the port budgets
from the top's own registers, as the top's sign-off does (commit 9ab2fd3,
``doc/flow_top.rst``). At that commit the same command, again in a fresh
clone, ended ``signoff: 11 passed, 0 failed``, with SIGNOFF PASS at both
levels; ``runs/signoff.csv`` holds its figures. The layouts of both runs
are the same files (the DEF and GDS of both levels hash alike), and the
routed top also matched the experiment that chose it. ``make handoff`` then
wrote the hand-off views in that clone; the top's SS and FF timing views,
each written in a session of its own, give 517 ps and 287 ps from the clock
to ``tap_rd_valid`` at the first point of their tables.

The top's whole run at 9ab2fd3:

::

   PASS  slack        36 of 36 items passed, 183 s
   PASS  gatesim      24 of 24 items passed, 365 s
   PASS  lvs          7 of 7 items passed, 549 s
   PASS  ir           2 of 2 items passed, 733 s
   PASS  mutants      2 of 2 items passed, 1036 s
   PASS  drc          3 of 3 items passed, 1702 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... synth_cells=17774 die_area_um2=82451 core_area_um2=81125
     cell_area_um2=3350.8 power_mw=94.174 setup_slack_ns=0.030178
     hold_slack_ns=0.008711
   SIGNOFF PASS bowhead_rse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

IR drop is 1.46% on VDD and 1.26% on VSS (at most 2%), fed at the block's
M9 pins; the tile's is 0.16%. Mutants: 28 of 30 caught (two set aside by
sign-off's rule), control 19 of 20; the survivors are again clock-gate
enables stuck open (west return chain window, ray pipeline gate, one tile's
gate), which change no output. Coverage of the top's RTL is 99.6% of lines
and 98.5% of branches; the uncovered lines are three of the configuration
parser's (``rtl/rse_cfg_parser.sv`` 139 to 141). The tile's run gave the
same figures as before (setup +38.0 ps, hold +14.7 ps) and SIGNOFF PASS.

The project's own checks in that run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout targets, tile
     - PASS, 57.1% utilization, 4 chains, SLVT 5.7%, 98.5% of flops gated
   * - layout targets, top
     - PASS, engine 52.3%, widest channel 12.00 um, 16 chains, SLVT 8.4%,
       92.0% of flops gated
   * - scan shift, tile and top
     - PASS, 4 and 16 chains
   * - flat timing
     - func setup +23.6 ps, hold +9.0 ps; shift setup +337.1 ps, hold
       +9.0 ps
   * - reset check
     - PASS, control outputs known from the fifth edge
   * - power ratios
     - idle 3.1%, partial load 23.7% of 97.59 mW
