Release 1.5, the top's own power and the engine
===============================================

Status: the top's own cells fell by 2.2% in sign-off's figure and 2.0% in
the power ratios' breakdown; the goal of 10% is not met after three
attempts and stays open in ``signoff/pending``. The engine's standard cells
fell 6.2% at both grades, short of the 101.5 and 92.4 mW targets. All
layouts below are laid on the tile of attempt 2
(``21_power_attempts_2_3.rst``); with attempt 1's tile, which misses its
own setup, the top's ECO stage ended at -167.8 ps and that top was not
measured further.

How the top is measured
-----------------------

- Sign-off's figure: ``signoff run signoff/bowhead_rse-1g35.toml`` (and
  ``signoff/bowhead_rse.toml``) with ``--only power``, after the tile's
  runs with ``--only power`` into ``build/signoff/rse_tile-1g35`` and
  ``build/signoff/rse_tile``, which the top's power check reads. The top's
  own figure is ``power_mw - macro_power_mw``, the ``value`` of the goal.
- Release 1.4's figure: its layouts built again in a build folder of their
  own from f4de866 (``make bowhead_rse-gds THREADS=4``), the tile's runs
  giving 13.977 and 12.719 mW, its recorded figures to the last digit. The
  top then gave ``power_mw`` 57.672 and ``macro_power_mw`` 46.071 mW at
  739.8 ps (own cells 11.601 mW) and 52.533 and 41.965 mW at 813.8 ps
  (10.569 mW). The goals, 10% lower, are 10.44 and 9.51 mW. The goals first
  written (34.58 and 29.95 mW) rested on 1.4's ``power_mw`` of 169.489 mW
  from the whole sign-off run less the macros as the record counted them;
  no report of ``macro_power_mw`` had been read, and the rebuilt layouts
  show that formula does not give the top's own cells.
- The breakdown: ``make power-breakdown-GRADE`` after
  ``make power-ratios-GRADE`` (``18_power_breakdown_1_4.rst``), each run's
  three checks passing.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - layout
     - own cells, sign-off (739.8 / 813.8 ps)
     - own cells, breakdown (739.8 ps)
     - timing
     - kept
   * - 1.4, rebuilt
     - 11.601 / 10.569 mW
     - 19.784 mW
     - as released
     - baseline
   * - 1: the committed top flow on the new tile
     - not run
     - 19.877 mW
     - layout setup +34.3 ps, hold +5.7 ps; 7,034 buffers (1.4: 8,897)
     - base
   * - 2: threshold-class stage after the ECO stage, 15 ps kept
     - 11.325 / 10.312 mW
     - 19.370 mW
     - sign-off setup +9.7 ps at 739.8 ps (the return chain's hop from
       stage 6 to stage 0), flat +12.0 / +5.7 ps, boundary PASS
     - no: setup under +10 ps
   * - 3: as 2, with the tree's leaves at a 70 ps slew
     - not run
     - 19.008 mW
     - layout setup +5.5 ps, 7,415 buffers; the tree's latency 248 to
       455 ps
     - no: setup
   * - 2 with 20 ps kept
     - 11.336 / 10.323 mW
     - 19.389 mW
     - sign-off setup +9.7 ps, the same path
     - no
   * - 2 with paths under 30 ps made LVT (486 cells; final)
     - 11.341 / 10.327 mW
     - 19.398 mW
     - sign-off setup +21.0 ps and hold +8.3 ps at 739.8 ps, +95.0 ps at
       813.8 ps; flat +12.0 / +5.7 ps; boundary PASS at both grades
     - yes

Attempt 2 answers the breakdown's 7.41 mW of the top's own cells in LVT
(4.65 mW) and SLVT (2.76 mW) at full load: 3,579 cells became RVT. The
2,555 cells between tile pins and the top's registers keep their class,
for the tile's port budgets (PW-5); ``make tile-boundary`` passed at both
grades after it. The return chain's hop read +9.7 ps in sign-off's
extraction where the layout read over 20 ps, with or without the swaps
(keeping 20 ps changed nothing on it): a long wire behind a weak register
and a hold-buffer cell used as a repeater. The final stage makes the RVT
cells on every path under 30 ps LVT, hold permitting.

Attempt 3 answers the breakdown's 3.05 mW of the top's clock tree: at a
70 ps leaf slew the tree's latency spread from 248 to 455 ps and the layout
ended at +5.5 ps, below the +10 ps floor, so it was not taken further.

Final figures (739.8 ps, full load, power ratios' breakdown), in mW:

.. list-table::
   :header-rows: 1

   * - group
     - top's own, 1.4
     - top's own, 1.5
     - one tile, 1.4
     - one tile, 1.5
   * - clock tree buffers and inverters
     - 3.286
     - 3.052
     - 1.012
     - 0.980
   * - clock gates
     - 0.024
     - 0.026
     - 0.008
     - 0.008
   * - register clock pins
     - 4.484
     - 4.469
     - 1.955
     - 1.965
   * - registers, data and outputs
     - 2.834
     - 2.899
     - 1.714
     - 1.681
   * - combinational logic
     - 4.009
     - 4.086
     - 5.696
     - 5.175
   * - repair and hold buffers
     - 5.138
     - 4.858
     - 1.227
     - 0.979
   * - spares
     - 0.009
     - 0.009
     - 0.004
     - 0.004
   * - total
     - 19.784
     - 19.398
     - 11.616
     - 10.792

At 813.8 ps the top's own cells came to 17.647 mW (1.4: 18.003) and a tile
to 9.818 mW (1.4: 10.571). The engine's standard cells:
105.796 mW at 739.8 ps (1.4: 112.793; target 101.5) and 96.248 mW at
813.8 ps (1.4: 102.645; target 92.4). Idle 3.1% and 3.2% of full load,
partial load 24.0% and 24.1% (limits 15% and 35%).

What limits the goal
--------------------

The top's own cells are two thirds registers' clock pins, the tree and the
trunk's repeaters, which the full-load run clocks and toggles every cycle;
the repair buffers' 4.86 mW are 3.73 mW of switching on the long trunk and
return wires. Threshold classes are worth 2.5%; the tree and the
repeaters' count are set by the floorplan and the port budgets, which this
release keeps. The activity has no cell delays, so glitches are not
counted (PW-4), and leakage is about 1% of every figure (PW-5).
