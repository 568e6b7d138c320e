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

The first whole run of ``bowhead_rse`` (before the last rebuild) failed
``equiv`` and ``rtl`` on the tiles' scan inputs, which the stitch joins to
the chains while the RTL ties them low; ``lvs``, because the GDS merge put the
four mirrored west-row tiles on top of the south row; and ``crossings``, with
no entry for the reset pin. Its DRC was stopped after an hour. A later run
of ``slack`` and ``electrical`` failed eight scan outputs with no buffer and
one tile scan enable at 0.314 ns of slew against 0.302. The fixes: the
tiles' scan inputs are held at 0 as inserted pins, the GDS merge places each
block by its LEF outline and the DEF's orientation, the reset pin's
synchronizer is listed, and the top's flow buffers each scan output and each
tile's scan enable. The last whole run, on the rebuilt top:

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
