Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second reading of the plan against the
requirements found four more cases (R2-1 to R2-4). Each finding below has the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Test names are runs of the top testbench
(``tb/bowhead_rse_tb.sv``, ``+test=NAME``) or records under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A 512-ray pass reopened configuration five cycles after its last ray
       read. A transmit gain write then reached the macro while the last rays
       still read it, and a lane mask write reached the lane gates before the
       last ray reached the accumulator.
     - high
     - One pass window, from the accepted tick to the last tap write, drives
       ``cfg_tready``, tick judging and the top's pass gates. The first ray is
       read six edges after the tick, once the configuration writes have
       landed. Enable, masks and ray count are copied to shadow registers.
     - ``collide`` (seeds 5 and 12: beats offered in every cycle around the
       pass end and at T-1, T and T+1, bit-exact taps) and ``workload``; RTL
       assertion ``no_table_write_in_pass`` in ``rse_ray_fetch``
   * - DR-2
     - At partial load the shared operand registers loaded on every ray, so
       the multipliers of disabled lanes switched on all 240 rays.
     - high
     - Each lane has its own operand registers behind its own clock gate.
     - ``partial`` (power run at partial load); RTL assertion
       ``operand_steady`` in ``rse_lane``
   * - DR-3
     - A gate enabled by the valid bit alone missed the first ray and closed
       with the last rays still in its stages.
     - high
     - Each gate's enable is the OR of the valid bits of its stages and of the
       valid bit one cycle ahead; the top's gates stay open to the last tap
       write.
     - ``workload`` and ``extremes`` (first and last cluster bit-exact, one-
       ray first cluster); ``clusters`` (a last ray that cannot close)
   * - DR-4
     - With ``RAY_COUNT`` 98 and eight-ray clusters, a forced close two rays
       after a cluster end reloaded each tile's output before the top had
       collected it.
     - high
     - The cluster rule drops an end that comes fewer than eight rays after
       the last counted one and marks the pass bad; a bad pass is not
       published.
     - ``clusters`` (early end, 33 clusters, a last ray that cannot close:
       status, no swap, idle taps unchanged) and ``collide``
   * - DR-5
     - With ``scan_en`` held at 1 in shift, every clock gate blocked the
       clock in the timer, so no shift path was timed or repaired.
     - high
     - ``scan_en`` is held at 0 only in ``func``. In ``shift`` it is free
       with an input delay on the 10 ns clock, and at least one 10 ns cycle
       separates its fall from the first capture.
     - run: sign-off's ``slack`` in ``shift`` at SS and FF on both levels,
       and the scan shift simulation of every chain of both final netlists
       (``make rse_tile-scan-sim``, ``make bowhead_rse-scan-sim``)
   * - DR-6
     - The planned box left a hub too small for five SRAMs in one row, and the
       top's utilization was undefined.
     - high
     - Spine floorplan, and top utilization defined as all standard cells of
       both levels plus the SRAMs over the L-shaped core.
     - run: ``runs/03_top_spine.rst`` (outline derived from the first
       synthesis, utilization by the layout target check) and
       ``runs/07_spine_utilization.rst`` (the outline that meets 52% and a
       12 um spine, with the final layout's figures)
   * - DR-7
     - With the tap buffers in the hub, the tap port nets shared the spine
       with the trunk and the return path and overloaded it.
     - high
     - Tap buffers and tap writer at the inner corner, tap pins on the notch
       edge above them.
     - run: ``runs/03_top_spine.rst`` (first global route of the top without
       overflow)
   * - DR-8
     - Gains read two cycles early were either delayed by 576 registers or
       applied to the wrong ray.
     - medium
     - Receive gains are read at stage 11 and transmit gains at stage 13, so
       they arrive where they are used.
     - ``workload`` (256 gain bins that differ per ray) and ``extremes``
   * - DR-9
     - A reset that cut a receive gain packet left the source sending the
       rest, and a data beat was decoded as a header.
     - medium
     - A sync tag and word count in each header, resynchronization up to
       ``tlast``, written words stay written, out-of-range values rejected.
     - ``packets`` (13 malformed kinds, a reset cutting a packet) and
       ``reset``
   * - DR-10
     - The top's area left out the hold buffers that about 800 SRAM inputs
       need at the fast corner.
     - medium
     - Budgeted in the top; the hub's logic area is sized with them.
     - run: ``runs/03_top_spine.rst`` (hold buffers after the top's clock
       tree)
   * - R2-1
     - A packet open at a tick had the tick refused, which cost a pass, held
       the taps back by 64 samples and left every phase one increment behind
       the other engines. A source stalled inside a packet stopped the
       engine.
     - high
     - A tick starts a pass whether or not a packet is open. The parser keeps
       its state and half word, and the packet resumes after the window.
       Words, not packets, are atomic with respect to a pass.
     - ``collide`` (ticks with a packet open and a half word held; the packet
       resumes after the pass)
   * - R2-2
     - After a reset cut a ray-table packet, a leftover data beat whose bits
       matched the sync field was taken as a header and wrote another table.
     - high
     - Data beats carry their own tag (0x5A) and 56 bits each, so no data beat
       can match a header (0xA5).
     - ``packets`` and ``reset`` (leftover beats after a reset are dropped,
       no other table written)
   * - R2-3
     - A reset during a pass left the ray table with phases of two passes, and
       nothing told the user.
     - high
     - A reset marks the ray tables not loaded; ticks are refused, with the
       refused bit set, until a packet to each ray table has ended clean.
     - ``reset`` (ticks refused until both ray tables are rewritten, then
       bit-exact passes)
   * - R2-4
     - When the 32nd cluster end stopped a pass early, which phases advanced
       was undefined, so trailing rays drifted by one increment per bad
       pass.
     - medium
     - Every pass reads and writes back all ``RAY_COUNT`` rays; rays after the
       32nd end are only kept from the tiles.
     - ``clusters`` (33 clusters of eight rays: all 264 phases advance,
       checked by the next clean pass)

Not taken: measuring the top's utilization with the tiles as solid blocks,
which would need an L of about 127,000 um2 with a third of it empty.
