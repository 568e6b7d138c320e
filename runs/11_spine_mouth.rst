The spine's mouth: two groups taken off the cut
===============================================

At release 1.0 global routing planned 129% of what detailed routing can fill
at the spine's mouth, the 12 um of spine between ``u_tile_0`` and
``u_tile_6`` where every bus from the hub to the tiles east of
``u_tile_0``'s west edge must pass. Detailed routing of the top took 647 s,
and earlier layouts had detoured scan hops round it by up to 282 um
(``runs/10_closure.rst``). Release 1.1 lays the base layers out again, so
the cause was worked here. The tile's pins and the memories' pins stay as
they are, and so do the tap buffers and the return chain's last registers
east of the inner corner.

The figures come from ``make bowhead_rse-mouth`` (``scripts/mouth_cut.tcl``
and ``scripts/mouth_map.py``). On the clock tree stage it routes globally as
the route stage starts, counts the nets with a horizontal guide across the
cut (x = 108.648 um, y 113.4 to 125.4 um) by the kind of their driver and
loads, and sums the router's routability check over the mouth's box (one
spine height either side of the cut and 2.16 um into the south row), once
with every net and once with the nets through the box alone. On the routed
stage it counts the nets whose wire is over 1.5 times their half perimeter
and 10 um longer. The router's own lines for these runs are kept in
``tools/logs/spine_mouth.txt``.

What crossed the mouth
----------------------

On the 1.0 layout (commit 8145aec) 525 nets crossed the cut:

.. list-table::
   :header-rows: 1

   * - kind
     - nets
   * - return chain, mostly stage 5 to stage 6 and ``u_tile_6``'s words
     - 173
   * - trunk, the west arm's shared phasor, gains and flags to six tiles
     - 134
   * - trunk, between its stages (the receive gains of tiles 0, 1, 6 and 7
       from the hub stage to their middle stage)
     - 78
   * - control and status (configuration, pass control, ray path, resets)
     - 51
   * - other logic, mostly the return chain's multiplexers
     - 37
   * - scan hops and scan enable
     - 33
   * - clock
     - 15
   * - trunk to ``u_tile_6`` alone
     - 4

The trunk's shared words feed tiles on both sides of the cut from one
register each, so each crosses once whatever its route; the RTL is frozen,
so they stay. The return chain and the receive gains run stage to stage
between single registers and can take another way: the strip north of the
west row, reached on M7 over the tiles, which the east arm already uses.

Attempts
--------

Four placements of the same two groups were routed on the 1.0 tile views,
before the spare cells. Each moves stages 5 and 6 of the west return chain
and the receive gain stages of tiles 0, 1 and 7 into the strip.

- A: stage 5 west of the east arm's middle box, stage 6 above
  ``u_tile_6``'s tap word pins, the gains' middle stage above the hub's east
  end and their last stage in one box east of stage 6.
- B: as A, with each tile's last gain stage straight above its pins.
- C: as B, with the gains' middle stage in the east arm's middle box.
- D: as B, with the gains' middle stage west of the east arm's box and
  stage 5 further west. In B the gains' climbs from the hub landed beside
  ``u_tile_6``'s trunk pins, where the mouth's own nets routed alone still
  reached 123%.

.. list-table::
   :header-rows: 1

   * - run
     - nets across the cut
     - mouth, every net: crowded places, expected violations
     - mouth, its own nets alone
     - tightest place at the route stage's global route
     - detailed route
     - route stage: setup, hold, SLVT
   * - 1.0 (8145aec)
     - 525
     - 18, 749
     - 21, 1,564
     - the mouth (109.4, 111.7 um), 129%, 1.6% of the die over 100%
     - 647 s
     - +24.6 ps, +9.3 ps, 8.4%
   * - A
     - 300
     - 11, 73
     - 0, 0
     - beside ``u_tile_7`` (153.9, 123.1 um), 127%, 2.2%
     - 267 s
     - +52.0 ps, +11.5 ps, 13.1%
   * - B
     - 291
     - 12, 102
     - 0, 0
     - beside ``u_tile_1`` (153.9, 111.7 um), 127%, 2.0%
     - 121 s
     - +59.6 ps, +6.5 ps, 12.4%
   * - C
     - 286
     - 12, 57
     - 0, 0
     - beside ``u_tile_1`` (156.2, 111.7 um), 125%, 1.9%
     - 135 s
     - +25.4 ps, +13.1 ps, 8.8%
   * - D
     - 292
     - 14, 70
     - 0, 0
     - beside ``u_tile_7`` (156.2, 123.1 um), 122%, 1.5%
     - 138 s
     - +23.6 ps, +10.0 ps, 6.7%
   * - 1.1, D with spare cells (eb1314c)
     - 260
     - 13, 92
     - 0, 0
     - the strip's east end (174.4, 236.0 um), 126%, 2.1%
     - 226 s
     - +29.0 ps, +10.8 ps, 7.5%

Detailed route times are wall times on four threads and move with the load
beside them (B took 155 s in a first run). D was kept
(``flow/bowhead_rse/place.tcl``, section ``SPINE MOUTH``). In A
and B the route stage's timing repair swapped many cells to SLVT for the
longer hops; C drew every climb into one column over ``u_tile_5`` and the
router expected 2,120 violations on the die against 1,394 for D. D's sign-off
timing on its own run (``--only slack,electrical``, 1.0 tile) gave setup
+32.2 ps and hold +12.2 ps.

Result and limits
-----------------

The mouth no longer holds the die's tightest place: with every net the
router expects 92 violations in the mouth's box instead of 749, and the
mouth's own nets, routed alone, leave it none instead of 1,564. Detailed
routing of the top took 226 s instead of 647 s, and 73 nets run over 1.5
times their half perimeter against 90 at 1.0. The 282 um scan hop of the
earlier layout had been buffered away before 1.0.

The goal, no global-route place at the mouth above what detailed routing can
fill, is not shown. The router reports only the die's tightest place, which
is now elsewhere at 126%, and lists crowded places only where it expects
violations: with every net it still lists 13 small ones in the mouth's box.
Routed alone, the mouth's nets are tightest at 131% just north of the box,
over ``u_tile_6`` where stage 6's words climb to the strip on M7. What
limits the mouth now is the west arm's shared trunk (132 nets) and the
control, scan and clock nets that cross it once by necessity. The share of
the die above 100% rose from 1.6% to 2.1% with the spare cells, whose cover
groups sit in the spine and the strip. The top gained about 1,400 repair
buffers for the longer hops (25,965 cells at 1.1 against 23,407 at 1.0,
spare cells included).

.. list-table::
   :header-rows: 1

   * - 1.0, demand of each 2.16 um bin on the global routes
     - 1.1
   * - .. image:: images/spine_mouth_1.0.png
          :width: 300
     - .. image:: images/spine_mouth_1.1.png
          :width: 300

Each bin is coloured by the larger of its horizontal and vertical demand, in
nets with a guide in the bin over the tracks that no macro blocks there:
dark blue for none, green at 0.25, yellow at 0.5 and red at one or more.
The white tick is the cut and the grey boxes are the macros. Both pictures
were drawn by ``make bowhead_rse-mouth`` (``scripts/mouth_map.py``), the
first on the 1.0 databases. The measure counts a net once a bin on any layer
of a direction, so it shows where demand gathers, not the router's capacity.
