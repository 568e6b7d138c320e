Top: the spine at 11.88 um
==========================

The layout target check counts the spine as the channel between the two rows
of tiles, and reads it at 12.15 um on the routed top against at most 12 um.
The floorplan rounds the spine up to whole rows (45 rows of 0.27 um). We
rounded it down instead (44 rows, 11.88 um; die 352.404 x 250.56 um) and
took the same RTL and tile views to global route.

Global route did not close. After the tree it started with 7,407
overflowing gcell edges and ended its 50 rounds with 96; with 100 rounds it
ended with 26 and stopped (GRT-0116). Every remaining edge is horizontal and
lies at x = 121.4 to 122.0 um, y = 113.4 to 117.4 um, where the trunk and the
gain buses from the hub stage (placed above the transmit gain memory) enter
the spine at its west end, beside ``u_tile_0``'s north-west corner:

::

   violation type: Horizontal congestion
   bbox = (121.4100, 114.0000) - (121.9800, 114.5700) on Layer -

.. list-table::
   :header-rows: 1

   * - spine
     - overflow at global route (after repair)
     - tightest gcell
   * - 12.15 um (45 rows)
     - 0
     - 130%
   * - 11.88 um (44 rows)
     - 26 edges, 100 rounds
     - over 100% at the hub's entry

The committed floorplan keeps the 12.15 um spine, and the channel target is
listed as missed by 0.15 um. The next attempt should spread the hub stage's
entry into the spine (a wider box for the hub stage and west arm registers,
or the entry moved over the transmit gain channel), judged again at global
route before any detailed routing.
