Top: a 12 um spine and 52% utilization
======================================

The routed top missed two layout targets: the spine, rounded up to 45 rows,
was 12.15 um against at most 12 um, and the engine filled 49.1% of the L
against 52%. Every run below starts from the same RTL and the routed tile's
views, at 4 threads, and is judged at global route after the clock tree, as
the top's route stage stops on any overflow.

Spine
-----

The spine is now exactly 12 um (44 rows and a 0.12 um strip without rows).
Rows that reach above the inner corner are cut back to it, so the strip's
partial row stays out of the notch. The M6 straps were moved so that one
pair crosses the spine instead of two, since a pair closes about 11 of the
spine's 187 M6 tracks. That was not tried on its own.

With the placement density at 0.7 (run A), global routing kept 44
overflowing edges, every one of them in the single gcell column at x = 121.4
to 122.0 um, over the whole height of the spine, where it leaves the hub
beside ``u_tile_0`` (559 routes wanted, 515 tracks). Counting the nets over that cut by their source
registers showed the cause: 55 registers of the scale stage had been placed
in the spine east of the hub, so that the phasor bus (45 nets) and the scaled
bus (21 nets) crossed the cut on top of the trunk and the return chain. In
the committed 12.15 um top the same stage stayed in the hub. At a density of
0.8 (run C) it stays in the hub and global routing ends without overflow.

A first try at holding the hub logic in a fence (an inclusive region over the
hub with the 1,950 named registers of the ray pipeline and the configuration
block) left their gates free, and placement missed setup by 1,291 ps. It was
dropped.

Utilization
-----------

The hub row (five memories, their pin channels and two tiles) sets the width.
With 8 um pin channels and 1.08 um between tiles, the same rules give a box
of 328.752 x 250.8 um and 52% on paper. The narrower hub pushed its logic
into the spine:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - engine utilization, placed
     - global route overflow after the tree
   * - A
     - 12 um spine, one M6 pair in it, density 0.7
     - 48.6%
     - 44 edges at the spine's west end
   * - C
     - A at density 0.8
     - 48.6%
     - 0
   * - B
     - A with 8 um pin channels and 1.08 um tile channels
     - 51.6%
     - 98
   * - D
     - B at density 0.8
     - 51.6%
     - 245, at x = 110 to 132 um; scale stage in the spine
   * - E
     - D with the scale stage's registers placed by rule in the hub
     - 51.6%
     - 64 at the spine's west end; CORDIC stage buses (62 nets) over it
   * - F
     - E at density 0.9
     - 51.6%
     - 0

Run F was routed to the final stage: no overflow, no router violation,
23,155 cells of the top against 26,810 in run C (fewer repair buffers with
the hub logic packed), setup +23.7 ps at SS and hold +9.0 ps at FF on the
extracted final layout, engine utilization 52.3%, widest channel between
tiles 12.00 um, SLVT 8.4% and 92.0% of flops behind clock gates (``make
bowhead_rse-final-targets``). Run C, routed the same way, gave setup
+30.8 ps, hold +10.4 ps and 49.2%. The committed floorplan is run F's.

ECO stage
---------

Sign-off's ``slack`` and ``electrical`` checks on run F (``--only``) passed
setup and hold but found nine pins over the 0.32 ns slew limit:

::

   fail slew/func/SS: 9 pins over; worst load_slew5058/A 0.4743 ns (at most 0.32),
     load_slew5056/A 0.4297 ns (at most 0.32)

The flow's own report of the routed stage listed seven of them, all on long
nets that global routing had judged shorter: tile scan outputs running back
to the scan flops beside the west pins, tile scan inputs, and one trunk net.
The other two were inputs of the scan enable tree, which the flow does not
time in ``func``, where ``scan_en`` is held. The scan nets among them cross
the spine's west end, which is full.

The route stage's repair does not run ``repair_design``. Run there, on the
global routes, it found 3 slew violations but rebuffered 5,226 nets and
resized 3,498 cells, mostly to sharpen edges on nets into or over the tiles,
which no limit asks for; run on the extracted routed top it would still
have rebuffered 1,032 nets. A new ECO stage (``flow/bowhead_rse/eco.tcl``) works on the routed
database instead:

.. list-table::
   :header-rows: 1

   * - ECO version
     - sign-off's slew check afterwards
   * - one round, a BUFx4 beside the driver of each net with a pin over
       320 ps, hold repaired with 5 ps in hand
     - 4 pins over, worst 0.336 ns (a scan enable buffer), 0.334 ns
   * - one round, pins above 288 ps with ``scan_en`` free, each buffer halfway
       between driver and the middle of the loads, hold repaired
     - 8 pins over, worst 0.511 ns (a clock gate's scan enable)
   * - the same with single-load nets only halfway, no hold repair
     - 13 pins over, worst 0.570 ns
   * - rounds until nothing is found, at most four
     - pass

Each round routes the changed nets again, and the router then moved
neighbouring wires through the crowded spine: round 2 found a clock gate's
scan enable at 0.539 ns and round 3 trunk gain registers at up to 0.586 ns, on
nets that no earlier round had buffered. The rounds buffered 9, 10, 10 and 1
nets, some of them twice; the last search still listed pins up to 0.295 ns,
under the limit. Sign-off's checks then passed with setup +30.2 ps and hold
+8.7 ps.

Not done: the cause, the full spine mouth that the router detours around,
is not removed, so a later change to the top can bring such nets back; the
ECO stage finds them again in its rounds.
