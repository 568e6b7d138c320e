Release 1.6: cfg_tready at the fall of rst_n, the top laid out again, sign-off
==============================================================================

Status: release 1.5's engine with one change at the configuration port.
Every check of sign-off passes at both levels and grades but the four power
goals of release 1.5, which stay open (``signoff/pending``). Release 1.6 is
therefore not signed off at them; release 1.4 (``17_release_1_4.rst``) is
the last release signed off whole.

The fault
---------

Let F be the first rising edge of ``clk`` that samples ``rst_n`` low. In
release 1.5 ``rst_n`` passes the two synchronizer registers, the root and
the branch register, so the hub's registers reset at edge F+4.
``cfg_tready`` was a register on that branch, cleared only at F+4, so it was
still sampled 1 at F+3 and F+4 (and it rose at F+2 when a pass window ended
there). The parser registers an accepted beat and processes it one edge
later: a beat taken at F+3 was processed at F+4, when the parser's reset
wins, and one taken at F+4 never reached the beat register. A configuration
master that is not reset with the engine saw those beats taken and dropped
them, so the word whose last beat they were was never written, and no
packet error was raised, since no beat was left over.

The mend (commit a418fff): ``rse_reset_tree`` gives the synchronizer's
output to the pass control as ``ports_open``, and ``cfg_tready`` is cleared
by it. ``cfg_tready`` is then sampled 0 from edge F+3, and every beat taken
up to F+2 is processed at F+3, before the reset acts. The tap read port has
no handshake; a read sampled from F+2 returns no ``tap_rd_valid``, as
before, and the interface note states it.

The test
--------

The bench's ``reset`` test ends with six more resets (``+test=reset_handshake``
runs them alone). A master that is not reset goes on offering a one-word
packet to ``u_tx_gain`` (bin 0, every field 0x400 from the old word) back to
back through the fall of ``rst_n``: the last beat first offered at each of
F to F+4, and once waiting on a one-ray pass window that ends at F+2
(header at T, low beat at T+1, F = W-2). After each reset a one-ray pass is
published and its taps compared with the model and with the taps of the
same pass before the reset. The test requires ``cfg_tready`` sampled 0 at
F+3 and F+4; a last beat taken before the reset must change every lane of
the published taps; one not taken must stay offered, be taken at edge 8
after the reset as a stray beat that sets ``cfg_status[0]``, and change no
lane. The run count stays at twelve, the design check's limit (a thirteenth
run failed it in CI).

``make sim TEST=reset SEED=7``:

- on the mended RTL: BENCH PASS, 8,498 edges, 9 resets, 1,061 tap words
  checked; last beats taken at F, F+1 and F+2 (written), and at edges 8
  and 9 after the reset in the F+3 and F+4 cases and at edge 8 in the
  window case (stray beats, packet error set); ``cfg_tready`` at F to F+4
  read ``11100`` in the five cases and ``00000`` in the window case;
- on release 1.5's RTL (``rse_pass_control.sv``, ``rse_reset_tree.sv`` and
  ``bowhead_rse.sv`` from 368c4e2, in a scratch copy): BENCH FAIL, last
  beats taken at F to F+4 and F+3 in the window case, with ``cfg_tready``
  ``11111`` and ``00011``, and among the errors::

    scenario did not reach: F+3: last beat taken at F+3, so every lane of tile 0 uses the new transmit gain word (0 of 4 changed)
    scenario did not reach: F+4: last beat taken at F+4, so every lane of tile 6 uses the new transmit gain word (0 of 4 changed)
    scenario did not reach: window: last beat taken at F+3, so every lane of tile 7 uses the new transmit gain word (0 of 4 changed)

The other eleven runs of the sign-off list and ``make clock-stop-check``
pass on the mended RTL. Weaknesses of the test: each case enables one tile
(the transmit word is shared, and all four lanes are checked); ``rst_n``
falls in the half cycle before F in simulation, so a fall at the edge
itself is not exercised; on the mended RTL no case met ``cfg_tready`` low
at F to F+2 outside a window.

Layout
------

The change is in the top alone, and the top's flow takes about six minutes
at eight threads, so the top was laid out again from the new RTL rather
than changed by an ECO on 1.5's routed top. The tile's flow gave 1.5's
final DEF byte for byte (``7186fb31...``). The top's flow, run in the
working build at a418fff and again in the sign-off clone below, gave the
same final DEF both times (``ccecfa9a...``). Its own report: 25,746 cells
(6,554 buffers), setup +15.2 ps at SS and hold +12.6 ps at FF at
739.8 ps.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=10`` in a
clean clone of commit 4fb892c, sign-off command 1.6d, built both levels
from the RTL to GDS in ``build/1g35`` and ended ``signoff: 21 passed, 0
failed of 21 steps`` in 3,566 s. Its final DEFs:

- tile ``7186fb311f8317113f115fc99dd1d977c4505dc1295b17145819d9a4460493e4``
- top ``ccecfa9a27781802f4525066c3d658f866891655e73029e4ca495495db133f88``

The verdicts (from the run's log)::

  SIGNOFF OPEN rse_tile-1g35 (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF OPEN rse_tile (not signed off): 27 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, record
  SIGNOFF OPEN bowhead_rse-1g35 (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN bowhead_rse (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's ``levels`` check reads the tile's report, which is OPEN on the
tile's goal. The goals' lines::

  fail power_mw: 13.017 (at most 12.58)
  fail power_mw: 11.842 (at most 11.45)
  fail top_own_power_mw: 11.256 (at most 10.44)
  fail top_own_power_mw: 10.248 (at most 9.51)

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS / hold at FF (``func``)
     - power_mw
     - IR drop, VDD / VSS
   * - ``rse_tile-1g35``
     - +18.4 / +5.4 ps
     - 13.017
     - 0.36% / 0.41%
   * - ``rse_tile``
     - +92.4 / +5.4 ps
     - 11.842
     - 0.33% / 0.38%
   * - ``bowhead_rse-1g35``
     - +20.8 / +11.5 ps
     - 161.455 (own 11.256)
     - 1.80% / 1.54%
   * - ``bowhead_rse``
     - +94.8 / +11.5 ps
     - 146.941 (own 10.248)
     - 1.64% / 1.40%

Against 1.5 the top's own power fell 0.085 and 0.079 mW, setup moved by
-0.2 ps, hold rose from +8.3 to +11.5 ps and the top's VDD drop rose from
1.62% to 1.80% at 739.8 ps. The tile's figures are 1.5's.

The project's own steps on the final layouts, all PASS: final targets
(tile utilization 58.8%, 2,656.6 of 4,521.0 um2; SLVT 1,105 of 18,036 tile
cells, 6.1%, and 1,492 of 25,731 top cells, 5.8%; flops behind clock gates
98.5% and 92.0%; engine 53.8% of the L; channels 12.00 um at most), spare
cells (tile 483 in 25 groups, 14.84 um; top 1,205, 1,125 gates and 80 ties
in 80 groups, 14.97 um, none in the spine's mouth), scan shift (4 and 16
chains), flat timing (``func`` setup +12.0 ps and +86.0 ps, hold +9.8 ps;
``shift`` +332.9 and +9.8 ps), power ratios (105.689 and 96.148 mW at full
load, idle 3.0% and 3.1%, partial 24.0% at both), the tile boundary at
both grades (least share margin 31.7 ps at ``rst``, least need margin
22.6 ps at ``ray_tx_gain`` at 739.8 ps and 96.6 ps at 813.8 ps, least
hold margin 11.0 ps at ``ray_rx_gain``), the reset check (control outputs
known from edge 5 after ``rst_n`` fell), the clock stop check (0 of
1,375,948 gated edges outside their conditions; the longer ``reset`` run
adds edges) and the decap sums (tile 3,140 cells, 4.33 pF at SS; top 5,052
cells, 10.36 pF). ``runs/signoff.csv`` is the run's record.

Power by group
--------------

``make power-breakdown-1g35 power-breakdown-1g23 THREADS=4`` in the
working build, on the same final DEFs; every sum check passed (groups
against the power report, standard cells against the power ratios, tiles
and top against the engine). The top's own cells, 739.8 | 813.8 ps, mW:

.. list-table::
   :header-rows: 1

   * - group
     - 1.5
     - 1.6
   * - clock tree and gates
     - 3.078 | 2.798
     - 2.992 | 2.720
   * - register clock pins
     - 4.469 | 4.062
     - 4.472 | 4.065
   * - registers, data and outputs
     - 2.899 | 2.636
     - 2.910 | 2.647
   * - combinational logic
     - 4.086 | 3.724
     - 4.069 | 3.707
   * - repair and hold buffers
     - 4.858 | 4.418
     - 4.833 | 4.395
   * - total, spares included
     - 19.398 | 17.647
     - 19.285 | 17.543

One tile: 10.793 | 9.819 mW (1.5: 10.792 | 9.818, on the same tile
layout; the difference in the last digit was not traced).

Release runs
------------

``signoff run signoff/NAME.toml --release -j 10 --out
build/signoff_release/NAME`` in the same clone, on the same layouts, one
configuration at a time. A release run allows nothing open, so each fails
on its goals:

- ``rse_tile-1g35``: SIGNOFF FAIL, 28 passed, failed: goals (362 s);
- ``rse_tile``: SIGNOFF FAIL, 28 passed, failed: goals (337 s);
- ``bowhead_rse-1g35``: SIGNOFF FAIL, 28 passed, failed: levels, goals
  (815 s);
- ``bowhead_rse``: SIGNOFF FAIL, 28 passed, failed: levels, goals
  (794 s).

Every other check passed in each of them.

Worst paths
-----------

``make worst-paths-grades`` in the same clone agreed with sign-off within
0.2 ps at every level, mode and corner:

- tile setup at SS: +18.3 ps at 739.8 ps and +92.3 ps at 813.8 ps; hold
  at FF +5.4 ps (1.5's paths);
- top setup at SS: +20.8 ps and +94.8 ps, ``u_phasor.phasor_amplitude[2]``
  to ``u_scale.product_i_low[24]``;
- top hold at FF: +11.5 ps, ``u_tap_port.tap_bank`` to
  ``u_tap_port.tap_rd_data[1]``;
- ``shift``: tile +5,446.1 ps, top +333.0 ps in setup, the same hold paths.

The spine's mouth was not measured on this layout (``make
bowhead_rse-mouth`` was not run).

Hand-off
--------

``make handoff THREADS=4`` in the same clone, on the same layouts: the
hand-off check passed its 22 views; every delay table of each level's
views is slower from FF to TT to SS (tile 1,068 tables, top 1,268); each
spare list holds as many cells as its level's final DEF (tile 483, top
1,205); the standalone constraints of ``func`` (739.8 ps), ``func_1g23``
(813.8 ps) and ``shift`` (10 ns) match their grades' limits, and the
project's and the written constraints agree at all 255 ports in all nine
runs (three modes at SS, TT and FF).

Pictures: ``make images`` in the working build, on the same final DEFs;
the top's picture changed, the tile's did not.
