Power breakdown of release 1.4
==============================

Release 1.5 recovers power on release 1.4's engine, so we first split 1.4's
standard-cell power into groups and units. ``make power-breakdown`` reads
each of the power ratios' bench runs (full load, idle, partial load) exactly
as ``make power-ratios-GRADE`` does: the same final netlists and SPEFs of
both levels, the SS Liberty, the grade's functional SDC and the run's SAIF,
through the shared ``scripts/power_setup.tcl``. ``scripts/power_breakdown.tcl``
writes the power of every cell, the toggle rate and capacitance of every
cell output, and each register's clock-pin power; ``scripts/power_breakdown.py``
groups them. All figures below come from one run on release 1.4's final
layouts (the signed-off layouts of the clean clone, read in place, with the
power ratios' SAIF and logs of that clone), in a build folder of its own::

  make -j4 BUILD=<breakdown folder> THREADS=1 POWER_BREAKDOWN_AFTER= power-breakdown
  make BUILD=<breakdown folder> POWER_BREAKDOWN_SIGNOFF_rse_tile_1g35=<sign-off run>/rse_tile-1g35/power/instances.tsv breakdown-signoff-tile-1g35
  make BUILD=<breakdown folder> POWER_BREAKDOWN_SIGNOFF_rse_tile_1g23=<sign-off run>/rse_tile/power/instances.tsv breakdown-signoff-tile-1g23
  make BUILD=<breakdown folder> THREADS=1 power-breakdown-cases

``POWER_BREAKDOWN_AFTER=`` (empty) reads the existing power ratios' results
instead of running the benches again; ``make -n`` showed no layout stage in
the plan. The six sessions took 1 min 48 s in all. Every run passed its
three checks, for example at 739.8 ps::

  check workload: groups add up to 139.912 mW against report_power's total 139.912 mW (0.0000%) PASS
  check workload: standard cells 112.793 mW against the power ratios' 112.793 mW (0.0000%) PASS
  check workload: eight tiles 93.009 mW and the top's own cells 19.784 mW make the engine's 112.793 mW PASS
  check idle: standard cells 3.943 mW against the power ratios' 3.943 mW (0.0001%) PASS
  check partial: standard cells 27.179 mW against the power ratios' 27.179 mW (0.0000%) PASS

and at 813.8 ps the standard cells came to 102.644, 3.798 and 24.842 mW
against the power ratios' 102.645, 3.798 and 24.842 mW. The report that the
groups add up to (full load, 739.8 ps)::

  Group                    Internal    Switching      Leakage        Total
  Sequential           3.088425e-02 5.679105e-03 1.219042e-04 3.668526e-02  26.2%
  Combinational        2.773619e-02 3.575076e-02 1.148458e-03 6.463540e-02  46.2%
  Clock                4.527139e-03 6.908938e-03 3.592481e-05 1.147200e-02   8.2%
  Macro                2.548818e-02 7.292562e-04 9.023000e-04 2.711974e-02  19.4%
  Total                8.863576e-02 4.906806e-02 2.208587e-03 1.399124e-01 100.0%

Factoring the reading into ``scripts/power_setup.tcl`` left the power
ratios unchanged: ``scripts/power_ratios.tcl`` on the same inputs wrote
``workload 112.79265999999998 27.11974 97.58136864391574``, the clean
clone's line digit for digit.

How cells are grouped
---------------------

- Clock network: every buffer, inverter and clock gate behind a register's,
  clock gate's or memory's clock pin, traced backwards from those pins.
- Register clock pins: the internal power left in each register in a second
  report in which its data, scan and enable inputs and its outputs are held
  at their duty with no toggles. The rest of a register's power is in
  "registers, data and outputs".
- Repair and hold buffers, by name: ``rebuffer`` (the timing repair's
  buffers), ``hold`` (hold repair), ``input`` and ``output`` (port
  buffers), ``max_length`` (long-wire repair), ``load_slew`` (slew,
  capacitance and fan-out repair), ``split`` (load splitting, none in 1.4),
  ``remap`` (gates that the timing repair restructured, logic rather than
  buffers), ``eco_slew`` and ``route_slew`` (the top's ECO and routing
  stages), ``scan_enable_buffer`` and ``tile_scan_enable`` (scan enable
  trees), ``scan_out_buffer``.
- Spare cells (``spare_g*``), and combinational logic for the rest.

Leakage is a column in every group. A unit is the set of registers named
in the table below, plus every cell in the backward cone of those
registers' D and SI pins, traced through combinational cells to registers,
ports, memories and the other level. A cell in the cones of several units
is split evenly between them. Scan enable cones are the scan unit, clock
gate enables the control unit, and memory inputs belong to the tap return
(tap buffers), configuration (write data and write enable of the tables)
or ray and gain fetch (the tables' other inputs). The top's cones end at
the tile pins, where ``ray_*`` pins belong to the trunk, ``lane_en`` and
``rst`` to control and the scan pins to scan.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - registers
   * - tile
     - receive multiply
     - ``phasor_*``, ``rx_gain_*``, ``rx_rows_*``, ``rx_product_*``
   * - tile
     - lane k operands
     - ``g_lane[k].u_lane.tx_gain_*``, ``operand_*`` (the Booth recoding)
   * - tile
     - lane k rows
     - ``product_rows_*`` (operand to carry-save rows)
   * - tile
     - lane k product
     - ``lane_product_*`` (rows to the carry-propagate sum)
   * - tile
     - lane k accumulator
     - ``accumulator_*``, ``accumulate_valid``, ``accumulate_first``
   * - tile
     - tap word and output
     - ``tap_fields``, ``tap_valid``, the cells driving ``tap_word``
   * - tile
     - control
     - ``stage_*``, the gate enables
   * - top
     - phasor stages, scale, trunk and repeaters
     - ``u_ray_path.u_phasor``, ``u_scale``, ``u_trunk``
   * - top
     - ray and gain fetch
     - ``u_ray_fetch``, ``u_gain_fetch``, ``u_sequencer``
   * - top
     - tap return
     - ``u_return_chain``, ``u_tap_writer``, ``u_tap_port``
   * - top
     - configuration
     - ``u_cfg_parser``, ``u_cfg_registers``
   * - top
     - control
     - ``u_pass_control``, ``u_ray_flags``, ``u_cluster_rule``,
       ``pipe_enable``, ``u_reset_tree``, ``tile_clock``

The tile by group
-----------------

One tile (``u_tile_0``) in the engine run, in mW:

.. list-table::
   :header-rows: 1

   * - grade, run
     - clock tree
     - clock gates
     - register clock pins
     - registers
     - logic
     - repair buffers
     - spares
     - of it leakage
     - total
   * - 1g35 workload
     - 1.012
     - 0.008
     - 1.955
     - 1.714
     - 5.696
     - 1.227
     - 0.004
     - 0.137
     - 11.616
   * - 1g35 idle
     - 0.006
     - 0.000
     - 0.000
     - 0.012
     - 0.173
     - 0.053
     - 0.004
     - 0.249
     - 0.249
   * - 1g35 partial
     - 0.330
     - 0.003
     - 0.597
     - 0.545
     - 1.780
     - 0.482
     - 0.004
     - 0.156
     - 3.742
   * - 1g23 workload
     - 0.920
     - 0.007
     - 1.777
     - 1.559
     - 5.186
     - 1.118
     - 0.004
     - 0.137
     - 10.571
   * - 1g23 idle
     - 0.006
     - 0.000
     - 0.000
     - 0.012
     - 0.173
     - 0.053
     - 0.004
     - 0.249
     - 0.249
   * - 1g23 partial
     - 0.300
     - 0.003
     - 0.543
     - 0.497
     - 1.627
     - 0.441
     - 0.004
     - 0.156
     - 3.416

At full load and 739.8 ps the tile's 11.616 mW is 6.548 mW internal,
4.931 mW switching and 0.137 mW leakage. The clock takes 2.975 mW (26%):
1.012 mW in the tree, 0.008 mW in the six gates and 1.955 mW in the
registers' clock pins. The repair buffers take 1.227 mW, of which
the eight tiles' ``rebuffer`` cells are 6.151 mW, ``hold`` 1.797 mW,
``input`` 1.031 mW and ``remap`` 0.755 mW (eight tiles, 9.842 mW in all).
An idle tile draws only leakage (0.249 mW, more than its 0.137 mW at full
load, since leakage depends on the held states), because its clock is
stopped.

The tile by unit
----------------

``u_tile_0`` at full load, 739.8 ps (mW; C x rate is the sum over the
unit's output nets of capacitance times toggle rate in fF/ns, toggles per
cycle the mean over its outputs, a free clock being 2):

.. list-table::
   :header-rows: 1

   * - unit
     - internal
     - switching
     - leakage
     - total
     - C x rate
     - toggles per cycle
     - C (pF)
   * - receive multiply
     - 0.951
     - 0.777
     - 0.023
     - 1.750
     - 3913.5
     - 0.3650
     - 7.951
   * - lane 0 rows
     - 0.693
     - 0.608
     - 0.013
     - 1.314
     - 3062.0
     - 0.3718
     - 6.012
   * - lane 2 rows
     - 0.697
     - 0.599
     - 0.014
     - 1.309
     - 3017.1
     - 0.3723
     - 5.892
   * - lane 3 rows
     - 0.689
     - 0.586
     - 0.014
     - 1.289
     - 2952.5
     - 0.3702
     - 5.810
   * - lane 1 rows
     - 0.694
     - 0.580
     - 0.013
     - 1.287
     - 2921.8
     - 0.3766
     - 5.662
   * - clock
     - 0.391
     - 0.626
     - 0.003
     - 1.020
     - 3153.0
     - 1.5497
     - 1.507
   * - lane 1 accumulator
     - 0.213
     - 0.105
     - 0.004
     - 0.322
     - 529.8
     - 0.3184
     - 1.432
   * - lane 3 accumulator
     - 0.213
     - 0.103
     - 0.005
     - 0.321
     - 518.6
     - 0.3136
     - 1.424
   * - lane 0 accumulator
     - 0.208
     - 0.104
     - 0.004
     - 0.317
     - 526.6
     - 0.3173
     - 1.435
   * - lane 2 accumulator
     - 0.207
     - 0.105
     - 0.004
     - 0.316
     - 531.1
     - 0.3135
     - 1.437
   * - lane 1 operands
     - 0.186
     - 0.097
     - 0.001
     - 0.284
     - 489.4
     - 0.3960
     - 0.910
   * - lane 2 operands
     - 0.202
     - 0.080
     - 0.002
     - 0.284
     - 403.8
     - 0.3904
     - 0.761
   * - lane 3 operands
     - 0.185
     - 0.086
     - 0.001
     - 0.273
     - 435.6
     - 0.3819
     - 0.831
   * - lane 0 product
     - 0.181
     - 0.087
     - 0.005
     - 0.272
     - 437.0
     - 0.3515
     - 0.893
   * - lane 0 operands
     - 0.199
     - 0.070
     - 0.002
     - 0.271
     - 355.2
     - 0.3871
     - 0.672
   * - lane 1 product
     - 0.176
     - 0.088
     - 0.005
     - 0.269
     - 445.5
     - 0.3487
     - 0.907
   * - lane 2 product
     - 0.175
     - 0.082
     - 0.005
     - 0.262
     - 412.7
     - 0.3419
     - 0.862
   * - lane 3 product
     - 0.172
     - 0.078
     - 0.004
     - 0.254
     - 390.9
     - 0.3462
     - 0.811
   * - tap word and output
     - 0.087
     - 0.068
     - 0.011
     - 0.166
     - 343.9
     - 0.1135
     - 2.608
   * - control
     - 0.029
     - 0.001
     - 0.000
     - 0.031
     - 7.4
     - 0.0534
     - 0.166
   * - spare cells
     - 0.000
     - 0.000
     - 0.004
     - 0.004
     - 0.0
     - 0.0000
     - 1.354
   * - scan
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
     - 0.0000
     - 2.638
   * - no load
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.8
     - 0.0196
     - 0.032

The four lanes are alike (1.29 to 1.31 mW of rows, 0.25 to 0.27 mW of
product, about 0.32 mW of accumulator and 0.27 to 0.28 mW of operands), so
one lane draws about 2.2 mW and the four about 8.7 mW of the 11.6 mW. The
carry-save rows stage is the largest unit after the receive multiply: its
outputs toggle 0.37 times a cycle on 5.8 to 6.0 pF a lane. The sum over all
eight tiles, divided by eight, is within 0.01 mW of ``u_tile_0`` in every
unit (``summary.txt``).

The top's own cells
-------------------

The engine's standard cells less the eight tiles, in mW:

.. list-table::
   :header-rows: 1

   * - grade, run
     - clock tree
     - clock gates
     - register clock pins
     - registers
     - logic
     - repair buffers
     - spares
     - of it leakage
     - total
   * - 1g35 workload
     - 3.286
     - 0.024
     - 4.484
     - 2.834
     - 4.009
     - 5.138
     - 0.009
     - 0.219
     - 19.784
   * - 1g35 idle
     - 0.788
     - 0.006
     - 0.475
     - 0.143
     - 0.261
     - 0.274
     - 0.009
     - 0.358
     - 1.956
   * - 1g35 partial
     - 2.048
     - 0.015
     - 2.613
     - 1.462
     - 2.077
     - 2.619
     - 0.009
     - 0.240
     - 10.844
   * - 1g23 workload
     - 2.988
     - 0.022
     - 4.076
     - 2.578
     - 3.655
     - 4.675
     - 0.009
     - 0.219
     - 18.003
   * - 1g23 idle
     - 0.718
     - 0.006
     - 0.432
     - 0.132
     - 0.257
     - 0.257
     - 0.009
     - 0.358
     - 1.811
   * - 1g23 partial
     - 1.863
     - 0.014
     - 2.376
     - 1.332
     - 1.901
     - 2.387
     - 0.009
     - 0.240
     - 9.881

The top's own cells draw 19.784 mW at 739.8 ps and 18.003 mW at 813.8 ps
at full load, well above the 11.6 mW that the plan estimated from
sign-off's figures. Their 10% targets would be 17.81 and 16.20 mW. The
clock takes 7.79 mW of the 19.78 (tree 3.286, register clock pins 4.484),
the repair buffers 5.138 mW, of which ``rebuffer`` cells are 4.411 mW.

By unit at full load, 739.8 ps:

.. list-table::
   :header-rows: 1

   * - unit
     - internal
     - switching
     - leakage
     - total
     - C x rate
     - toggles per cycle
     - C (pF)
   * - trunk and repeaters
     - 2.928
     - 3.809
     - 0.027
     - 6.763
     - 19192.5
     - 0.3893
     - 35.969
   * - phasor stages
     - 2.486
     - 1.382
     - 0.116
     - 3.984
     - 6965.8
     - 0.3242
     - 15.203
   * - clock
     - 1.398
     - 1.903
     - 0.010
     - 3.311
     - 9590.2
     - 1.6876
     - 4.251
   * - tap return
     - 1.760
     - 0.767
     - 0.014
     - 2.541
     - 3862.5
     - 0.1160
     - 26.031
   * - ray and gain fetch
     - 1.085
     - 0.400
     - 0.006
     - 1.491
     - 2015.2
     - 0.2945
     - 4.784
   * - scale
     - 0.560
     - 0.391
     - 0.021
     - 0.972
     - 1968.9
     - 0.3558
     - 4.118
   * - configuration
     - 0.201
     - 0.161
     - 0.005
     - 0.366
     - 810.7
     - 0.0850
     - 9.603
   * - control
     - 0.297
     - 0.023
     - 0.006
     - 0.325
     - 114.1
     - 0.0662
     - 2.453
   * - scan
     - 0.003
     - 0.013
     - 0.006
     - 0.021
     - 63.3
     - 0.0028
     - 9.069
   * - spare cells
     - 0.000
     - 0.000
     - 0.009
     - 0.009
     - 0.0
     - 0.0000
     - 3.169
   * - no load
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.9
     - 0.0109
     - 0.138

The trunk and its repeaters (6.763 mW, 36 pF at 0.39 toggles a cycle) are
the top's largest unit, followed by the phasor stages and the clock.

Largest cells
-------------

At full load and 739.8 ps the twenty largest cells of the tile and of the
top are all clock tree buffers (instance, cell, mW, toggles per cycle,
output capacitance in fF):

Tile (``u_tile_0``)::

   u_tile_0/clkbuf_0__02124_                        BUFx12_L   0.017 1.6427 27.33
   u_tile_0/clkbuf_0__02125_                        BUFx12_L   0.017 1.6427 26.96
   u_tile_0/clkbuf_leaf_3__02127_                   BUFx12_L   0.016 1.6427 25.72
   u_tile_0/clkbuf_leaf_0__02127_                   BUFx12_L   0.016 1.6427 25.60
   u_tile_0/clkbuf_leaf_2__02127_                   BUFx12_L   0.016 1.6427 25.32
   u_tile_0/clkbuf_leaf_8__02127_                   BUFx12_L   0.016 1.6427 25.15
   u_tile_0/clkbuf_leaf_9__02127_                   BUFx12_L   0.016 1.6427 25.06
   u_tile_0/clkbuf_leaf_1__02127_                   BUFx12_L   0.016 1.6427 25.04
   u_tile_0/clkbuf_leaf_5__02127_                   BUFx12_L   0.016 1.6427 25.00
   u_tile_0/clkbuf_leaf_6__02127_                   BUFx12_L   0.016 1.6427 24.95
   u_tile_0/clkbuf_leaf_7__02127_                   BUFx12_L   0.016 1.6427 24.75
   u_tile_0/clkbuf_leaf_8__02124_                   BUFx12_L   0.016 1.6427 24.13
   u_tile_0/clkbuf_leaf_4__02127_                   BUFx12_L   0.016 1.6427 24.05
   u_tile_0/clkbuf_leaf_5__02124_                   BUFx12_L   0.016 1.6427 23.57
   u_tile_0/clkbuf_leaf_6__02124_                   BUFx12_L   0.015 1.6427 22.62
   u_tile_0/clkbuf_leaf_7__02124_                   BUFx12_L   0.015 1.6427 21.56
   u_tile_0/clkbuf_leaf_0__02124_                   BUFx12_L   0.015 1.6427 21.52
   u_tile_0/clkbuf_leaf_10__02124_                  BUFx12_L   0.015 1.6427 21.29
   u_tile_0/clkbuf_0__02127_                        BUFx12_L   0.014 1.6427 21.06
   u_tile_0/clkbuf_leaf_2__02124_                   BUFx12_L   0.014 1.6427 20.80

Top::

   clkbuf_leaf_1_clk                                BUFx12_L   0.025 2.0000 34.49
   clkbuf_1_0__f_clk                                BUFx12_L   0.021 2.0000 27.14
   clkbuf_leaf_0_clk                                BUFx12_L   0.019 2.0000 24.05
   clkbuf_0__06637_                                 BUFx12_L   0.018 1.7477 26.46
   clkbuf_7_4__f_clk                                BUFx8_L    0.018 2.0000 25.38
   clkbuf_leaf_6_clk                                BUFx12_L   0.018 2.0000 21.50
   clkbuf_0__06645_                                 BUFx12_L   0.017 1.6777 26.68
   clkbuf_8_0__f_clk                                BUFx8_L    0.017 2.0000 23.92
   clkbuf_4_0__f__06642_                            BUFx12_L   0.017 1.6395 26.79
   clkbuf_3_2__f__06637_                            BUFx12_L   0.016 1.7477 23.40
   clkbuf_0_clk                                     BUFx12_L   0.016 2.0000 18.52
   clkbuf_leaf_5__06645_                            BUFx12_L   0.016 1.6777 24.09
   clkbuf_0__06635_                                 BUFx12_L   0.016 1.7477 22.49
   clkbuf_3_0__f__06637_                            BUFx12_L   0.016 1.7477 22.14
   clkbuf_u_rx_gain_hi.u_mem                        BUFx4_L    0.016 2.0000 25.29
   clkbuf_u_tap_0.u_mem                             BUFx4_L    0.016 2.0000 25.26
   clkbuf_u_tap_1.u_mem                             BUFx4_L    0.016 2.0000 25.26
   clkbuf_u_ray_odd.u_mem                           BUFx4_L    0.016 2.0000 25.27
   clkbuf_u_ray_even.u_mem                          BUFx4_L    0.016 2.0000 25.25
   clkbuf_u_tx_gain.u_mem                           BUFx4_L    0.016 2.0000 25.22

Sign-off's tile figure
----------------------

Sign-off's power check of the tile bench (``rse_tile-1g35`` and
``rse_tile``) gives 13.977 mW and 12.719 mW. Its own per-instance table of
that run, split by the same groups, each cell taking its group and units
from ``u_tile_0`` of the engine run (mW)::

  sign-off, 739.8 ps                    internal switching  leakage    total
  clock tree buffers and inverters         0.466     0.731    0.003    1.200
  clock gates                              0.006     0.003    0.000    0.009
  registers, data and outputs              3.698     0.693    0.012    4.403
  combinational logic                      3.306     3.483    0.085    6.875
  repair and hold buffers                  0.472     0.985    0.029    1.486
  spare cells                              0.000     0.000    0.004    0.004
  standard cells                           7.947     5.896    0.134   13.977

  sign-off, 813.8 ps
  clock tree buffers and inverters         0.423     0.665    0.003    1.091
  clock gates                              0.005     0.003    0.000    0.008
  registers, data and outputs              3.362     0.630    0.012    4.004
  combinational logic                      3.006     3.167    0.085    6.258
  repair and hold buffers                  0.429     0.895    0.029    1.353
  spare cells                              0.000     0.000    0.004    0.004
  standard cells                           7.224     5.360    0.134   12.719

Sign-off's table does not separate the registers' clock pins. Taking each
register's clock-pin share of its internal power from the engine run, they
are about 2.355 mW at 739.8 ps and 2.141 mW at 813.8 ps (an estimate). By
unit at 739.8 ps, sign-off's figure is: receive multiply 2.108 mW, lane rows
1.548 to 1.591 mW, clock 1.209 mW, accumulators 0.377 to 0.385 mW, operands
0.326 to 0.339 mW, lane products 0.306 to 0.324 mW, tap word and output
0.212 mW, control 0.036 mW. The tile draws 11.616 mW in the engine run,
0.831 of sign-off's 13.977 mW (the plan assumed about 0.905), with every
unit in about the same proportion, so the tile bench's activity is higher
throughout rather than in one unit.

Notes
-----

- Both activities come from simulations without cell delays, so a net
  toggles at most once a cycle and glitches are not counted. A change that
  only removes glitches will not show in any of these figures.
- Leakage is 1.3 mW of the engine's 112.8 mW at full load (1.2%), 0.137 mW
  of a tile (1.2%) and 0.219 mW of the top's own cells, so threshold
  swaps can gain about 1%.
- The register clock-pin figure assumes that a register's internal power
  with its data and outputs quiet is that of its clock pin; the Liberty
  conditions of that pin on the stored state keep the run's duty.
- The bad-input cases (``make power-breakdown-cases``) each made the
  breakdown fail: a power folder without the run's SAIF (make stops with no
  rule for the run, so the case shows only that a missing file stops it),
  an unknown activity line (``unparsed activity line``), the largest
  cell's power doubled in the per-instance table (``groups add up to
  143.901 mW against report_power's total 139.912 mW (2.8508%) FAIL``) and
  a netlist log without its window (``power window missing``).
- Not run: the breakdown with the benches run again (the power ratios'
  results of the clean clone were read), and no breakdown of a new layout.
