Release 1.1: sign-off with spare cells and the mouth change
==========================================================

Release 1.1 lays both levels out again with spare cells in their base layers
(``doc/specification.rst``, section "Spare cells") and with two register
groups of the top moved off the spine's mouth (``runs/11_spine_mouth.rst``).
The RTL, bench, constraints, outline, pins and modes are those of 1.0.

``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran in a clean clone
of commit eb1314c, which built both levels from the RTL to GDS. It ended
``signoff: 14 passed, 0 failed`` in 55 minutes. The final DEFs equal bit for
bit those of an experiment build of the same commit:

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, sha256
   * - ``rse_tile``
     - ``896e3bf92c21eafc9db2c88698121ca5dc2ba3bc6fde55f2019f65f2eaec3154``
   * - ``bowhead_rse``
     - ``4f5d50575087fbeca0490daf32889e982845325b6af0ff35bd9fa16113d3c6b2``

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS rse_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bowhead_rse: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.0
     - tile 1.1
     - top 1.0
     - top 1.1
   * - setup at SS, hold at FF
     - +38.0, +14.7 ps
     - +35.0, +12.4 ps
     - +32.8, +9.6 ps
     - +36.4, +10.6 ps
   * - die area (goal)
     - 4,852.2 um2
     - 4,852.2 um2
     - 82,451.0 um2
     - 82,451.0 um2
   * - standard-cell area
     - 2,553.3 um2
     - 2,605.0 um2
     - 3,382.5 um2
     - 3,614.7 um2
   * - cells placed
     - 16,884
     - 17,318
     - 23,392
     - 25,950
   * - static IR drop, VDD and VSS
     - 0.378%, 0.347%
     - 0.398%, 0.387%
     - 1.345%, 1.216%
     - 1.222%, 1.146%
   * - power in sign-off's window
     - 12.19 mW
     - 12.17 mW
     - 149.28 mW
     - 149.51 mW
   * - worst slew at SS (limit 0.32 ns)
     - not recorded
     - 0.199 ns
     - 0.251 ns
     - 0.297 ns (``_23659_/B1``)
   * - wire length
     - 77,466 um
     - 77,694 um
     - 353,853 um
     - 456,902 um
   * - mutants caught, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The top's wire grew by 29%: the two groups in the strip north of the west
row reach it on M7 over the tiles, and M7 now carries 106,784 um of the
top's wire. The top gained 2,558 placed cells: 1,250 spare cells and ties,
and 1,308 others, most of them repair buffers on the longer hops. Its worst slew at SS
is 0.297 ns, against 0.251 ns at 1.0, closer to the 0.32 ns limit.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - 1.0
     - 1.1
   * - utilization, tile (58% +- 3)
     - 57.1%
     - 58.3%
   * - utilization, engine over the L (52% +- 3)
     - 52.4%
     - 53.4%
   * - SLVT share, tile and top (at most 25%)
     - 5.7%, 8.4%
     - 5.5%, 7.5%
   * - flops behind clock gates (at least 90%)
     - 98.5%, 92.0%
     - 98.5%, 92.0%
   * - widest channel (at most 12 um)
     - 12.00 um
     - 12.00 um
   * - spare cells, every item (``LEVEL-spares``)
     - none
     - pass at both levels
   * - scan shift, 4 and 16 chains
     - pass
     - pass
   * - flat timing, func setup / hold
     - +24.6 / +9.3 ps
     - +29.0 / +10.8 ps
   * - flat timing, shift setup / hold
     - +333.9 / +9.3 ps
     - +334.7 / +10.8 ps
   * - reset check
     - pass
     - pass
   * - standard-cell power, full load; idle and partial load
     - 97.73 mW; 3.2%, 23.8%
     - 98.36 mW; 3.1%, 23.9%
   * - decap cells, tile and top's own rows
     - 3,267 and 5,181
     - 3,209 and 5,758

Worst paths
-----------

``make -j2 worst-paths`` on the same layouts and sign-off's parasitics
(``runs/08_worst_paths.rst`` gives the method):

.. list-table::
   :header-rows: 1

   * - level, check
     - worst by the flow's timer
     - sign-off
     - worst path
   * - tile, setup at SS
     - +34.5 ps
     - +35.0 ps
     - ``g_lane[3].u_lane.operand_t_i[3]`` to ``product_rows_imag[49]``,
       the Booth digit register's fan-out, as at 1.0
   * - tile, hold at FF
     - +12.2 ps
     - +12.4 ps
     - ``ray_tx_gain[22]`` to ``g_lane[0].u_lane.tx_gain_q[10]``
   * - top, setup at SS
     - +35.9 ps
     - +36.4 ps
     - the phasor's CORDIC stage 1 to stage 2 (``g_stage[1].x[0]`` to
       ``g_stage[2].y[12]``), as at 1.0
   * - top, hold at FF
     - +10.6 ps
     - +10.6 ps
     - ``u_ray_flags.pass_clusters[4]`` to ``u_phasor.g_stage[6].g_angle.z[5]``

The top's timers now agree within 0.5 ps at setup; at 1.0 the flow's timer
read 2.0 ps below sign-off on one AO32 arc, which is no longer on the worst
path.

Tap paths for release 1.2
-------------------------

``make tap-paths`` on the 1.1 tile, at SS on sign-off's parasitics, gives
the worst setup slack of each tap field (ps):

.. list-table::
   :header-rows: 1

   * - lane
     - field
     - accumulator to tap word register
     - logic levels
     - tap word register to ``tap_word`` port
   * - 0
     - I, Q
     - 168.2, 149.5
     - 13, 15
     - 374.0, 370.3
   * - 1
     - I, Q
     - 171.5, 182.0
     - 10, 11
     - 418.0, 423.6
   * - 2
     - I, Q
     - 175.8, 237.4
     - 17, 10
     - 385.8, 383.9
   * - 3
     - I, Q
     - 183.5, 146.6
     - 15, 15
     - 412.3, 398.8

Every worst rounding path starts at bit 15 of an accumulator and ends on a
tap word register; the least slack is 146.6 ps (lane 3, Q). From the tap
word registers to the ports the least is 370.3 ps, against the port budget
of 162.8 ps that the output delay already takes. Four levels of spare gates
and their wires fit after the register with room to spare; before it they
would use most of the 146.6 ps, with no way to resize the gates. The
numbers are the tile's own: at the top the tile's outputs also feed the
return chain, whose stages for ``u_tile_5`` and ``u_tile_6`` now stand in
the north strip.

Release runs and hand-off
-------------------------

In the same clone, on the same layouts:

.. code-block:: text

   SIGNOFF PASS rse_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bowhead_rse: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   handoff check: 18 views PASS
   handoff spares bowhead_rse: 1250 listed, 1250 in 5_final.def PASS
   handoff spares rse_tile: 468 listed, 468 in 5_final.def PASS
   notch test: PASS

Not run or not shown
--------------------

- The goal for the spine's mouth is not shown (``runs/11_spine_mouth.rst``).
- The memories' views are typical-only, as in 1.0, so the figures that rest
  on them are estimates.
