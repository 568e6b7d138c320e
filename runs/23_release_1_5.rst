Release 1.5: sign-off, release runs, worst paths, mouth and hand-off
===================================================================

Status: every check of sign-off passes at both levels and grades but the
four power goals, which stay open after three attempts
(``signoff/pending``, ``21_power_attempts_2_3.rst``,
``22_top_power_attempts.rst``). Release 1.5 is therefore not signed off at
its goals; release 1.4 (``17_release_1_4.rst``) is the last release signed
off whole.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=10`` in a
clean clone of commit 1c2ff4b, sign-off command 1.6d, built both levels
from the RTL to GDS in ``build/1g35`` and ended ``signoff: 21 passed, 0
failed of 21 steps`` in 47 minutes 58 s. Its final DEFs:

- tile ``7186fb311f8317113f115fc99dd1d977c4505dc1295b17145819d9a4460493e4``
- top ``b79e4932a422f06914e0fe7a04dc9484eaa14a1fe68c800b95ff8f9b2aecd9a8``

the same bytes as the layouts measured in the two attempt records. The
verdicts (from the run's log)::

  SIGNOFF OPEN rse_tile-1g35 (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF OPEN rse_tile (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF OPEN bowhead_rse-1g35 (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN bowhead_rse (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``levels`` check is open because it reads the tile's report,
which is OPEN on the tile's goal (``fail rse_tile: ... says OPEN [open:
listed at the block's level]``). The goals' lines::

  fail power_mw: 13.017 (at most 12.58)
  fail power_mw: 11.842 (at most 11.45)
  fail top_own_power_mw: 11.341 (at most 10.44)

and at 813.8 ps ``top_own_power_mw`` 10.327 (at most 9.51). In the whole
run the top's ``power_mw`` is 161.519 mW and ``macro_power_mw``
150.178 mW, so the goal's ``value`` gives the same 11.341 mW as the
``--only power`` runs of the attempts, where the tiles entered
``macro_power_mw`` differently: the formula holds in both.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS / hold at FF (``func``)
     - power_mw
     - IR drop
   * - ``rse_tile-1g35``
     - +18.4 / +5.4 ps
     - 13.017
     - 0.41%
   * - ``rse_tile``
     - +92.4 / +5.4 ps
     - 11.842
     - 0.38%
   * - ``bowhead_rse-1g35``
     - +21.0 / +8.3 ps
     - 161.519 (own 11.341)
     - 1.62%
   * - ``bowhead_rse``
     - +95.0 / +8.3 ps
     - 147.002 (own 10.327)
     - 1.48%

The project's own steps on the final layouts, all PASS: final targets
(tile utilization 58.8%, 2,656.6 of 4,521.0 um2; SLVT 6.1% of the tile's
cells and 7.9% of the top's; flops behind clock gates 98.5% and 92.0%;
engine 53.8% of the L; channels 12.00 um at most), spare cells (tile 483,
25 groups, 14.84 um; top 1,175, 78 groups, 14.99 um, none in the spine's
mouth), scan shift (4 and 16 chains), flat timing (``func`` setup +12.0 ps
and +86.0 ps, hold +5.7 ps; ``shift`` +325.8 and +5.7 ps), power ratios
(105.796 and 96.248 mW at full load, idle 3.1% and 3.2%, partial 24.0%
and 24.1%), the tile boundary at both grades (least share margin 40.3 ps
at ``lane_en``, least need margin 22.6 ps at ``ray_tx_gain`` at 739.8 ps
and 96.6 ps at 813.8 ps, least hold margin 8.6 ps at ``tap_word``), the
reset check (control outputs known from edge 5), the clock stop check (0
of 1,073,882 gated edges outside their conditions) and the decap sums
(tile 3,140 cells, 4.33 pF at SS; top 6,111 cells, 13.12 pF).
``runs/signoff.csv`` is the run's record.

Release runs
------------

``signoff run signoff/NAME.toml --release`` in the same clone, on the same
layouts, one configuration at a time, each into its own folder under
``build/signoff_release``. A release run allows nothing open, so each
fails on its goals:

- ``rse_tile-1g35``: SIGNOFF FAIL, 28 passed, failed: goals (636 s);
- ``rse_tile``: SIGNOFF FAIL, 28 passed, failed: goals (624 s);
- ``bowhead_rse-1g35``: SIGNOFF FAIL, 28 passed, failed: levels, goals
  (1,104 s);
- ``bowhead_rse``: SIGNOFF FAIL, 28 passed, failed: levels, goals
  (1,164 s).

Every other check passed in each of them.

Worst paths
-----------

``make worst-paths-grades`` in the same clone agreed with sign-off within
0.3 ps at every level, mode and corner:

- tile setup at SS: +18.3 ps at 739.8 ps and +92.3 ps at 813.8 ps, lane
  0's ``accumulate_first`` to ``accumulator_q[30]``;
- tile hold at FF: +5.4 ps, ``ray_tx_gain[68]`` to lane 2's
  ``tx_gain_q[8]``, an input against its budgeted minimum delay;
- top setup at SS: +20.7 ps and +94.7 ps, ``u_phasor.phasor_amplitude[2]``
  to ``u_scale.product_q_low[17]``;
- top hold at FF: +8.3 ps, the trunk's ``g_tile[4].middle_rx_gain[23]`` to
  the return chain's ``stage_tile_4[44]`` (a scan hop);
- ``shift``: tile +5,446.1 ps, top +326.0 ps in setup, the same hold paths.

The spine's mouth
-----------------

``make bowhead_rse-mouth`` on the final top (not measured since 1.1): 281
nets cross the cut at x = 108.648 um (y 113.4 to 125.4 um) after the tree,
105 of them the trunk to six tiles, 28 the return chain, 24 scan hops.
Over the mouth box (x 96.6 to 120.6, y 111.2 to 125.4 um) the router's
own routability check finds 12 crowded places and 41 expected violations
with every net, and none with the 1,709 nets through the mouth alone; the
detailed route ended with 0 violations. 116 of 27,438 routed nets run
over 1.5 times their half perimeter and 10 um longer.

Hand-off
--------

``make handoff THREADS=4`` in the same clone, on the same layouts: the
hand-off check passed its 22 views; every delay table of each level's
views is slower from FF to TT to SS (tile 1,068 tables, top 1,268); each
spare list holds as many cells as its level's final DEF (tile 483, top
1,175); the standalone constraints of ``func`` (739.8 ps), ``func_1g23``
(813.8 ps) and ``shift`` (10 ns) match their grades' limits, and the
project's and the written constraints agree at all 255 ports in all nine
runs (three modes at SS, TT and FF).
