Bowhead-RSE interface
=====================

This note gives what is seen at the ports of ``bowhead_rse`` and of its
hardened tile ``rse_tile``, and the behaviour of the configuration registers.
It is written to be verified from. Cycle numbers count rising edges of ``clk``.
A signal is *sampled at edge e* when it is the value that a register clocked
by edge ``e`` captures. An input transfer happens at the edge that samples it.

Top-level ports
---------------

All ports are synchronous to ``clk`` except ``rst_n``. Budgets are the
external delays in functional mode at 1.2288 GHz (813.8 ps).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - 1.2288 GHz in mode ``func``, 100 MHz in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low, synchronized inside
   * - ``cfg_tvalid``
     - in
     - 1
     - AXI4-Stream valid (400 ps)
   * - ``cfg_tready``
     - out
     - 1
     - AXI4-Stream ready, registered (400 ps)
   * - ``cfg_tdata``
     - in
     - 64
     - beat data (400 ps)
   * - ``cfg_tlast``
     - in
     - 1
     - last beat of a packet (400 ps)
   * - ``cfg_status``
     - out
     - 4
     - sticky status bits, registered (400 ps)
   * - ``tick``
     - in
     - 1
     - pass-start tick, one cycle wide (370 ps)
   * - ``tap_rd_en``
     - in
     - 1
     - tap read request (325 ps)
   * - ``tap_rd_addr``
     - in
     - 8
     - tap word address ``{cluster[4:0], tile[2:0]}`` (325 ps)
   * - ``tap_rd_data``
     - out
     - 128
     - tap word, registered (325 ps)
   * - ``tap_rd_valid``
     - out
     - 1
     - ``tap_rd_data`` holds a read result, registered (325 ps)
   * - ``tap_swap``
     - out
     - 1
     - one-cycle pulse, the tap buffers have swapped (325 ps)
   * - ``tap_bank``
     - out
     - 1
     - index of the idle tap buffer that reads return (325 ps)
   * - ``tap_clusters``
     - out
     - 6
     - clusters written by the pass in the idle buffer, 0 to 32 (325 ps)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, tied low in the RTL and driven after stitching

Reset
-----

``rst_n`` may fall at any time and must stay low for at least eight cycles.
The configuration master need not be reset with the engine. Let F be the
first rising edge that samples ``rst_n`` low. ``cfg_tready`` is sampled 0
from edge F+3, and every beat accepted before it is processed as if no reset
had come, so a table word whose second data beat was accepted is written.
A read sampled at edge F+2 or later, up to edge 7 after the reset, returns no
``tap_rd_valid``. Until an output takes its reset value it shows either its
value as without the reset or its reset value; from edge F+5 every output
that has a reset value (table below) has it. Edge 1 is the first rising edge at which ``rst_n`` is
sampled high. At edges 1 to 7 no port accepts a transfer. From edge 8 on,
every port is ready.

.. list-table::
   :header-rows: 1

   * - output or state
     - value in reset
     - first edge at which it can change after reset
   * - ``cfg_tready``
     - 0, sampled from edge F+3
     - sampled 1 at edge 8
   * - ``tick``
     - ignored, no status
     - a tick sampled at edge 8 or later is taken
   * - ``tap_rd_en``
     - ignored
     - a read sampled at edge 8 or later is accepted
   * - ``tap_rd_valid``, ``tap_swap``
     - 0
     -
   * - ``tap_bank``, ``tap_clusters``, ``cfg_status``
     - 0
     -
   * - registers
     - ``ENABLE`` 0, ``RAY_COUNT`` 512, ``TILE_MASK`` 0xFF, ``LANE_MASK`` all ones
     -
   * - configuration parser
     - expects a header, a half-assembled word is lost
     -
   * - ray tables
     - contents kept but not loaded (see ticks)
     -
   * - gain tables, tap buffers
     - contents kept
     -

A reset cuts a pass at once. Rays of that pass may or may not have had their
phases written back, so the ray tables are treated as not loaded until they
are written again (see `Ticks and passes`_).

Configuration stream
--------------------

A beat is accepted at an edge that samples ``cfg_tvalid`` and ``cfg_tready``
both high. Each beat carries a tag in bits 63:56.

.. list-table::
   :header-rows: 1

   * - tag
     - beat
   * - 0xA5
     - header
   * - 0x5A
     - data
   * - other
     - invalid

Header beat:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:56
     - tag 0xA5
   * - 55:52
     - operation: 1 table write, 2 register write
   * - 51:48
     - target: table number, or register address
   * - 47:40
     - first word address (table write)
   * - 39:32
     - word count less one, 0 to 255 (table write)
   * - 31:0
     - register value (register write)

A register write is one beat, the header, with ``cfg_tlast`` high. Fields of
the header that an operation does not use are ignored.

A table write is the header followed by two data beats for each word, low half
first. Each data beat carries 56 bits in bits 55:0. The word written is
``{16'h0000, high[55:0], low[55:0]}``. Consecutive words go to consecutive
addresses, and the address wraps from 255 to 0. The last data beat carries
``cfg_tlast``.

.. list-table::
   :header-rows: 1

   * - table number
     - table
     - address
   * - 0
     - ray table, even rays (``u_ray_even``)
     - ray index / 2
   * - 1
     - ray table, odd rays (``u_ray_odd``)
     - ray index / 2
   * - 2
     - transmit gains (``u_tx_gain``)
     - departure bin
   * - 3
     - receive gains, antennas 0 to 3 (``u_rx_gain_lo``)
     - arrival bin
   * - 4
     - receive gains, antennas 4 to 7 (``u_rx_gain_hi``)
     - arrival bin

Packet faults
~~~~~~~~~~~~~

Each fault below sets ``cfg_status[0]`` (packet error). Words whose second
data beat was accepted before the fault stay written, and so does the last word
of a packet that is only missing its ``cfg_tlast``.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - header expected, beat without tag 0xA5
     - the beat and every later beat up to and including one with
       ``cfg_tlast`` are dropped
   * - unknown operation or target
     - packet dropped up to ``cfg_tlast``, nothing written
   * - register write without ``cfg_tlast`` on the header
     - nothing written, beats dropped up to ``cfg_tlast``
   * - register value out of range
     - register unchanged
   * - table write with ``cfg_tlast`` on the header
     - nothing written
   * - data beat expected, beat without tag 0x5A
     - the beat is dropped (never taken as a header), a half word is
       discarded, then beats are dropped up to and including the first with
       ``cfg_tlast``, which may be this beat
   * - ``cfg_tlast`` before the last data beat
     - the packet ends there; a word completed by that beat is written, a
       half word is discarded
   * - no ``cfg_tlast`` on the last data beat
     - the last word is written, then beats are dropped up to ``cfg_tlast``;
       the fault is at that beat

Data beats never carry tag 0xA5, so beats left over from a packet that a reset
cut are never taken as a header.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - reset
     - legal values
   * - 0
     - ``CTRL``
     - 0: ``ENABLE``
     - 0
     - bits 31:1 zero
   * - 1
     - ``RAY_COUNT``
     - 9:0
     - 512
     - 1 to 512
   * - 2
     - ``TILE_MASK``
     - 7:0, bit k enables ``u_tile_k``
     - 0xFF
     - bits 31:8 zero
   * - 3
     - ``LANE_MASK``
     - LANES-1:0, bit k enables lane k (transmit antenna k)
     - all ones
     - bits 31:LANES zero
   * - 4
     - ``STATUS_CLEAR``
     - 3:0, a one clears that ``cfg_status`` bit
     - (write only)
     - bits 31:4 zero

Any other address is an unknown target. A register write takes effect two
edges after its beat is accepted. ``RAY_COUNT``, ``TILE_MASK`` and ``LANE_MASK`` are
copied into shadow registers when a pass starts, and the pass uses only the
copies, including writes accepted at edges T and T+1. Once a pass has started,
a write of ``ENABLE`` affects only later ticks. A write whose value is out of
range sets the packet error bit and changes nothing; this includes a
``STATUS_CLEAR`` with any of bits 31:4 set.

Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set by
   * - 0
     - packet error
     - a packet fault
   * - 1
     - cluster error
     - a bad pass (see the cluster rule in the specification)
   * - 2
     - overrun
     - a tick while a pass window is open
   * - 3
     - refused
     - a tick while the engine is enabled but the ray tables are not loaded

Every bit is sticky until cleared by ``STATUS_CLEAR``. A bit set by a beat or
tick sampled at edge e, or by a pass that ends at edge W, is sampled set from
edge e+4 (W+4) at the latest. A bit cleared by a beat sampled at edge k is
sampled cleared from edge k+4 at the latest, unless it is set again. A clear
whose beat is sampled at edge k clears the events sampled before k. An event
sampled at k or later leaves the bit set (for the cluster error, the event is
edge W).

Ticks and passes
----------------

Let ``tick`` be sampled high at edge T (T at least 8). The tick is judged in
this order, against the registers, and the loaded state of the ray tables, as
written by beats accepted at edges up to T-1:

1. A pass window is open at edge T: the tick is ignored and sets the overrun
   bit.
2. ``ENABLE`` is 0: the tick is ignored, and no bit is set.
3. The ray tables are not loaded: the tick is ignored and sets the refused bit.
   The ray tables become loaded when, since the last reset, one table-write
   packet to table 0 and one to table 1 have ended without a fault, whatever
   their length and address. They stay loaded until the next reset.
4. Otherwise the tick starts a pass.

A tick that starts a pass opens the pass window at edge T+1. Ray i of the
pass (0 to ``RAY_COUNT``-1) is read from its table at edge T+6+i, and every
pass reads and writes back all ``RAY_COUNT`` rays. When ray e carries a
counted cluster end, the last of that cluster's eight tap words is written at
edge T+6+e+33 exactly. The pass ends at edge W, the later of T+6+e+33 for
the pass's last counted end and T+6+``RAY_COUNT``-1+16, at which the pass's
last ray has left the top's ray pipeline (all phase write-backs are done
before). A tick sampled at any edge from T+1 to W-1 is an overrun, and one
sampled at W or later is judged again.

``cfg_tready`` is sampled high at edge T+1 and is sampled low from edge T+2
through edge W. It is sampled high again from edge W+1 (unless a later tick
has started another pass). Every beat accepted at edge T+1 or earlier is written
before the pass reads its first ray, and counts for that pass. A packet that is
open when the tick arrives is not cut: the parser keeps its state, including a
half-assembled word, and the packet goes on after the window closes. Only whole
128-bit words are ever written, so each table word is atomic with respect to a
pass, while a packet may be split by one.

The figures that the testbench reports are measured at these ports:

- ``pass_cycles`` is W - T, with W found as the edge before ``cfg_tready`` is
  sampled high again.
- ``tap_latency_cycles`` is W - (T+6+``RAY_COUNT``-1), the latency from the
  read of the pass's last ray to the write of its last tap word, 33 when the
  last ray closes the last cluster.

Tap buffers and the read port
-----------------------------

``tap_bank`` names the idle buffer (0 for ``u_tap_0``, 1 for ``u_tap_1``).
Every pass writes the other, active, buffer. A tick sampled at T that starts a
pass swaps the buffers if the previous pass since reset was clean: then
``tap_swap`` is sampled high at edge T+3 only, and ``tap_bank`` and
``tap_clusters`` are sampled with their new values from edge T+3. After a bad
pass there is no swap, and the idle buffer keeps the last published taps. The
first pass after a reset does not swap either.

Tap word layout, lane k (transmit antenna k) in bits ``32k+31:32k``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 32k+15:32k
     - in-phase tap of lane k, signed
   * - 32k+31:32k+16
     - quadrature tap of lane k, signed

Each tap is a signed 16-bit value from -32767 to 32767, so ``16'h8000``
never appears in a field of ``tap_rd_data``. Its value is the one that the
reference model gives (``round_tap`` in ``model/rse_model_pkg.sv``, with
``eco/release_1_2.patch`` applied), which computes the specification's
arithmetic bit for bit: rounding to nearest, ties to even, and saturation to
-32767 and 32767. This range holds from release 1.2. Releases 1.0 and 1.1
saturate to -32768 at the low end, and their model is the unpatched one.

A disabled lane's field is zero, and every field of a disabled tile's word is
zero. With ``LANES`` less than four the upper fields are zero.

A read request is ``tap_rd_en`` high with ``tap_rd_addr``. A request sampled at
edge k (k at least 8) returns its word with ``tap_rd_valid`` sampled high at
edge k+3; ``tap_rd_valid`` is low otherwise. One request can be made every
cycle. The request reads the buffer that ``tap_bank`` shows at edge k, so a
request in the cycle in which ``tap_swap`` is seen, or later, reads the new
idle buffer. Requests never reach the active buffer, so the tap writer and the
reader never meet on one macro, and no order between them needs stating.

Before the first swap after power-up or a reset, the idle buffer holds
undefined data.
Words of clusters that a pass did not write (address cluster at or above
``tap_clusters``) hold older contents.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - tick during a pass window
     - ignored, overrun bit
   * - tick while a packet is open
     - starts a pass as usual; the packet resumes after the pass
   * - tick while the ray tables are not loaded
     - ignored, refused bit, when enabled
   * - configuration beats in the last cycles of a pass
     - not accepted before edge W+1
   * - configuration beat at edge T or T+1
     - accepted and applied before the first ray read of the pass
   * - tap read in the ``tap_swap`` cycle
     - reads the new idle buffer
   * - tap read before the first swap after power-up or a reset
     - returns undefined data with ``tap_rd_valid``
   * - tap writer and tap reader
     - always on different buffers
   * - status clear and an event of one bit
     - a clear whose beat is sampled at edge k clears the events sampled
       before k; an event sampled at k or later leaves the bit set

Tile ports
----------

``rse_tile`` is placed eight times, ``u_tile_0`` to ``u_tile_7``. Its clock
``clk`` comes from the top's clock gate for that tile, and its reset ``rst`` is
synchronous and active high. All inputs come from registers in the top, and
all outputs come from registers in the tile. Each 16-bit field of
``tap_word`` lies in -32767 to 32767: a field of ``16'h8000`` leaves as
``16'h8001``. In releases 1.2 and 1.3 the saturation logic stood after the
tap word register (bit 0 of the port was the register's bit 0 OR (bit 15
AND NOT any of bits 14 to 1)); from release 1.4 it stands before the
register, which holds the saturated field, so every ``tap_word`` bit is a
register output behind its own buffer. The port shows the same word at the
same edge in all three.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - gated tile clock
   * - ``rst``
     - in
     - 1
     - synchronous reset
   * - ``ray_valid_next``
     - in
     - 1
     - ``ray_valid`` will be high at the next edge
   * - ``ray_valid``
     - in
     - 1
     - a ray is on the inputs
   * - ``ray_first``
     - in
     - 1
     - first ray of its cluster
   * - ``ray_last``
     - in
     - 1
     - last ray of its cluster
   * - ``ray_phasor``
     - in
     - 32
     - scaled phasor, ``{Q[15:0], I[15:0]}``
   * - ``ray_rx_gain``
     - in
     - 24
     - this tile's receive gain, ``{Q[11:0], I[11:0]}``
   * - ``ray_tx_gain``
     - in
     - 24*LANES
     - transmit gains, lane k in bits ``24k+23:24k``, two edges after the phasor
   * - ``lane_en``
     - in
     - LANES
     - lane enables, steady during a pass
   * - ``tap_word``
     - out
     - 128
     - taps of the last finished cluster
   * - ``tap_valid``
     - out
     - 1
     - one-cycle pulse, ``tap_word`` was loaded
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

Timing at the tile ports: when ``ray_valid`` is sampled high at edge c,
``ray_valid_next`` was sampled high at edge c-1, ``ray_first``, ``ray_last``,
``ray_phasor`` and ``ray_rx_gain`` are sampled at c, and ``ray_tx_gain`` for
the same ray at c+2. If ``ray_last`` is set at c, ``tap_word`` is loaded at
edge c+7 and ``tap_valid`` is sampled high at edge c+8 only. ``tap_word`` holds
its value until the next load. Two loads are at least eight edges apart.
``tap_word`` is undefined after reset until the first ``tap_valid``.

The tile ignores rays sampled while ``rst`` is high, and a reset cuts any
cluster in flight, which then loads no tap word. While ``ray_valid`` is low
the other ray inputs may carry any value, and rays of a cluster need not be
on consecutive edges. ``lane_en`` may change from edge c+8 of the last
cluster of a pass, when no ray is in flight.
