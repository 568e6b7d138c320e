Release 1.5, tile power attempts 2 and 3
========================================

Status: the tile's full-load figure at sign-off fell from 13.977 mW
(release 1.4) to 13.017 mW at 739.8 ps and from 12.719 to 11.842 mW at
813.8 ps (6.9%), with setup +18.4 ps and hold +5.4 ps at 739.8 ps: attempt
2, the layout that goes on. Attempt 3 reached 12.849 and 11.690 mW (8.1%)
but was stopped: its RTL change could not be proven equal in the time
given, and with its tile the top missed flat setup and the boundary check.
The goals of 12.58 and 11.45 mW are not met after three attempts and stay
open in ``signoff/pending``.

Every figure below comes from ``signoff run signoff/rse_tile-1g35.toml``
(or ``signoff/rse_tile.toml`` for 813.8 ps) with ``--only power`` and
``--only slack``, each with its own ``--out``, on a layout built by
``make LEVEL=rse_tile rse_tile-final rse_tile-views rse_tile-port-drivers``
in a build folder of its own (4 or 8 threads; the tile's stages give the
same result at 2, 4 and 8 threads, ``20_power_attempt_1.rst``). Attempt
1's committed flow, rebuilt once more at the start of this work, gave the
same figures as before: 12.818 mW, setup -22.4 ps, hold -4.7 ps.

Attempt 2: the repair closes the clock, scan inputs get their hold
-------------------------------------------------------------------

Cause of attempt 1's miss, read in its logs: the placement met the clock
only to -42.5 ps (ideal clocks), and the tree stage's setup repair stopped
at -51 ps and was taken back, its log giving the reason: at the power
price the repair weighed 1% of the period at 2% of area, and "further
steps gained less than they cost". The slack that setup repair and timed
placement gave to power (spend_slack) left the clock missed. Hold at FF
missed on scan inputs (``tap_fields[26]`` to an accumulator's ``SI``)
because the launching register also drives a held port path, so the
repair could not place its buffer there.

Changes (the same power prices otherwise):

- the repair prices a missed period at 20% of area per 1% of period and
  closes every end within reach; no slack is spent on power
  (``tools/hooks/power_prices.tcl``);
- after hold repair on the global routes, every scan input still inside
  the 12 ps hold margin gets a buffer at its own pin
  (``flow/rse_tile/route.tcl``; 21 buffers).

Trials beside it, each one change from the base of attempt 2, judged by
the same two runs at 739.8 ps:

.. list-table::
   :header-rows: 1

   * - trial
     - power_mw
     - setup / hold (ps)
     - kept
   * - a: repair prices as attempt 2, slack still spent on power
     - 13.350
     - +18.5 / -7.0 (``scan_en`` to ``SE`` in ``shift``)
     - no
   * - b: attempt 2 without the scan input buffers
     - 13.017
     - +18.2 / +2.0
     - no: flat timing in the top reads hold 4 to 6 ps worse
   * - e: attempt 2
     - 13.017
     - +18.4 / +5.4
     - base of attempt 3
   * - c: e with synthesis pricing power at twice the area (``-power 2``)
     - 13.097
     - +12.8 / +11.0
     - no
   * - d: e with the layout pricing power at twice the area
     - 13.196
     - +10.6 / +2.9
     - no

Attempt 2 (e): 13.017 mW at 739.8 ps and 11.842 mW at 813.8 ps, setup
+18.4 ps and hold +5.4 ps (at 813.8 ps setup +92.4 ps). Nearest their
limits: setup, lane 0's ``accumulate_first`` to ``accumulator_i[38]``;
hold, ``ray_tx_gain[68]`` to lane 2's ``tx_gain_q[8]``, an input path
against its budgeted minimum delay. Cell area 2,657 um2 (59% by the flow's
count), SLVT 1,105 of 18,036 cells (6.1%), 21 scan input hold buffers. By cell class at sign-off (the run's
``power/instances.tsv``): registers 4.378 mW (internal 3.669), adders and
XOR gates 2.820, other logic 2.273, clock tree 1.172, other buffers and
inverters 1.164, timing repair buffers 0.717, hold buffers 0.269.

Attempt 3: row bits that never change, no longer held (stopped)
---------------------------------------------------------------

The breakdown line: the sign-off run's activity of attempt 2 shows every
data register of the tile toggling 0.3 to 0.5 times a cycle at full load,
but for 114 that never toggle: bits 0 to 5, 7 and 30 of the first product
row, bit 30 of the second and bits 0, 1 and 30 of the third, in both parts
of all four lanes (96 registers), and bits 0 to 5 and 7 of the first and 0
and 1 of the third receive row (18). Synthesis had tied their data pins to
constants (its note FLOW-045: one net to 106 data pins), and each still
drew its clock-pin power: 0.148 mW of the 13.017 mW in sign-off's
per-instance table. No other register of the tile holds at full load (the
tap fields are gated already), so no finer clock gate is called for.

Changes tried (not committed):

- RTL: ``rse_lane`` and ``rse_tile`` held only the row bits that change and
  read the fixed bits as constants; every register boundary and every
  port's cycle stayed.
- Layout: the threshold-class stage made hold buffers LVT on input paths
  more than 5 ps short of the layout's port target (this step is
  committed; on attempt 2's layout it changes no cell).

Figures of the trial layout: 12.849 mW at 739.8 ps (setup +14.7 ps, hold
+10.1 ps; +10.0 ps before the hold buffers' change) and 11.690 mW at
813.8 ps; 2,004 registers instead of 2,122, cell area 2,604 um2.

Why it stopped:

- Proof. The whole tile against the RTL before the change, from reset
  with free registers, every output at every tick: INCONCLUSIVE (exit 2)
  with the registers that no reset sets starting as the checker chooses
  after reset (1,129 s), as fixed values, and coupled; each found the 114
  constant registers of the old RTL but no relation between the others.
  The same job on a copy with bit 6 wrongly marked fixed ended
  NOT-EQUIVALENT in seconds, so the job does detect a wrong mask; an
  undecided proof is not a pass, and the plan asks for a proof before
  layout.
- Its top. Laid with this tile (and an extra full global route after the
  route stage's repair, added after its first route left 101 edges over
  capacity at the spine's east end and 217 router violations), flat setup
  at SS read +9.2 ps (the phasor's stage 1 to 2) and +9.7 ps inside the
  tiles, and ``make tile-boundary`` failed at 739.8 ps: need margin
  19.9 ps at ``ray_tx_gain`` and share margin 19.4 ps at ``tap_word``, both
  under the 20 ps required.

What limits the goal
--------------------

Of attempt 2's figure, the registers draw a third (4.378 mW), and 744 of
the 2,122 hold the lanes' product rows, toggling 0.4 times a cycle: a
register boundary of the plan. The combinational logic is the
multipliers' carry-save rows and adders at random data. Threshold classes
are already swapped wherever 15 ps remain. The constant row registers
(0.148 mW) are the one saving found that the plan allows; with them the
tile would still be 0.27 mW over 12.58 mW. The goal stays open in
``signoff/pending`` with attempt 2's figure.
