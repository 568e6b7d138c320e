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
