Bowhead-RSE specification
=========================

Bowhead-RSE is the ray-summation engine of the channel emulator. A pass starts
at a tick, every 640 cycles, and reads up to 512 rays, one a cycle, from the
ray tables. For each ray the top advances the ray's 32-bit Doppler phase, turns
the phase into a 16-bit complex phasor, scales it by the ray's amplitude and
reads the gains at the ray's departure and arrival angle bins. Eight hardened
tiles ``rse_tile``, one per receive antenna, multiply the phasor by their
receive gain and by one transmit gain in each of ``LANES`` lanes, and sum the
rays of each cluster into one tap per link. The taps go to a ping-pong tap
buffer that the convolver reads.

Everything runs on one clock ``clk`` in mode ``func``, 1.2288 GHz (813.8 ps) in
releases 1.0 to 1.2 and 1.35168 GHz (739.8 ps) in release 1.3 (see `Release
1.3: the 1.35168 GHz grade`_). Release 1.4 is one layout judged at both
clocks (see `Release 1.4: tile budgets bounded by the top`_). Scan shift
runs at 100 MHz (mode ``shift``). The kit is ASAP7. Ports, registers,
the configuration packet and the cycle-exact behaviour at the ports are given
in the interface note (``doc/interface.rst``); this note gives the function and
the structure behind them.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
   * - top
     - ``bowhead_rse``
     - 1
     - 17,774 of its own
   * - tile
     - ``rse_tile``
     - 8, ``u_tile_0`` to ``u_tile_7``
     - 15,524

The sizing parameter ``LANES`` lives in package ``rse_pkg``. The engine serves
8 x ``LANES`` links. ``LANES`` was set after the first synthesis to the value
(3 or 4) whose tile size lay nearest the first estimate of 25,000 cells, and
is 4 (``runs/01_lanes.rst``).

Size
~~~~

The first estimates were 25,000 cells for the tile, 16,000 for the top's own
logic and about 216,000 placed in the engine. The tile's estimate was high,
and with it the engine's. It assumed 2,500 flops and 22,500 gates. At
``LANES`` = 4 the tile has 2,122 flops and 13,402 other cells, 10,496 of them
the logic of its five complex multipliers (table below), which use radix-4
Booth digits and carry-save rows and map to fewer gates than the estimate
allowed. The planned sizes above are therefore the measured ones, sign-off's
``synth_cells`` from ``make signoff`` at commit 9ab2fd3, the same again at
ddb5a87 (``runs/signoff.csv``). Nothing was added to reach the estimate and
nothing was cut from the function. The engine synthesizes to 141,966 cells
(the top and eight tiles). Its final layout at ddb5a87 holds 158,464 standard
cells (the top's 23,392 and 8 x 16,884), which include the clock trees,
buffers and hold repair that the layout flow adds, and besides them 12,794
tap cells, 31,317 decap cells and 798,313 fillers (the final DEFs of
``make signoff`` at that commit). At release 1.1 (``make signoff`` at eb1314c) the top
synthesizes to 17,721 cells against the tile's new views, and the final
layouts hold 164,494 standard cells (the top's 25,950 and 8 x 17,318, with
1,250 and 468 spare cells), 12,794 tap cells, 31,430 decap cells and 775,900
fillers. Release 1.2 connects 64 of each tile's spare gates and adds no cell.

The locked limits give ``cells`` as 50,000 for the tile and 32,000 for the
top. These are ceilings at twice each first estimate, not the planned sizes,
and both netlists lie far inside them.

The tile's cells by function at ``LANES`` = 4 are listed below. They were
counted by ``make cell-breakdown`` (``scripts/cell_breakdown.py``) on the
synthesized netlists of that run, ``make signoff`` at commit 9ab2fd3.
Flops, clock gates and macros keep the RTL's instance names and are
grouped by name pattern (for example ``g_lane[*].u_lane.accumulator_*``).
The groups of both levels are listed at the head of the script. Logic
cells are not named by synthesis, so each is counted with the registers,
macros and output ports whose inputs it feeds, found by tracing back from
each of them to the previous registers. A cell that feeds several groups
is counted once, as shared by them. The script fails if it cannot read the
netlist or a cell's pins, or if its total differs from the netlist's
instance count.

.. list-table::
   :header-rows: 1

   * - part
     - widths
     - flops
     - cells
   * - input registers
     - phasor 2 x 16 bits, receive gain 2 x 12 bits
     - 56
     - 56
   * - receive multiply
     - 16-bit complex phasor by 12-bit complex gain, rounded to 2 x 18 bits,
       two stages
     - 210
     - 2,336
   * - four lane multipliers
     - 18-bit complex product by 12-bit complex gain, 2 x 31 bits, two
       stages with the gain and operand registers
     - 1,376
     - 9,746
   * - eight accumulators
     - 40 bits, I and Q of each lane, load or add in one cycle
     - 320
     - 2,471
   * - rounding and tap word
     - bits 39:15 to 16 bits, nearest even, saturating, lane mask, 128-bit
       output word
     - 128
     - 735
   * - shared by the accumulators and the rounding
     -
     -
     - 101
   * - control and clock gates
     - stage valid bits, six clock gates and their enables
     - 32
     - 74
   * - scan outputs
     - four buffers, tied low until the chains are stitched
     -
     - 4
   * - shared by the multipliers and the scan outputs
     - the tie-low cell
     -
     - 1
   * - total
     -
     - 2,122
     - 15,524

The tile's word leaves through the top's two return chains, which hold eight
128-bit stages (1,034 flops, two clock gates and 2,593 cells of the top,
counted the same way). The top's own logic came to 17,774 cells, 11% above
its estimate. Its largest parts are the phasor CORDIC (6,351 cells, 18-bit x
and y and a 32-bit angle over 16 micro-rotations), the return chains, the
trunk to the tiles (2,059) and the amplitude scaling (1,500).

Memories
--------

All seven are ``fakeram_256x128`` behind the wrapper ``rse_sram_256x128``.

.. list-table::
   :header-rows: 1

   * - instance
     - contents
     - access in a pass
   * - ``u_ray_even``, ``u_ray_odd``
     - ray words of even and odd rays
     - read every other cycle, written back in a free cycle
   * - ``u_tx_gain``
     - transmit gains by departure bin
     - one read per ray
   * - ``u_rx_gain_lo``, ``u_rx_gain_hi``
     - receive gains of antennas 0 to 3 and 4 to 7 by arrival bin
     - one read each per ray
   * - ``u_tap_0``, ``u_tap_1``
     - taps, ping-pong
     - active buffer: tap writer; idle buffer: read port

Ray word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - phase, unsigned, one turn is 2^32
   * - 63:32
     - phase increment per pass
   * - 79:64
     - amplitude, unsigned, 65535 is just under 1.0
   * - 87:80
     - departure bin (transmit gain address)
   * - 95:88
     - arrival bin (receive gain address)
   * - 96
     - cluster end
   * - 127:97
     - kept as written

Gain words hold four complex gains, entry k in bits ``24k+23:24k`` with the
in-phase part in the low 12 bits and the quadrature part above, both signed
(2047 is just under 1.0). In ``u_tx_gain`` entry k is transmit antenna k. In
``u_rx_gain_lo`` entry k is receive antenna k, in ``u_rx_gain_hi`` receive
antenna k+4. ``u_tile_k`` serves receive antenna k: entry k of
``u_rx_gain_lo`` for k below 4, entry k-4 of ``u_rx_gain_hi`` above. Bits
127:96 are not used.

Arithmetic
----------

Every step below is exact in the reference model (``model/rse_model_pkg.sv``) and
in the RTL. ``>>>`` is an arithmetic right shift (rounding toward minus
infinity).

Phase update
~~~~~~~~~~~~

The phasor of a pass uses the stored phase p. The stored phase then becomes
``(p + increment) mod 2^32``. Every pass writes back all ``RAY_COUNT`` rays,
whatever the cluster rule decides.

Phasor
~~~~~~

The quadrant is ``q = p[31:30]`` and the residual angle ``r = p[29:0]``. A
CORDIC in rotation mode with 18-bit signed x and y and a 32-bit signed angle z
runs 16 micro-rotations:

::

   x = 79500, y = 0, z = r
   for i = 0 .. 15
       if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]
       else:       x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]

All three updates of one micro-rotation use the values before it. ``A[i]`` is
``round(2^32 * atan(2^-i) / (2 pi))``:

.. list-table::
   :header-rows: 1

   * - i
     - A[i]
     - i
     - A[i]
   * - 0
     - 536870912
     - 8
     - 2670163
   * - 1
     - 316933406
     - 9
     - 1335087
   * - 2
     - 167458907
     - 10
     - 667544
   * - 3
     - 85004756
     - 11
     - 333772
   * - 4
     - 42667331
     - 12
     - 166886
   * - 5
     - 21354465
     - 13
     - 83443
   * - 6
     - 10679838
     - 14
     - 41722
   * - 7
     - 5340245
     - 15
     - 20861

The start value 79500 times the CORDIC gain (1.64676) is 130917, so x and y
stay inside 18 bits with room for the truncation of each shift. The quadrant
then gives ``(u, v)``: q = 0 gives (x, y), q = 1 gives (-y, x), q = 2 gives
(-x, -y) and q = 3 gives (y, -x). The phasor is ``P_I = (u + 2) >>> 2`` and
``P_Q = (v + 2) >>> 2``, signed 16 bits, never saturated.

Amplitude scaling
~~~~~~~~~~~~~~~~~

With amplitude a (unsigned 16 bits), ``S_I = (P_I * a + 32768) >>> 16`` and
likewise ``S_Q``. S is signed 16 bits and cannot overflow. The tiles receive
``{S_Q, S_I}``.

Receive product (tile)
~~~~~~~~~~~~~~~~~~~~~~

With the tile's receive gain g (signed 12-bit ``g_I``, ``g_Q``):

::

   R_I = (S_I*g_I - S_Q*g_Q + 1024) >>> 11
   R_Q = (S_I*g_Q + S_Q*g_I + 1024) >>> 11

R is signed 18 bits and is never saturated. For any 16-bit S and 12-bit g
the magnitude of R stays at or below 65520, and for phasors, whose magnitude
is at most 32767, below 46342.

Lane product and accumulation (tile)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With lane k's transmit gain t (signed 12-bit ``t_I``, ``t_Q``), the product
keeps full precision in 31 bits:

::

   L_I = R_I*t_I - R_Q*t_Q
   L_Q = R_I*t_Q + R_Q*t_I

Each lane holds 40-bit accumulators for I and Q. On the first ray of a cluster
the accumulator loads L (sign-extended), and on every other ray of the cluster
it adds L. No clear cycle is needed.

Tap rounding (tile)
~~~~~~~~~~~~~~~~~~~

At a cluster's last ray each lane rounds accumulator bits 39:15 to the nearest
integer, ties to even, and saturates to the symmetric range -32767 to 32767:

::

   t = acc >>> 15
   f = acc[14:0]
   if f > 16384 or (f == 16384 and t is odd):  t = t + 1
   tap = min(max(t, -32767), 32767)

Every tap therefore negates within 16 bits, and ``16'h8000`` never leaves a
tile. A disabled lane's field of the tap word is zero.

The range is that of release 1.2. Releases 1.0 and 1.1 saturate to -32768
at the low end. Releases 1.2 and 1.3 keep their rounding, which loads -32768
into the tap word register, and change the field on its way to the port:
bit 0 of each 16-bit field leaves the tile as bit 0 OR (bit 15 AND NOT any
of bits 14 to 1), so a register field of ``16'h8000`` leaves as
``16'h8001`` and every other value passes unchanged (see `Release 1.2: the
metal-only change`_). Since release 1.4 the same logic stands before the
tap word register, which holds the saturated field, and the port shows the
same word at the same edge (see `Saturation in the tap word register`_).

Cluster rule
~~~~~~~~~~~~

Rays of a pass are grouped into clusters by the cluster-end bit of each ray
word, up to 32 clusters. The last ray of the pass also ends a cluster, whether
or not its bit is set. A cluster end counts only if it comes at least eight
rays after the previous counted end; the first cluster of a pass has no lower
bound. The rule is applied in order of ray index:

::

   ends = 0, last = none, bad = no
   for i = 0 .. RAY_COUNT-1
       if ends == 32:
           ray i is left over: not sent to the tiles, bad = yes
           continue
       ray i is sent to the tiles, first of its cluster if it follows a counted end
       end = ray i's cluster-end bit, or i == RAY_COUNT-1
       if end and (ends == 0 or i - last >= 8):
           ray i is the last of cluster number ends; ends = ends + 1; last = i
       else if end:
           bad = yes     (an early end is dropped; at the last ray the
                          cluster cannot close and its taps are not written)

A counted end writes the cluster's eight tap words (one per tile) at address
``{cluster[4:0], tile[2:0]}`` of the active tap buffer. A pass with
``bad = yes`` sets ``cfg_status[1]``, and the next pass does not swap the tap
buffers, so the convolver keeps the last good taps. Left-over rays are still
read and have their phases advanced. Because counted ends are at least eight
rays apart, a tile's output word is never reloaded before the top has
collected it.

Masks
~~~~~

The shadow ``TILE_MASK`` and ``LANE_MASK`` of a pass decide which tiles and
lanes run. A disabled tile's tap words are written as zero by the tap writer.
A disabled lane's field is written as zero.

Ray pipeline
------------

Stage numbers count edges after the edge at which the sequencer's read of a ray
is clocked into its ray table (edge T+6+i for ray i, see the interface note).

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - ray i read from table ``i % 2`` at address ``i / 2``
   * - 1
     - ray word registered beside its macro
   * - 2
     - phase update and cluster rule registered; angle bins delayed
   * - 3 or 4
     - write-back of the ray word with the new phase, in the first edge from 3
       on at which that macro is not read
   * - 2 to 10
     - phasor: quadrant, 16 micro-rotations two per stage, rounding
   * - 11 to 12
     - amplitude scaling; receive gains read at 11
   * - 13
     - transmit gains read
   * - 13 to 15
     - trunk, three register stages to every tile
   * - 16
     - tile input registers (tile edge c)
   * - 23
     - tile output word loaded (c+7)
   * - 24 to 31
     - the tile words move along the two return chains to the tap writer
   * - 26 to 33
     - the cluster's eight words written to the tap buffer

The last tap word of a cluster is written 33 edges after its last ray's read,
against the bound of 48, and a 512-ray pass ends 550 edges after its tick,
against 640.

Tile
----

A tile registers its inputs, forms the receive product in two stages, copies
it with each lane's own transmit gain (already recoded into radix-4 Booth
digits) into that lane's operand registers, forms
the lane product in two stages, accumulates in a one-cycle loop and rounds at
the cluster end. The tap word and ``tap_valid`` are registered outputs, each
port behind a buffer of its own. In releases 1.2 and 1.3 bit 0 of each tap
field passed the saturation logic after its register on the way to the
port; since release 1.4 the saturation stands before the register.

Clocking and clock gates
------------------------

Every clock gate is the wrapper ``rse_clock_gate`` around the kit's
integrated clock gate, with its test enable on ``scan_en``. A gate's enable
comes from a register beside it, computed one cycle ahead. A gate that serves
pipeline stages is enabled by the OR of the valid bits of every stage it
clocks and of the valid bit one cycle ahead, so the first ray is captured and
the last drains. Reset opens every gate, so that synchronous resets reach every
register.

.. list-table::
   :header-rows: 1

   * - level
     - gate
     - open while
   * - top
     - one per tile, driving the tile's ``clk``
     - tile enabled in the shadow mask and pass window open
   * - top
     - ray pipeline
     - pass window open
   * - top
     - trunk and return path, one per arm
     - pass window open
   * - top
     - configuration assembly
     - a beat is accepted or pending
   * - top
     - tap read port
     - a read request is in flight
   * - tile
     - input and receive stages
     - ray in these stages or arriving
   * - tile
     - each lane
     - lane enabled and a ray in the lane or arriving
   * - tile
     - output word
     - cluster end arriving

A gated register holds its value, so every multiplier operand is steady while
its lane, its tile or the engine is idle. Only the reset tree, valid bits,
counters and port input registers run on the free clock. Registers and clock
buffers are never SLVT.

Reset
-----

``rst_n`` passes the two-register synchronizer ``rse_sync`` on the west edge,
then a pipelined synchronous reset tree with one register stage per tile
branch. Every register with a reset resets synchronously. Datapath registers
have no reset. The port timing of reset is in the interface note.

Scan
----

The design is full scan. Scan flops are swapped in after the floorplan and
stitched by location after the first global placement, four chains in a tile
and sixteen at the top, each top chain passing through two tile chains and a
share of the top's own registers. The RTL declares the scan ports with outputs
tied low. In shift mode ``scan_en`` is 1 and every clock gate passes the clock.
After the last shift cycle ``scan_en`` falls, and at least one full 10 ns cycle
passes before the first capture pulse at the functional clock, so the fall of
``scan_en`` is timed at 10 ns in mode ``shift``.

Power
-----

Idle is the clock root, the free-running registers and leakage; the targets are
15% of full load at idle (tables loaded, no pass) and 35% at partial load (two
lanes in four tiles, 240 rays). SLVT is kept to 25% of cells and used only on
paths that need it.

Floorplan
---------

The outline is an L whose north-east notch, 40% of the width and half the
height, holds the convolver. A horizontal spine, 12 um tall, runs just below
half the height and carries the ray trunk outward and the tap return chains to
the tap writer at the inner corner. The south row holds, west to east, the hub
with the five table SRAMs, ``u_tile_0``, ``u_tile_1``, the tap buffer pair,
``u_tile_2`` and ``u_tile_3``. The west arm above the spine holds
``u_tile_4`` to ``u_tile_7``, mirrored about the x axis. Every tile has its
pins on the edge that faces the spine. Configuration, tick, reset and scan pins
are on the west edge; the tap port faces the notch. Tiles route up to M6, the
top up to M7, and M8 and M9 carry the top's power.

Spare cells
-----------

From release 1.1 both levels keep spare gates in their base layers, so that a
late functional fix can be made in metal and vias only. The gates are LVT
cells of eleven kinds: ``NAND2x1``, ``NAND4xp75``, ``NOR2x1``, ``NOR4xp75``,
``INVx1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and
``BUFx2``. There is no spare flop, because an unclocked register off the
chains would have to be explained to the timing, equivalence and scan checks,
and a fix that needs new state is not made in metal only.

The gates stand in groups of a few short rows, about 4 um wide. Each group
has one ``TIELOx1`` that drives every input of its gates on the net
``spare_gNN_low``, and every gate output is left open. The cells are named
``spare_gNN_KIND_I`` and ``spare_gNN_tie``. They are created by
``flow/common/spares.tcl`` in each level's ``place.tcl`` right after global
placement, on free sites of the rows in the rows' orientation, clear of taps,
blocks and placement blockages, then fixed (``FIRM``) and marked dont-touch.
The scan stitch, repair, legalization, the clock tree and routing therefore
work around them and never move them.

Two mixes are used. A change group holds twice the gates of a trial mapping
of a representative change and one gate of every other kind. It stands at
the logic that the change touches, found on the placed design by name: the
centre of the registers named, or of the logic cells between the named
registers and the previous ones. A cover group holds every kind at least
once. Cover groups are added one at a time at the worst covered part of the
rows until every point of the level's rows is within 15 um of a group
centre.

.. list-table::
   :header-rows: 1

   * - group
     - nand2
     - nand4
     - nor2
     - nor4
     - inv
     - aoi21
     - oai21
     - aoi22
     - oai22
     - xor2
     - buf
     - gates
   * - tile change group
     - 2
     - 2
     - 6
     - 4
     - 2
     - 1
     - 2
     - 1
     - 1
     - 1
     - 1
     - 23
   * - top change group
     - 2
     - 1
     - 1
     - 1
     - 2
     - 2
     - 2
     - 1
     - 1
     - 1
     - 1
     - 15
   * - cover group
     - 2
     - 1
     - 2
     - 1
     - 2
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 14

Trial mappings
~~~~~~~~~~~~~~

Each trial change is a small module in ``tests/spare_trial/``, which is not
part of the design. ``make spare-trial`` maps it for area with every cell but
the eleven spare cells barred, and counts its gates by kind into
``runs/spare_trial.csv``:

- tile: the symmetric saturation of release 1.2 in one 16-bit tap field, new
  bit 0 = bit 0 OR (bit 15 AND NOT any of bits 14 to 1)
  (``tap_field_saturation.sv``), 9 gates: 2 NOR4, 3 NOR2, 1 NAND4, 1 NAND2,
  1 OAI21 and 1 INV.
- top: the sticky refused-tick status bit ``cfg_status[STATUS_REFUSED]`` of
  ``rse_cfg_registers`` with a second set term, a tick while ``ENABLE`` is
  low (``status_refused_set.sv``), 4 gates: 1 NAND2, 1 AOI21, 1 OAI21 and
  1 INV.

The tile's change touches eight fields, each in its own group, so the pool
beside each field holds twice that field's mapping.

Tile
~~~~

Change groups stand beside each lane's rounding (the logic between
``g_lane[k].u_lane.accumulator_i`` and ``accumulator_q`` and the lane's 32
bits of ``tap_fields``) and beside each of the eight 16-bit fields of
``tap_fields``, the output word. Release 1.2 may place the fix on either side
of the tap word register, so both get a group. It was placed after the
register (see `Release 1.2: the metal-only change`_). Measured on the
layout of ``make signoff`` at commit eb1314c with ``make rse_tile-spares``,
``make rse_tile-final-targets`` and the sign-off command's run:

- 24 groups, 12 change and 12 cover, 444 gates and 24 tie cells
  (55.3 um2, 1.2% of the core): 48 NAND2, 36 NAND4, 96 NOR2, 60 NOR4,
  48 INV, 24 AOI21, 36 OAI21, 24 AOI22, 24 OAI22, 24 XOR2 and 24 BUF.
- Each change group stands within 1.4 um of its site. Within 10 um of every
  site there are at least six times the trial's gates of each kind.
- Every row point is within 14.86 um of a group centre.
- Utilization 58.3% (57.1% in 1.0), SLVT 5.5% of cells and 98.5% of the
  flops behind clock gates. The final stage's own timing report
  (``5_final_summary.txt``) gives 30.6 ps of worst setup slack at SS and
  11.3 ps of hold at FF (31.9 ps and 14.3 ps in 1.0).
- The sign-off command's structure check passes with no allowance for the
  spare cells, since it does not report their tied inputs or open outputs,
  and its equivalence check passes. The scan shift simulation (``make
  rse_tile-scan-sim``) passes on all four chains.

``make rse_tile-spares`` (``scripts/check_spares.tcl``) holds the final
layout to these rules: every spare cell of ``2_place.def`` is in
``5_final.def`` at the same place and orientation and fixed, every gate
input is on its group's tie net, every output is open, none is in the
spine's mouth, the coverage is within 15 um, and the pool within 10 um of
each change site holds at least twice the trial's gates of every kind.
``make check-faults`` sees it fail on a spare gate moved by one site and on
a layout without its NOR4 spares.

Top
~~~

Change groups stand beside the configuration registers
(``u_cfg_registers``: ``enable``, ``ray_count``, ``tile_mask``,
``lane_mask``), the status bits ``cfg_status``, the logic between them and
the ``cfg_status`` ports, the register decode of the configuration parser
(``u_cfg_parser.register_write``, ``register_value``, ``enable_value``) and
the tap writer ``u_tap_writer``. No group stands at the spine's mouth beside
``u_tile_0``, where routing is tightest: the box from 13 um west to 22 um
east of that tile's west edge and from 14 um below to 17 um above its top
edge (x 95.6 to 130.6 um, y 99.4 to 130.4 um) holds no spare cell. The 15 um
rule is therefore measured outside that box, and row points inside it are
up to 27.48 um from a group.

The top, measured on the layout of ``make signoff`` at commit eb1314c,
which holds the mouth change of ``runs/11_spine_mouth.rst``, with ``make
bowhead_rse-spares`` and ``make bowhead_rse-final-targets``:

- 83 groups, 5 change and 78 cover, 1,167 gates and 83 tie cells
  (138.7 um2): 166 NAND2, 83 NAND4, 161 NOR2, 83 NOR4, 166 INV, 88 AOI21,
  88 OAI21, 83 AOI22, 83 OAI22, 83 XOR2 and 83 BUF.
- Each change group stands within 0.11 um of its site, and holds twice the
  trial's gates.
- Every row point outside the mouth box is within 14.94 um of a group
  centre; inside the box row points are up to 27.48 um from one.
- Engine utilization 53.4% (52.4% in 1.0), SLVT 7.5% of the top's cells and
  92.0% of its flops behind clock gates. The final stage's own timing report
  gives 29.0 ps of worst setup slack at SS and 10.8 ps of hold at FF (24.6 ps
  and 9.3 ps in 1.0), and the router left no violation.
- The sign-off command's structure and equivalence checks pass with no
  allowance for the spare cells, and the scan shift simulation
  (``make bowhead_rse-scan-sim``) passes on all sixteen chains.

An allowance for the spare cells in the structure check cannot be listed:
the command fails an ``[[allow]]`` entry that matches no finding, as an entry
``constant_output`` for ``spare_g*`` did on the tile (``--only structure``).

Release 1.2: the metal-only change
----------------------------------

Release 1.2 makes the tap range symmetric (see `Tap rounding (tile)`_) by a
change in metal and vias on the routed tile of release 1.1. The RTL,
reference model, bench, flow and constraints of 1.1 stay as they are, so
that make rebuilds 1.1's layouts, and the build stops when a rebuilt final
DEF differs from the hash that 1.1 recorded (``doc/release_notes.rst``).
The changes to the RTL, the model and the benches are
``eco/release_1_2.patch``, which the make files of release 1.2's sign-off
commit c87f64c apply to a copy under ``build/eco/src``. Release 1.3 folds
the patch into the RTL, model and benches, and ``make release-1.2``
rebuilds 1.1 and the change in a worktree of c87f64c. The layout flow of
the change is in ``doc/flow.rst``.

Where the logic sits
~~~~~~~~~~~~~~~~~~~~

The new logic sits after the tap word register, between ``tap_fields`` and
the ``tap_word`` ports, and the RTL patch puts it in the same place, so that
equivalence compares the same registers. On the 1.1 tile at SS the paths
from the tap word registers to the ports have at least 370.3 ps of slack,
and the rounding paths into those registers at least 146.6 ps
(``make tap-paths``, ``runs/12_release_1_1.rst``). A spare gate cannot be
resized, so the logic goes on the paths with the most slack.

Changed ports and their cones
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The elaborations of 1.1's RTL and of the patched RTL were compared endpoint
by endpoint, every output port bit and every register input bit, 2,255 in
all (``scripts/eco_cones.py`` of c87f64c). Eight differ: the ports
``tap_word[16f]`` for f = 0 to 7, bit 0 of each field. No register input differs, so the
change needs no new state.

Each changed port reads the 16 registers of its field. Synthesis maps this
cone onto the spare gates' cells alone, into 8 gates: 3 ``NAND4xp75``,
1 ``NOR4xp75``, 1 ``NAND2x1``, 1 ``OAI21x1`` and 2 ``INVx1``, all LVT. The
cone reads the registers' ``QN`` outputs, since the scan flops have no
``Q``. In 1.1's layout bit 0 of a field reaches its port through an inverter
and a port buffer. The cone drives the inverter's input, which leaves the
bit 0 register's ``QN`` net. The inverter, the port buffer and the port's
net stay as they are. The trial mapping of 1.1 (see `Trial mappings`_)
took 9 gates for the same function from the true outputs to a true output.

Spare gates used
~~~~~~~~~~~~~~~~

The eight cones use 64 of the tile's 444 spare gates, all from its twelve
change groups (``spare_g00`` to ``spare_g11``). Each gate is the free spare
of its cell nearest the centre of its cone's registers and inverter, and
none is more than 11.0 um from it (Manhattan distance).

.. list-table::
   :header-rows: 1

   * - kind
     - used
     - pool
     - free after 1.2
   * - ``nand4``
     - 24
     - 36
     - 12
   * - ``nor4``
     - 8
     - 60
     - 52
   * - ``nand2``
     - 8
     - 48
     - 40
   * - ``oai21``
     - 8
     - 36
     - 28
   * - ``inv``
     - 16
     - 48
     - 32
   * - ``nor2``, ``aoi21``, ``aoi22``, ``oai22``, ``xor2``, ``buf``
     - 0
     - 216
     - 216
   * - total
     - 64
     - 444
     - 380

Nets the change reroutes
~~~~~~~~~~~~~~~~~~~~~~~~

The change must reroute 204 of the tile's nets:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - wiring
   * - outputs of the new gates (``eco_tap_word_N_gI``)
     - 64
     - routed whole
   * - ``QN`` nets of the bit 0 registers, which lose the inverter's input
       and gain a cone input
     - 8
     - five keep their wires, less the first-metal via on the inverter's
       input, and gain a branch; three, whose wires lay on M1 to M3 alone,
       are routed whole
   * - tie nets of the twelve groups (``spare_gNN_low``), which lose the
       inputs of the gates used
     - 12
     - routed whole (their wires lay on M1 to M3 alone)
   * - register outputs that gain cone inputs
     - 120
     - 119 keep their wires and gain a branch from their driver to the new
       pins; one (``_00012_``) is routed whole, because the router left a
       spacing finding on its branch in the first pass
   * - total
     - 204
     -

A net that loses a pin keeps its old wires where that costs no mask beyond
those the change needs anyway: the cut step (``scripts/eco_cut.py`` of
c87f64c) takes away only the first-metal via on the lost pin, leaves the
rest of the old path as a stub of the net, and traces the net's remaining
pins through its remaining wires. A net whose wires lie on M1 to M3 alone is
routed whole instead. The new gate nets, the nets routed whole and the
branches are routed alone, on M2 and M3, with every other net held. The
router left no violation among them. The other 19,517 nets of the tile keep
their DEF entries byte for byte, and no cell is added, removed, moved or
resized. The tile's pins, outline and abstract (``rse_tile.lef``) are those
of 1.1, the abstract byte for byte.

Layers and masks
~~~~~~~~~~~~~~~~

The change adds 2,751 wire and via statements and takes away 890, all on M1,
M2 and M3 and the vias V1 and V2 (``scripts/eco_splice.py`` of c87f64c). The
old wires of the five bit 0 nets that ran on M4 and M5 stay as they were.
The change therefore costs the masks of five layers: M1, V1, M2, V2 and M3.

.. list-table::
   :header-rows: 1

   * - layers
     - change
   * - M1, V1, M2, V2, M3
     - shapes added and taken away
   * - V3, M4 and above
     - unchanged (frozen in ``signoff/rse_tile-eco.toml`` of c87f64c)
   * - implants, active, poly and the other base layers
     - unchanged, since no cell changes

Nothing of the top's own changes: its netlist, placement, clock tree and
every layer are those of 1.1 (the top's ECO stage stops the build unless
its copy's DEF hashes to 1.1's recorded sum and its database, netlist and
parasitics are 1.1's byte for byte). In the chip, the five masks change inside the eight tile
instances only.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched reference model defines the new range (``round_tap`` in
``model/rse_model_pkg.sv`` after the patch). The patched tile bench has a
run ``+test=saturate`` in which, for I and Q of every lane, a tap rounds to
exactly -32768, one saturates from below it, and taps of -32768 + 2^k for
k = 1 to 14 are reached. The top bench's ``extremes`` run reaches -32768
and -32769 in every lane of every tile. Three faults of the new logic, each
a patch of the release patch in ``eco/faults/`` at 1.2 and of
``rtl/rse_tile.sv`` in ``tests/cases/saturation`` since 1.3, must fail the
patched tile bench. Each level's ECO sign-off configuration holds the
layout to the changes above: no cell added, removed, moved or resized, at
most 204 nets rerouted in the tile and none in the top.

Release 1.3: the 1.35168 GHz grade
----------------------------------

Release 1.3 is release 1.2's engine, with the same function cycle for cycle
(the symmetric tap range included), closed in ``func`` at 1.35168 GHz, a
period of 739.8 ps: ten cycles a sample give 135.168 MSPS. Its RTL, model
and benches are release 1.2's, with ``eco/release_1_2.patch`` folded into
``rtl/``, ``model/`` and ``tb/``, so every latency at the ports of both
levels is 1.2's: 33 cycles from a cluster's last ray read to its last tap
write, and a 512-ray pass in 550 cycles. Scan shift stays at 100 MHz.

Every other target is the same: SS 0.63 V 100 C with 5% OCV and hold also
at FF, uncertainty 25 ps for setup and 8 ps for hold, the top's port budgets
in ps (configuration 400, tick 370, tap port 325), SLVT at most 25% of the
cells, at least 90% of the flops behind clock gates, static IR within 1% in
the tile and 2% at the top, idle power at most 15% and partial load at most
35% of full load, and the outline, pins, floorplan and channels of release
1.2. The IR analysis counts each SRAM at 2.75 mW, its 2.5 mW at 1.2288 GHz
scaled with the clock.

At 1.3 the tile's port budgets stay 162.8 ps in ``func``, now a fixed time
and not a fifth of the period, since the top's side of these paths does not
shrink with the clock; ``shift`` keeps 2.0 ns. Release 1.4 replaces them by
a budget for each port group (see `Tile port budgets`_). The grade's
configurations are ``signoff/rse_tile-1g35.toml`` and
``signoff/bowhead_rse-1g35.toml``, and the grade builds in ``build/1g35``. Releases 1.1 and 1.2 are rebuilt from
their sign-off commit (``make release-1.2``, ``README.rst``).

Release 1.4: tile budgets bounded by the top
--------------------------------------------

Release 1.4 is release 1.3's engine, with the same function cycle for
cycle. The model, the benches, the ports and every latency at the ports of
both levels are those of 1.3, and so are the top's RTL, the outline, the
pins and the floorplan. The tile's RTL changes in one place, where the
saturation sits. What changes is where the tile's port budgets come from:
each group of tile ports has its own budget, set from the top's side of its
paths as measured on routed layouts, and a boundary check holds both levels
to it. One layout, built at 739.8 ps, is judged by sign-off at both grades;
the README gives its status.

Saturation in the tap word register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The symmetric saturation of `Tap rounding (tile)`_ now stands before the tap
word register, between the lane enables' field select and ``tap_fields``.
The register holds every field saturated, so a field of ``16'h8000`` is held
as ``16'h8001``, and it drives the ``tap_word`` ports through their output
buffers alone. The ``tap_word`` port shows the same word at the same edge as
in 1.3 (edge 23 of the ray pipeline, c+7 in the tile). A disabled lane's
field is zero, which saturates to itself, and the register has no reset
value. ``tap_valid`` was a register output already.

The move was made because the logic after the register left no budget for
the ``tap_word`` group on 1.3's layouts (``runs/15_boundary_1_3.rst``). On
the tile's timing view the arc from ``clk`` to ``tap_word[0]`` falls from
440.1 ps at 1.3 to 297.0 ps on the layout of 1.4
(``runs/17_release_1_4.rst``).

Tile port budgets
~~~~~~~~~~~~~~~~~

A budget is the time that the top's side of a path across the tile's edge
may take, counted from the mean clock arrival at the tile's registers: the
maximum input or output delay of the tile's constraints. The minimum delay
bounds the top's earliest change at an input (it may come up to 25 ps
before that arrival) and the top's hold requirement at an output. Ports
whose shares differ have groups of their own. The budgets are fixed times,
the same at both grades, in ``constraints/rse_tile/func_clock.sdc``
(``func``) and ``shift.sdc`` (``shift``), and in the ``[[timing.port]]``
tables of both tile configurations (``signoff/rse_tile.shared.toml``).

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - ``func`` max / min (ps)
     - ``shift`` max / min (ps)
   * - ``ray_control``
     - ``ray_valid_next``, ``ray_valid``, ``ray_first``, ``ray_last`` in
     - 400 / -25
     - 2,000 / -25
   * - ``ray_phasor``
     - ``ray_phasor[31:0]`` in
     - 450 / -25
     - 2,000 / -25
   * - ``ray_rx_gain``
     - ``ray_rx_gain[23:0]`` in
     - 440 / -25
     - 2,000 / -25
   * - ``ray_tx_gain``
     - ``ray_tx_gain[95:0]`` in
     - 455 / -25
     - 2,000 / -25
   * - ``lane_en``
     - ``lane_en[3:0]`` in
     - 210 / -25
     - 2,000 / -25
   * - ``rst``
     - ``rst`` in
     - 250 / -25
     - 2,000 / -25
   * - ``tap_word``
     - ``tap_word[127:0]`` out
     - 430 / 0
     - 2,000 / 0
   * - ``tap_valid``
     - ``tap_valid`` out
     - 530 / 0
     - 2,000 / 0
   * - ``scan_en``
     - ``scan_en`` in
     - held at 0
     - 3,700 / -25
   * - ``scan_in``
     - ``scan_in[3:0]`` in
     - 162.8 / -25, unused
     - 2,000 / -25
   * - ``scan_out``
     - ``scan_out[3:0]`` out
     - 162.8 / 0, unused
     - 2,000 / 0

``scan_en`` reaches the tiles through the top's buffer tree after the top's
own 2.0 ns input budget, so its budget in ``shift`` is 2.0 ns, the tree of up
to 1.6 ns measured on the layouts of 1.4 and a margin. In ``func`` the scan
ports keep release 1.3's 162.8 ps, and ``scan_en`` is held at 0 by case
analysis in ``func.sdc``. The timing views are written without that case
analysis, so that they keep their checks at ``scan_en`` for the top's
``shift`` mode. The derivation of each budget is in the flow notes
(``doc/flow.rst``).

Synthesis and layout of the tile read ``func_layout.sdc``, which adds 20 ps
to every budget and lets every input change 5 ps earlier (30 ps before the
mean clock arrival), so that the tile keeps at least 20 ps between its own
side of each port path and the budget that sign-off reads from
``func.sdc``, and 5 ps of hold at its inputs.

The boundary check
~~~~~~~~~~~~~~~~~~

``make tile-boundary`` (``boundary.mk``, ``scripts/tile_boundary.tcl``)
times the top's paths into and out of every tile and judges each pin
against its own group's budget. Setup is timed at SS and hold at FF, the
functional ports in ``func`` and ``scan_en``, ``scan_in*`` and
``scan_out*`` in ``shift``, chains from tile to tile included. The top is
timed with the tiles as timing views and flat with their final netlists and
parasitics. In the definitions below, t_clk is the mean clock arrival at the
tile's registers, T the period and u the setup uncertainty:

- share at an input: the latest arrival at the tile's pin less t_clk
- share at an output: (T - u) + t_clk less the earliest required time at
  the pin
- need: (T - u) less the budget less the worst slack at the pin in the
  tile alone, on its final netlist and parasitics with its own
  constraints
- E at an input: the earliest arrival at the pin less t_clk
- H at an output: the latest hold requirement at the pin less the hold
  uncertainty and t_clk

A pin passes setup when its share margin (budget less share) and its need
margin ((T - u) less need less budget) are each at least 20 ps and the
top's slack is not negative. It passes hold when E is at least the tile's
minimum input delay, or H at most minus its minimum output delay, and the
top's hold slack is not negative. The share of ``scan_en`` is the top's
own input budget plus its tree. A pin without a timed path fails, and an
output that the top leaves unloaded is listed and not judged (``tap_valid``
of ``u_tile_3`` and ``u_tile_4``, which head the return chains). The check
runs at both grades (``make tile-boundary-1g35`` and
``tile-boundary-1g23``) and is a step of ``make signoff`` at each. Shares
and hold figures do not depend on the period, while the need margins grow
by 74 ps at 813.8 ps.

Two grades on one layout
~~~~~~~~~~~~~~~~~~~~~~~~

Both levels are built once, at 739.8 ps, in ``build/1g35``. Sign-off then
judges that one layout at two grades, each with its own locked limits:

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` in ``func``
     - configurations
     - constraints of ``func``
     - SRAM power in the IR analysis
   * - 1.35168 GHz
     - 739.8 ps
     - ``signoff/rse_tile-1g35.toml``, ``signoff/bowhead_rse-1g35.toml``
     - ``func.sdc`` of each level
     - 2.75 mW
   * - 1.2288 GHz
     - 813.8 ps
     - ``signoff/rse_tile.toml``, ``signoff/bowhead_rse.toml``
     - ``func_1g23.sdc`` of each level
     - 2.5 mW

The 1.2288 GHz configurations take the mission grade's limits
(``signoff/LEVEL.limits.toml``) and the descriptions ``designs/LEVEL.json``,
which give every bench run ``+period_ns=0.8138``. ``func_1g23.sdc`` sets
the period to 813.8 ps and reads the level's ``func.sdc``, so every other
constraint, port budgets included, is that of the faster grade. Scan shift
runs at 100 MHz at both grades from ``shift.sdc``; the top's
``shift_1g23.sdc`` reads ``shift.sdc`` and names the mode for the grade's
flat timing. What both grades share is written once in
``signoff/LEVEL.shared.toml``. A layout that meets 739.8 ps meets 813.8 ps
with 74 ps more on every setup path, and hold does not depend on the
period. The checks whose figures depend on the clock (flat timing, the
power ratios and the boundary check) run at each grade; the others run once
on the one layout.

RTL freeze and outline
----------------------

The RTL is frozen from commit d1b7d2f, whose README declares the freeze;
release 1.2's change is its patch, and release 1.3's RTL, frozen at commit
b131b1a, is release 1.2's with that patch folded in. A later change of the
RTL needs a reason from a report, a review or a failing test, and is
recorded under ``runs/``. Release 1.4 changes ``rtl/rse_tile.sv`` alone,
moving the saturation before the tap word register for the reason of
``runs/15_boundary_1_3.rst``; ``runs/17_release_1_4.rst`` records the
change and its proof.

The outline follows from the frozen RTL and the utilization targets. The
arithmetic is in the flow notes (``doc/flow.rst`` for the tile,
``doc/flow_top.rst`` for the top). The top's outline was derived again after
the freeze, since the layout target check failed the first one on two
counts: its spine, rounded up to whole rows, was 12.15 um, and the engine
filled 49.1% of the L. The RTL did not change (``runs/07_spine_utilization.rst``).

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - rule
   * - tile
     - die 43.2 x 112.32 um, core 41.04 x 110.16 um
     - core for 58% utilization of the routed tile (cells with 8% growth for
       taps, clock tree and repair), height fixed at the south row's 408 rows
   * - top
     - bounding box 328.752 x 250.8 um, notch 131.49 x 125.4 um, inner
       corner at (197.262, 125.4) um
     - the south row west of the inner corner (hub with 8 um pin channels,
       two tiles) sets the width at 60% of it; the height is twice the
       spine's top edge, with the spine exactly 12 um
