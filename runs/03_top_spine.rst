Top: crossing the spine once
============================

The first placed top (tile abstract from the placed tile, SS, ideal clocks)
met setup by +20.9 ps, but its first global route overflowed on 8,074 gcell
edges, almost all horizontal (M2 4,162, M4 1,198, M6 2,714). The worst gcell,
at 193% of its capacity, sat where the spine meets ``u_tile_7`` and
``u_tile_1``, 41 um west of the inner corner. Between x = 110 and 170 um, 740
to 845 nets crossed each vertical cut of the spine, against about 650
horizontal tracks in its 12 um.

Two causes were found by counting the nets over each cut by their source.
The west return chain was ordered for the plan's 60 um tiles (4, 5, 0, 6, 1,
7); with 40 um tiles its 128-bit word doubled back twice. The RTL now orders
it as the tiles stand along the spine (4, 5, 6, 0, 7, 1). With that alone the
route still overflowed on 8,195 edges, because the placer had pulled the
trunk, the return stages and the transmit gain capture toward the inner
corner: the gain capture sat 124 um from its memory, and the 96-bit gain bus,
the trunk and the return words crossed the spine two or three times (857 nets
over x = 170 um). These registers are now placed by rule before global
placement (doc/flow_top.rst): each return stage under its tile's ``tap_word``
pins, the hub stage and west arm above the transmit gain memory, and the
east arm's first stage in the free strip north of the west row, so that the
east buses cross over the west row on M7 rather than along the spine.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - chain order only
     - registers placed by rule
   * - overflowing gcell edges at global route
     - 8,074
     - 8,195
     - 0
   * - tightest gcell
     - 193%
     -
     - 130%
   * - placed WNS at SS (ideal clocks)
     - +20.9 ps
     - -65.8 ps
     - 0.0 ps

The routed top then closed with setup +41.1 ps at SS and hold +8.05 ps at FF
after extraction, no router violations, 25,376 cells of its own and 1,750
hold buffers (603 after the tree, 1,147 on global routes), most on memory
write data, the configuration input registers and the return chains. The
plan's budget for them (DR-10) was 1,600 to 4,000.

The spine stays 12.15 um, since it is the channel between the two rows of
tiles. The engine's utilization as the specification defines it is 48.9%,
against 52%: the hub row (five memories, 119.6 um with their pin channels)
and two tiles set the width west of the inner corner, not the cell area.

Not checked here: IR drop, which the next record covers, and detailed route
margins over other placement draws; two of the trial runs on two threads
overflowed or missed setup.
