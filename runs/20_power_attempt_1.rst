Release 1.5, tile power attempt 1
=================================

Status: not closed. The committed tile flow of 4712524 gives 12.818 mW
at full load and 739.8 ps but misses setup and hold at sign-off, so the
layout is not usable. Release 1.4 stays the last release signed off whole.

What changed and why
--------------------

Each change answers a line of the breakdown of release 1.4
(``18_power_breakdown_1_4.rst``: tile at sign-off 13.977 mW, of it
combinational logic 6.875, registers 4.403, repair buffers 1.486, clock
tree 1.200 mW):

- Multiplier rows without sign extension (153753d), for the lanes' first
  multiplier stage, proven equal to 1.4's by
  ``make rse_tile-multiply-equivalence``.
- Synthesis and the layout's placement, tree and repair priced by the port
  activity of the tile bench's full-load run (9cd64ac, the flow commit
  4712524).
- The tree's leaves at a 70 ps slew, release 1.4's port drivers kept on
  every functional output, and a stage after routing that makes LVT and
  SLVT cells RVT where every path keeps 15 ps at SS (4712524).

Trial layouts
-------------

Trial layouts of the previous working session, in build folders of their
own that this machine no longer holds, gave these sign-off figures at
739.8 ps (``signoff run signoff/rse_tile-1g35.toml --only power`` and
``--only slack``): activity prices in synthesis and layout with the new
multiplier 13.263 mW (setup +20.1 ps, hold +11.3 ps, cell area 2696.7 um2);
with four synthesis builds at high effort, the 70 ps tree slew and the port
drivers 12.970 mW (setup +16.5 ps, hold +6.1 ps); with the threshold-class
stage on that layout 12.867 mW. These figures were written down at the
time; their reports are not kept.

The committed flow, rebuilt
---------------------------

``make LEVEL=rse_tile rse_tile-final rse_tile-views rse_tile-port-drivers
THREADS=8`` at 4712524 on an empty build folder (exit 0, port drivers
PASS), then ``signoff run signoff/rse_tile-1g35.toml`` with
``--only power`` and ``--only slack``, each with its own ``--out``:

- power: ``power_mw=12.818`` (internal 7.281, switching 5.467, leakage
  0.070, clock 1.122, sequential 4.367, combinational 7.328 mW), 8.3% below
  1.4, short of the 12.58 mW goal.
- slack: FAIL, ``setup_slack_ns=-0.022392`` at SS (from
  ``g_lane[2].u_lane.operand_t_q[9]`` to ``product_rows_imag[52]``, the
  multiplier's rows), ``hold_slack_ns=-0.004651`` at FF (11 of 4,136
  endpoints, scan inputs of the accumulators).
- The layout's own reports miss setup at SS from the tree stage on:
  -43.7 ps after the tree, -30.6 ps after routing, -30.5 ps after the
  threshold-class stage (823 of 2,062 cells made RVT).
- Synthesis kept "effort 3 goal balanced seed 3" of its four builds and
  estimated the clock missed by 64 ps.
- The same flow with ``THREADS=4`` and ``THREADS=2`` in build folders of
  their own gave the same synthesis pick and the same -30.5 ps and -4.0 ps
  in the final stage: the result repeats and does not depend on the
  thread count.

Why the rebuild differs from the trial of 12.970 mW with +16.5 ps was not
found. Not run on this layout: the top, the power ratios, the breakdown,
flat timing and the boundary check. A sign-off power run of the top
stopped with an error, since the tile's GDS had not been built.

Next
----

Compare the committed flow with the trial's settings (synthesis pick and
its price, the held port chains) on the multiplier rows' paths, then
repeat this attempt before the top is laid again.
