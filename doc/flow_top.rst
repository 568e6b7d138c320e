Top
---

The top ``bowhead_rse`` is synthesized with ``rse_tile`` as a black box and its
own logic flat. Synthesis and layout read the tile's abstract
(``rse_tile.lef``) and its SS, TT and FF timing views from the folder that the
tile flow writes them to, the routed tile's by default;
``bowhead_rse_TILE_VIEWS=DIR`` on make's command line names another folder,
such as ``build/rse_tile/views_place`` to start from the placed tile, and
``bowhead_rse_TILE_GDS`` the tile's layout for the GDS. The stages beyond
placement are ``make bowhead_rse-clock``, ``bowhead_rse-route``,
``bowhead_rse-eco``, ``bowhead_rse-vt`` and ``bowhead_rse-final``
(``3_cts``, ``4_route``, ``4_eco``, ``4_vt``, ``5_final``), with setup
repaired at SS and hold at FF. Since release 1.5, ``4_vt``
(``flow/bowhead_rse/vt.tcl``) makes LVT and SLVT cells RVT where every
path keeps 15 ps at SS, leaves every cell between a tile pin and the top's
registers as routed, and makes the RVT cells of paths under 30 ps LVT, on
the routed database without new wires (``runs/22_top_power_attempts.rst``);
``bowhead_rse-timing``, ``bowhead_rse-gds`` and
``bowhead_rse-picture-final`` time, stream and draw the final layout.
Release 1.2's stage ``6_eco`` is no longer in this tree (see `ECO stage of
release 1.2`_).

Outline
~~~~~~~

The outline is an L: the bounding box less its north-east notch, which is 40%
of the width and half the height and holds the convolver of the chip. The
notch stays inside the die, with no rows, a placement blockage and a routing
blockage on every layer that starts 0.1 um above its bottom edge (clear of the
last rail and of the tap port pins).

The rows of macros set the smallest box, and the floorplan script derives it
from the masters' sizes (tile w x h, memory 16.72 x 84 um). Margins are four
rows (1.08 um) on every side, the spine is 12 um, the memory pin channels are
8 um and the channels between tiles are 1.08 um. With 12 um pin channels and
2.16 um between tiles the engine filled 49% of the L (``runs/07_spine_utilization.rst``).

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - tile 43.2 x 112.32 um
   * - hub
     - 5 x 16.72 + 3 x 8
     - 107.6 um
   * - tap pair
     - 2 x 16.72 + 8
     - 41.44 um
   * - south row west of the inner corner
     - 1.08 + hub + 2w + 2 x 1.08
     - 197.24 um, so W >= 328.73 um (60%)
   * - west row
     - 1.08 + 4w + 4 x 1.08
     - 178.2 um, so W >= 297.0 um (60%)
   * - south row east of the inner corner
     - tap pair + 2w + 2 x 1.08 + 1.08
     - 131.08 um, so W >= 327.7 um (40%)
   * - width W
     - largest of the three, up to 0.108 um
     - 328.752 um
   * - inner corner x
     - 0.6 W on the site grid
     - 197.262 um
   * - inner corner y
     - 1.08 + h + 12
     - 125.4 um
   * - height H
     - twice the corner y
     - 250.8 um
   * - notch
     - W - x by H - y
     - 131.49 x 125.4 um (40.0% x 50.0%)

The spine holds 44 rows and a strip of 0.12 um without rows at its top. Rows
that reach above the inner corner are cut back to it.

The hub row binds the width, with the tap pair and the two east tiles close
behind. With the first-cut tile (60 x 112 um) and the first channels (12 and
2.16 um) the same rules give about 427 x 251 um, close to the plan's
420 x 250 um, and there the tap pair and the two east tiles bind.

Utilization
~~~~~~~~~~~

The specification's utilization is the cell area of the whole engine (the
top's and every tile's standard cells, taps included) plus the memories, over
the L-shaped core. Figures of the final layout of release 1.3, without
filler cells (``make bowhead_rse-final-targets`` in the sign-off run of
release 1.3, ``make signoff`` in a clean clone of b9b5f12):

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - core rectangle, 326.592 x 248.4 um (920 rows)
     - 81,125 um2
   * - notch within the core, 130.41 x 124.08 um
     - 16,181 um2
   * - L-shaped core
     - 64,944 um2
   * - top's standard cells (26,146, spare cells included) and taps
     - 3,819 um2
   * - tiles' standard cells and taps, 8 x 2,665.4 um2
     - 21,323 um2
   * - memories, 7 x 1,404.5 um2
     - 9,831 um2
   * - engine utilization
     - 53.9% (53.4% at releases 1.1 and 1.2)
   * - top's own, over the L less tiles and memories (16,295 um2)
     - 23.4%

With 12 um pin channels and 2.16 um between tiles the same engine filled
49.1% of a 352.404 x 251.1 um box.

Floorplan
~~~~~~~~~

Macros are found by master and instance name and placed by rule, west to
east:

- Table memories upright on the south edge: ``u_ray_even`` (MY) and
  ``u_ray_odd`` (R0) face one 8 um pin channel between them, as do
  ``u_rx_gain_lo`` (MY) and ``u_rx_gain_hi`` (R0); ``u_tx_gain`` (MY) faces
  the channel ahead of ``u_tile_0``. The backs of neighbouring pairs abut.
- South row: ``u_tile_0``, ``u_tile_1`` (R0, pins up to the spine), then at
  the inner corner ``u_tap_0`` (MY) and ``u_tap_1`` (R0) around the pin
  channel, then ``u_tile_2`` and ``u_tile_3``.
- West row above the spine: ``u_tile_4`` to ``u_tile_7``, MX, so that their
  pins face down to the spine.

Every macro stands where its pins fall on the routing tracks. The memories'
M4 pins lie on the 0.048 um grid of M4 from their own origin, so the memories
stand at y = 1.104 um, just above the core edge; the tiles' M3 pins lie on the
0.036 um grid of M3, so a tile's x is a multiple of 0.108 um (``u_tile_0`` at
108.648 um, which leaves the transmit gain channel 7.968 um wide). Off the
grid, the router found no access to 2,972 macro pins (DRT-0073).

The channels between neighbouring tiles carry placement blockages, since rows
there would be too short for a tap. Rows keep 1.08 um from the sides of every
macro and 0.54 um from its top and bottom. Taps are every 25 um with caps at
row ends.

Configuration, tick, clock, reset and scan pins are spread on the west edge
between the memories' tops and the spine, on M4 and M6 in turn. The 146 tap
port pins stand on the notch's bottom edge, over the tap buffers and their
channel, on M5 and M7 in turn. Every pin is moved to the nearest track of its
layer; off-track tap pins left 143 router violations (RightWayOnGridOnly).

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width / pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
   * - M5, M6
     - straps over the top's own rows, cut at the tiles
     - 0.12 / 10.8, 0.288 / 8.64
   * - M5 over each memory
     - picks up the memory's M4 supply bars
     - 0.12 / 2.16
   * - M7
     - straps over the whole L, joining the tiles' M6 supply pins
     - 0.544 / 10.8
   * - M8, M9
     - the top's supply, M9 are the block's pins
     - 1.6 / 21.6

Vias between M6 and M8 use a cut pitch of 0.078 um and between M8 and M9 of
0.114 um, to keep the stacked cuts within the spacing rules. The M6 straps
are offset so that one pair, not two, crosses the spine, at its middle: a
pair closes about 11 of its 187 M6 tracks. The final stage
checks that every shape of VDD and VSS is connected.

Pipeline registers
~~~~~~~~~~~~~~~~~~

Before global placement the registers of the ray trunk, of the return chains
and of the tile clock gates are placed by rule and held there while global
placement runs; detailed placement then legalizes them with the rest. Each
group is spread column by column over every row of its box, in bit order.

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - box
   * - return stage of tiles 0 to 4 and 7 (``stage_tile_N``)
     - 128 each
     - 6 um either side of the tile's ``tap_word`` pins, in the half of the
       spine next to the tile
   * - clock gate, enable and lane enables of each tile
     - 7 each
     - 3 um either side of the tile's ``clk`` pin, same half of the spine
   * - trunk hub stage and west arm
     - 590
     - x 72.6 to 95.6 um above the transmit gain memory, below the spine
   * - scale stage
     - 130
     - x 48.6 to 71.6 um, west of the hub stage, same height
   * - east arm middle stage, with the receive gains of tiles 2 and 3
     - 180
     - the same x, in the free strip north of the west row
   * - east arm last stage, with the receive gains of tiles 2 and 3
     - 180
     - the north half of the spine between the two east tiles
   * - return stage of ``u_tile_5``
     - 128
     - x 24.6 to 47.6 um in the north strip, west of the receive gains'
       middle stage
   * - return stage of ``u_tile_6``
     - 128
     - x 109.7 to 119.3 um in the north strip, above ``u_tile_6``'s
       ``tap_word`` pins
   * - receive gains of tiles 0, 1 and 7, middle stage
     - 72
     - x 48.6 to 71.6 um in the north strip, west of the east arm's middle
       stage
   * - receive gains of tiles 0, 1 and 7, last stage
     - 24 each
     - 3 um either side of the tile's receive gain pins, in the north strip

The north strip is the row space between the west row and the core's top
edge (y 238.3 to 249.5 um). The west arm reaches its six tiles along the
spine from the hub's east end, but for the receive gains of tiles 0, 1 and
7, which climb from the hub to the strip on M7 over the west row, run east
along it and come down to their tiles' pins. The return stages of
``u_tile_5`` and ``u_tile_6`` stand in the strip too, so that neither group
crosses the spine's mouth beside ``u_tile_0``
(``runs/11_spine_mouth.rst``). The east arm's first hop runs straight up
over the west row on M7 and its second east along the north strip, down the
free column beside the inner corner and along the spine east of it, so
neither crosses the west spine.
The hub group keeps clear of the transmit gain memory's pin channel, whose
mouth on the spine the memory's own nets fill. The scale stage is placed by
rule because, in the hub of 8 um pin channels, global placement spread it
into the spine east of the hub, and its buses then crossed the spine's west
end twice.

Scan
~~~~

The flops are swapped for their scan twins after the floorplan, as in the
tile. After global placement sixteen chains are stitched, each through two
tile chains and 292 of the top's 4,673 flops (293 in the last). The 64
westmost flops, beside the scan pins, open and close the chains (two at each
end), so that no scan port path crosses the die and no chain ends on the
reset synchronizer.
The remaining flops are cut into sixteen upright strips, and the tiles are
taken west to east in the same order (``u_tile_4``, ``u_tile_5``,
``u_tile_6``, ``u_tile_0``, ``u_tile_7``, ``u_tile_1``, ``u_tile_2``,
``u_tile_3``), two tile chains to a top chain. ``scan_en`` is then buffered
as a tree by location, at most 16 loads a leaf (4,697 loads, 1,365
buffers, of which 236 are left in the final layout). With 24 loads a leaf
one leaf net spanned 90 um of the spine east of the inner corner and broke
the slew limit once routed. The timer sees no slew on these nets in
``func``, where ``scan_en`` is held, so placement repairs with ``scan_en``
freed (``place.tcl``).

Every input that switches gets an RVT buffer at its pin (93 ``BUFx2``), as
sign-off asks; ``rst_n``, ``tick`` and ``tap_rd_en`` met logic directly.

Clock tree
~~~~~~~~~~

Each tile's ``clk`` pin is driven by its own clock gate (``tile_clock[N]``),
placed beside the pin. The memories' clock pins are taken off the clock
before the tree is built. The tree is built in LVT buffers (``BUFx4``,
``BUFx8``, ``BUFx12``) with a skew bound of 25 ps and M5's wire values for the
estimate, and balanced against the insertion delay that the tile's timing
view gives at SS.

After the tree each memory gets a ``BUFx4`` of its own beside its clock pin,
fed from the net two buffers above the leaf buffer nearest to it, so its
25 fF clock pin loads no register net and the memory is clocked about one
buffer ahead of the registers around it. The memories' inputs need 50 ps of
hold. Against a memory clock on the nearest leaf net this halved the hold
buffers of the tree stage (1,487 to 743).

Balanced at SS, the tile's registers ran about 40 ps ahead of the top's at FF
on global routes, and hold failed on all 1,024 return words (about 1,000
hold buffers). Two ``BUFx4`` after each tile's gate move the tile's clock
about 25 ps later at FF; on global routes the return words then kept 6 ps and
the tile inputs 16 ps of hold slack without buffers.

Arrival at the top's registers in the final layout of release 1.3,
extracted, taken as the midpoint of the early and the late rising arrival
with the derates, one corner a session (the tiles' clock pins and the
memories are no registers here). The figures come from ``make
bowhead_rse-arrivals``, and ``make rse_tile-arrivals`` for the tile, run
with ``THREADS=2`` on the layouts of the clean sign-off run at commit
b9b5f12 (``build/1g35/arrivals/``):

.. list-table::
   :header-rows: 1

   * - corner
     - registers (4,673)
     - spread
     - tiles' clock pins
   * - SS
     - 390.3 to 418.0 ps, mean 395.1 ps
     - 27.7 ps
     - 260.3 to 278.3 ps
   * - FF
     - 228.9 to 248.2 ps, mean 234.9 ps
     - 19.3 ps
     - 150.6 to 166.3 ps

Sign-off's ``clocks`` check holds the port registers to the mean arrival. The
tile's 2,122 flops, with the tile's own constraints (its ``clk`` driven by a
``BUFx4``), are clocked 195.8 to 203.5 ps at SS and 108.1 to 117.0 ps at FF
after the edge at its pin, measured the same way. In the layout of
release 1.1 the top's registers were clocked at a mean of 412.7 ps at SS
and 244.2 ps at FF, with spreads of 32.6 ps and 16.9 ps.
In the layout of 1.3 the tree builder made 390 buffers, to which come the 7
memory and 16 tile delay buffers (413 in the clock stage's log). Its deepest
path has 13 levels, and the balance against the tiles' insertion delay sets
its depth.

Port budgets
~~~~~~~~~~~~

The constraints are ``constraints/bowhead_rse/func.sdc`` and ``shift.sdc``,
which share ``interfaces.sdc``. Delays count from the mean clock arrival at
the registers.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func`` (739.8 ps)
     - ``shift`` (10 ns)
   * - ``cfg_*`` in and out
     - 400 ps
     - 2,000 ps
   * - ``tick``
     - 370 ps
     - 2,000 ps
   * - ``tap_*`` in and out
     - 325 ps
     - 2,000 ps
   * - ``scan_in``, ``scan_out``
     - 162.8 ps
     - 2,000 ps
   * - ``scan_en``
     - held at 0
     - 2,000 ps
   * - ``rst_n``
     - at most 400 ps to the synchronizer, no hold check
     - same

The budgets are times in ps, the same in both speed grades, since the
fabric and the convolver take the same time at either clock. The scan
ports' 162.8 ps was a fifth of 813.8 ps up to release 1.2 and has stayed a
fixed time since; the scan ports are unused in ``func``. The tile's own
budgets are set by port group from the top's measured shares since release
1.4 (``doc/flow.rst``).

Inputs, the clock included, are driven by ``BUFx4`` and outputs carry 10 fF.
Uncertainty is 25 ps for setup and 8 ps for hold, derates are 5% on cells and
nets and 10% on the memories, which have a typical view only.

Flat timing (``make flat-timing``) links the top's and the tiles' final
netlists with their parasitics and times each mode at SS and FF in a session
of its own. There the mean clock arrival would take in the tiles' registers,
which their own trees put about 100 ps later, so the script reads the
constraints again with the top register nearest the mean of the top's 4,673
registers as the reference (``port_reference_pin``), as the top's sign-off
counts with the tiles as timing views. Counted from the tiles' registers
too, hold on the ``cfg_status`` outputs missed by 15.3 ps at FF.

Constraints that ignore ``port_reference_pin`` fall back to that mean
without a message, and a func SS session then passed with the port paths
about 60 ps worse (worst port path +24.4 ps instead of +87.3 ps). The script
therefore writes the session's constraints out (``MODE_CORNER.sdc`` beside
the report) and fails unless every port delay counts from the chosen
register. ``make check-faults`` runs such constraints (the case
``tests/cases/no_port_reference.sed``) and sees the session fail.

Routing and final stage
~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7 and the clock on M4 to M7. The tiles block M1 to
M6, so across the west arm only the spine and the strip north of the west row
carry horizontal tracks. Global routing must end without overflow before
detailed routing starts.

On the global routes the stage first searches every pin against 90% of its
slew, capacitance and fanout limit (Liberty's and the SDC's; no limit sets
a fanout), with ``scan_en`` free so that its tree and the scan hops behind
it count as sign-off counts them (``flow/bowhead_rse/limits.tcl``). Each net
found gets ``BUFx4`` cells: one halfway to a single load, one beside the
driver for up to eight loads, and for more loads one at the middle of each
group of at most eight, the loads cut by the median of the longer side of
their box. The nets are legalized and routed again globally, for up to three
rounds. The repair command would instead rebuffer some 5,000 nets that break
no limit, for the edges of wires over the tiles. Placement repairs slew and
load with ``scan_en`` free for the same reason (``place.tcl``). Timing is then
repaired once more on the global routes, with 5 ps of hold in hand.

Decap cells are placed after that last legalization and before detailed
routing, so that the router sees their first metal
(``flow/common/decap.tcl``, the same at both levels). The die is cut into
10.8 um regions, and each region's cells' power (vectorless, at SS) over its
row area gives its power density. A region gets
``0.5 * min(1, density / reference)`` of its free row space, where the
reference is the 90th percentile of the regions' densities; within a region
each gap of eight sites or more gets that share, as the widest decap cells
that fit, in its middle, with the left neighbour's threshold implant. The
accumulators, the trunk and chain registers and the clock buffers thus get
the most. The capacitance and leakage of each decap cell were measured in
the circuit simulator (``runs/09_decap_cells.rst``), since the Liberty has no
view of them; ``make decap-added`` gives each level's sums.

The ECO stage (``eco.tcl``) works on the routed database with its extracted
parasitics at both corners. It runs the same search and the same buffers on
the extracted wires, so a net that it finds is one whose wire the detailed
router made longer than global routing planned, as round the spine's mouth.
Cells that the stage leaves alone are locked while the new ones are legalized,
the nets of new, resized or moved cells lose their wires, and the router
routes them again, for up to four rounds. Hold is not repaired there: the new
buffers only add delay. On the layout of 9ab2fd3 the stage buffered 30 nets in
four rounds and its last search still listed 0.295 ns; with the searches on
the global routes and in placement its first search finds no pin over 90% of
a limit (``runs/10_closure.rst``). It stays as the scripted last step on the
routed database.

Since release 1.3 the stage also repairs timing on the extracted routes.
At 739.8 ps the detailed routes of the first layouts lost about 33 ps
against the global routes on which the route stage repaired, and the last
misses (to -10.3 ps) were input paths from ``tap_rd_addr`` and
``cfg_tdata`` through hold buffers that the global routes' clock had called
for. After the limit rounds the stage runs up to three timing rounds while
an end misses: setup is repaired at SS aiming at 6 ps and hold at FF aiming
at 2 ps, without moving a placed cell, and each round's limits are searched
again. Every round, limit or timing, is one procedure: it edits the routed
database, locks the cells that the edit left alone while the new and
resized ones are legalized, takes the wires off every net of a new, moved,
resized or removed cell and routes those nets again, then extracts and
times the result. On the first such layout one timing round changed 86
cells and routed 176 nets again, with no router violation, and setup went
from -10.3 to +5.3 ps after the final stage, with +10.4 ps of hold. On the
layout of release 1.3 the routes met timing, and the stage made no round
(``runs/14_release_1_3.rst``).

The final stage fills the remaining gaps with filler cells, checks the
supply nets, writes the DEF, netlist and SPEF and reports both corners on the
extracted parasitics.

The platform has no layout of ``fakeram_256x128``: in the GDS the memory is an
empty cell, and sign-off takes it as a black box. The tile's cell is the tile
flow's ``5_final.gds``.

Hand-off
~~~~~~~~

``make handoff`` writes the views for chip integration to
``build/1g35/handoff``, with a ``README.txt`` that lists them, and ends with a check that fails on a
missing or empty view or on constraints that read another file
(``make handoff-bad-inputs`` shows each check fail on a spoiled copy).
The spare cell list of each level is written from its final DEF by
``scripts/spare_cells.tcl``, and a last check fails when a list is missing,
lists no cell, or lists a different number of cells than the DEF holds
under the spare names, which it counts apart from the script
(``make check-faults`` shows it fail on a list short of one cell, a list
with its header only and a missing list).

- The abstract (``flow/bowhead_rse/abstract.tcl``) blocks every layer that
  the top uses, implants and M1 to M9, over the L. The notch's own routing
  obstructions are left out. Within 1 um of the notch the abstract holds the
  top's shapes as they are, because the tap port's pins end on the notch
  edge, inside the bounding box, where the router reaches a pin only through
  its layer and the one above. The same strip holds the top's wires that
  reach up to 47 nm past the notch edge, below the floorplan's obstruction.
  A shape that overlaps a pin on its own layer is the pin's own wire and is
  left out (158 on the layouts of ddb5a87 and eb1314c). On the first of
  them ``tap_bank``'s M7 wire runs along the whole pin, and as an
  obstruction it left the chip's router no access point (DRT-0073). With
  only the part over the pin cut out, the rest, 47 nm below the pin's end,
  broke the end-of-line keep-out of the chip's wires into ``tap_bank`` and
  ``tap_rd_en`` (seven violations).
  Pins on the die's edge lie under the blockage, as in the tile's abstract.
- The SPEF (``flow/common/parasitics.tcl``) is extracted from each level's
  final database with the platform's rules and via resistances, once for
  each of sign-off's extraction corners (SS, TT, FF). The rules hold one
  model, so a level's three files are the same.
- The constraints of each mode are written out by
  ``scripts/handoff_sdc.tcl`` with ``interfaces.sdc`` taken in and every
  variable replaced by its value. Sign-off's SDC script picks the reference
  register at each corner on its own, so the file names the pin resolved at
  SS, TT and FF, and ``port_reference_corner`` selects it. The project's and
  the written constraints are timed on the final top at each mode and
  corner, and the reference and all 255 ports' setup and hold slacks must
  be the same.

``make handoff-notch-test`` places the abstract in a small chip with
OpenROAD. Rows of the chip's floorplan run through the notch. Global
placement put 104 of 303 cells there, and detailed placement moved every one
out, since it takes the block by its bounding box; ``check_placement`` fails
on a cell held in the notch and passes a memory block held there, and
``cut_rows`` cuts the rows at the bounding box, notch included (it kept only
the row of the two buffers placed in the notch). The router sees only the
obstructions: it connected two tap port pins from cells in the notch and a
west pin, without violations (on the layouts of 9ab2fd3 and, with the pins'
own wires left out, of ddb5a87 and eb1314c). With the earlier abstract,
whose obstructions followed the top's shapes and covered the notch, the
router found no access to the west pin (DRT-0073) and stopped.

So the chip places the convolver in the notch as a block of its own, or
places its cells there by a means that does not take the top by its
bounding box. The top stands at R0 with its origin on a multiple of
1.728 um in x and 8.64 um in y, so that its pins lie on the platform's
tracks.

ECO stage of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 changed only the tile (``doc/flow.rst``, "ECO of release
1.2"), so the top was neither synthesized nor laid out again for it. Its
stage ``6_eco`` was not the repair stage ``4_eco`` above. It started only
once the top's rebuilt ``5_final.def`` matched the hash that 1.1 recorded
and the ECO tile's abstract was the 1.1 tile's byte for byte. It copied
the 1.1 top's database, DEF, netlist and parasitics and checked that the
copy was 1.1's top byte for byte, timed the copy at SS and FF with the ECO
tile's timing views, streamed the top's GDS with the ECO tile's GDS and
wrote the top's abstract and timing views from the copy. Its sign-off was
an ordinary top sign-off of the unchanged 1.1 top with the ECO tile's
views, GDS and patched RTL, with no ``[frozen]`` table and no ECO goals,
since the top took no change of its own.

The stage, its rules and its configuration are those of commit c87f64c,
release 1.2's sign-off commit. Since release 1.3 they are no longer in this
tree, and ``make release-1.2`` runs the stage in a worktree of that commit
with its own make (``doc/release_notes.rst``, section "Rebuilding earlier
releases").

In the sign-off run of ``runs/13_release_1_2.rst`` the copied DEF and
netlist were the 1.1 top's byte for byte. Timed with the ECO tile's views,
the top had +29.0 ps of setup slack at SS and +10.8 ps of hold at FF, the
figures of its 1.1 final stage.

Results
~~~~~~~

The layout of release 1.3, from the stage reports of ``make signoff
SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_JOBS=10`` in a clean clone of
commit b9b5f12, with the final tile's views and GDS, on the floorplan of
``runs/07_spine_utilization.rst`` with the groups of
``runs/11_spine_mouth.rst`` in the north strip. Stages up to routing time SS
and FF together on estimated wires, and the routed, ECO and final rows are
extracted.

.. list-table::
   :header-rows: 1

   * - stage
     - cells of the top (no taps or fill)
     - setup at SS (ps)
     - hold at FF (ps)
   * - placement, spare cells included
     -
     - -0.3 (ideal clock)
     - not repaired
   * - clock tree and repair
     - 24,913
     - +29.5
     - +7.4
   * - global route, before repair
     - 24,913
     - -9.5, TNS -9.5
     - -5.7, TNS -11.3
   * - global route, repaired
     - 26,146
     - +25.1
     - +11.6
   * - detailed route, extracted
     - 26,146
     - +27.8, TNS 0
     - +11.3
   * - ECO, no round needed
     - 26,146
     - +27.8, TNS 0
     - +11.3
   * - final, extracted
     - 26,146
     - +27.8, TNS 0
     - +11.3

Detailed routing left no violation, and the ECO stage's limit search and
timing check found nothing to repair. SLVT makes up 15.0% of the top's
cells in the stage report (15.1% of the 26,131 that the cell share check
counts) and the engine fills 53.9% of the L. Sign-off passed every check
on this layout (setup +33.3 ps at SS, hold +10.2 ps at FF). The layout of
release 1.1 is in ``runs/12_release_1_1.rst``, and the runs that closed
1.3 are in ``runs/14_release_1_3.rst``.

Congestion
~~~~~~~~~~

The first global route of the placed top overflowed on 8,074 gcell edges,
mostly on M2, M4 and M6, at worst 193% where the spine meets ``u_tile_7``
and ``u_tile_1``. With the return chain in spine order it still overflowed on
8,195 edges. Counting the nets that span each vertical cut by their source
showed why: left to itself, global placement drew the trunk and return
chain registers toward the inner corner. The transmit gains' capture register
stood at x = 232 um, 124 um east of its memory, the west arm at x = 200 um and
the return stages of ``u_tile_0`` and ``u_tile_7`` east of x = 170 um, so the
96-bit gain bus, the trunk and the return words crossed the spine two or three
times: 857 nets spanned x = 170 um against about 700 horizontal tracks.

.. list-table::
   :header-rows: 1

   * - change
     - global route overflow (gcell edges)
   * - as first placed, return chain in spine order
     - 8,195
   * - registers of trunk, return chains and tile gates placed by rule
     - 0 on the placement, 10 after the tree (at the transmit gain
       channel's mouth)
   * - hub group out of that channel, east arm's middle stage over the hub
     - 0 after the tree and repair
   * - spine exactly 12 um, one M6 strap pair in it
     - 44 (the spine's west end, scale stage in the spine)
   * - placement density 0.8
     - 0
   * - 8 um pin channels, 1.08 um tile channels
     - 98 at density 0.7, 245 at 0.8
   * - scale stage placed by rule
     - 64 (CORDIC stages in the spine)
   * - placement density 0.9
     - 0

With the east arm's middle stage above ``u_tile_7`` most of its buses still
ran along the spine to x = 150 um before turning north, and only 40 nets used
the north strip at x = 140 um. Over the hub they leave the spine at once.
Global placement at a target density of 0.6 spread the CORDIC stages over up
to 100 um and missed setup by up to 180 ps in one draw.

The tightest cut is the spine's west end beside ``u_tile_0``, where the trunk
to six tiles, the west return chain and the scan and control nets leave the
hub. Global routing counts 515 horizontal tracks across the 12 um spine in
that gcell column, and every overflow of the later floorplans lay there (559
wanted with the scale stage in the spine). Whatever part of the hub's
own logic spreads east of it crosses it twice, so the hub is packed at a
density of 0.9 with the scale stage placed by rule
(``runs/07_spine_utilization.rst``). Long nets through this cut are also the
ones that the ECO stage buffers. Since release 1.1 the return stages of
``u_tile_5`` and ``u_tile_6`` and the receive gains of tiles 0, 1 and 7
stand in the north strip, and their buses no longer cross this cut
(``runs/11_spine_mouth.rst``).

Make targets of the top
~~~~~~~~~~~~~~~~~~~~~~~

These targets concern the top alone. The others, the hand-off among them,
are listed in ``doc/flow.rst``, section "Make targets".

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make boundary-paths``
     - where the top's share of the worst boundary paths goes: skew,
       clock-to-output, buffer trees, wire against the straight distance,
       logic after the pin, setup, and the tile's need
   * - ``make handoff-notch-test``
     - the abstract placed and routed in a small chip, with cells in the notch
   * - ``make bowhead_rse-mouth``
     - the nets across the spine's mouth by kind, the router's expected
       crowding there and a map of routing demand (``build/1g35/mouth/``)
