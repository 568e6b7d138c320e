Tile placement: the lane multiply stage
=======================================

The first placed tile (SS, ideal clocks, 25 ps uncertainty, 5% derates,
placement parasitics, scan flops and clock gates in) missed by 42 ps:

::

   wns max -42.42
   tns max -1378.38
   Startpoint: g_lane[0].u_lane.operand_t_q[4]$_DFF_P_
   Endpoint: g_lane[0].u_lane.product_real_sum[28]$_DFF_P_

The path ran through the Booth select and six carry-save levels of the lane
product's first stage, 670 ps of logic in 19 gates with only 40 ps of wire.
The same stage in the other lanes missed by 6 to 29 ps, the receive product by
17 ps, and one accumulate flag that fed all four lanes (about 320 loads over
62 to 72 um) by 16 ps.

Fix, in the RTL: the transmit gain is recoded into Booth digits before the
lane operand registers, one carry-save level moved into the second multiply
stage (which had only the final add), and the receive product's rounding
constant joined the partial-product rows. Each lane registers its own
accumulate flags. The tile's port timing and function did not change, and the
scratch tile bench passed for four and three lanes in both simulators.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - placed WNS / TNS
     - -42.42 / -1378.38 ps
     - -8.21 / -12.01 ps
   * - synthesized cells (registers)
     - 16,963 (1,762)
     - 15,524 (2,122)
   * - placed cell area, utilization
     - 2,532 um2, 60%
     - 2,537 um2, 61%
   * - SLVT share
     - 9.3%
     - 4.6%

The worst path after the fix is ``phasor_q[7]`` to ``rx_rows_real[45]``
(-8.2 ps), with 113 ps of buffers on the phasor's fanout. The margin is thin
before the clock tree; repair after the tree is expected to take it.
