First synthesis and the lane count
==================================

The first synthesis of ``rse_tile`` at the slow corner (SS, RVT, LVT and SLVT
cells, registers kept as written, 813.8 ps) decided ``LANES``. The plan asks
for the value whose tile count lies nearest the estimate of 25,000 cells. A
scratch copy of the package gave the three-lane figure; the committed package
was not changed.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - cell area
     - SLVT share
   * - 4
     - 16,963
     - 1,762
     - 2,304.7 um2
     - 9.1%
   * - 3
     - 13,339
     - 1,379
     - 1,805.4 um2
     - 9.5%

Four lanes lie nearer 25,000, so ``LANES`` stays 4 and the engine serves 32
links. Both counts are well below the estimate, which assumed 2,500 scan flops
and 22,500 gates: the multipliers map to fewer cells than planned. The tile's
outline was derived from this area (doc/flow.rst), and it came out about two
thirds of the plan's first cut (40.3 x 112.3 um against 60 x 112 um).

The top's own logic synthesized to 17,736 cells (with the tiles as black
boxes), against the estimate of 16,000.

Not checked here: timing after placement, which the next record covers.
