Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second reading of the plan against the
requirements found four more cases (R2-1 to R2-4). The plan for the releases
after 1.0, spare cells in 1.1 and the symmetric tap saturation as a
metal-only change in 1.2, was read the same way against the requirements,
the released specification and the run records (PR-1 to PR-5). The plan
for release 1.3, the same engine closed at 1.35168 GHz, was read against
the requirements, the grade's locked limits, the released specification,
the flow notes and the worst-path record (SG-1 to SG-4). Each finding
below has the failing case, its severity, the fix now in the specification
or the plan, and the test or run that covers it. A finding whose run belongs
to a later release stays open until that run is made. Test names are runs of the top testbench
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
   * - PR-1
     - With the model, RTL and bench of 1.2 edited in place, a clean
       checkout of 1.2 rebuilt the tile's base layout from the changed lane
       RTL, because a stage reruns when the content of its inputs changes.
       The ECO then patched a database that was never released, and the
       frozen check compared it with that same rebuilt base, so it passed.
     - high
     - The RTL, model, bench, flow and constraints of 1.1 stay as they are in
       1.2. The change is a patch in ``eco/`` that make applies to a copy,
       and the build stops when a rebuilt base's final DEF differs from the
       hash recorded at 1.1.
     - closed at release 1.2. Runs: the 1.2 sign-off from a clean
       checkout, whose base check found both rebuilt 1.1 final DEFs equal
       to the recorded hashes (``runs/13_release_1_2.rst``), and the fault
       case ``changed_base`` (``[[fault]]`` of release 1.2's tile ECO
       configuration at c87f64c), a base with one filler cell moved, which
       the base check must stop. Since 1.3 ``make check-faults`` moves one
       filler cell in a copy of the rebuilt 1.2 tile's DEF, which the same
       check must fail against the release notes' sum
   * - PR-2
     - The top's synthesis, floorplan and later stages read the tile's
       views, so an ECO tile view synthesized and laid out the top again and
       overwrote the 1.1 top database that the frozen check compares with.
     - high
     - The top gets an ECO stage on a copy of its 1.1 database. It times with
       the ECO tile's views, checks that the tile's abstract is unchanged and
       streams the GDS with the ECO tile. Each level has an ECO sign-off
       configuration with a ``[frozen]`` table and the ECO's own targets.
       Since the top takes no change of its own, its configuration is an
       ordinary top sign-off of the unchanged 1.1 top with the ECO tile,
       and its ECO stage stops the build unless its copy is 1.1's top.
     - closed at release 1.2 with the sign-off run at commit c87f64c. Runs:
       the whole and the release runs of both 1.2 configurations, all four
       SIGNOFF PASS: the tile's ECO configuration (frozen, goals) and the
       top's (levels, slack with the ECO tile's views), both of commit
       c87f64c; the top's ECO stage's check of its copy (the DEF's hash, the
       database, netlist and parasitics against 1.1's), with the fault cases
       ``eco_top_def`` and ``eco_top_netlist`` of that commit's ``make
       check-faults``; and flat timing with the ECO tile, in
       ``runs/13_release_1_2.rst``. The first run, at 340f5ed, ended OPEN at
       the top and FAIL in its release run, since its configuration asked
       for a frozen comparison that a level with no change does not have
   * - PR-3
     - The 1.2 change reads 16 bits of each tap field. In two-input gates it
       takes about 14 gates a field, 112 in a tile, against 84 to 108 usable
       gates in a pool of 1% of the cells. It also sits on the path from the
       accumulator to the tap word register, with four levels of minimum
       cells that a metal-only change cannot resize.
     - high
     - The pool has four-input NAND and NOR and AOI and OAI gates, holds
       twice what a trial mapping of the change needs, and is placed beside
       the tap word registers. The rounding path's slack is read first, and
       if it is short the fix goes after the tap word register, with the RTL
       patch in the same place.
     - run: ``make spare-trial`` at 1.1, the trial mapping's gate count
       against each level's pool (specification, section "Spare cells");
       the rounding path's slack per lane and field from ``make tap-paths``.
       At 1.2 the change took 8 gates a field, 64 of the tile's 444, after
       the tap word register (``runs/13_release_1_2.rst``)
   * - PR-4
     - A spare flop fails the layout target check, which counts every flop
       and fails on one that is off a chain. With its clock tied it is also
       an unclocked register to the timer and an unmatched register to the
       equivalence check.
     - medium
     - The pool holds no flop. A change that needs new state is not made in
       metal only.
     - run: the layout target check on the final layouts
       (``make rse_tile-final-targets``, ``make bowhead_rse-final-targets``)
       and sign-off of both levels at 1.1
   * - PR-5
     - At the spine's mouth about a fifth of the crossing nets must leave the
       cut for global routing to plan no more than detailed routing can fill.
       Most candidate fixes cannot move them: the tile's pin order changes
       all eight tiles, the memory pins are fixed by their LEF, and the tap
       buffers and the return chain's last registers stand about 90 um east
       of the mouth.
     - medium
     - The nets that cross the mouth are counted by kind, and named groups
       are taken off the cut on vertical M7 over the tiles: the return
       chain's stages for tiles 5 and 6 and the receive gains of tiles 0, 1
       and 7 stand in the strip north of the west row. Tile and memory pins
       stay where they are. The west arm's shared trunk feeds tiles on both
       sides of the mouth from one register a bit, so it still crosses.
     - run: ``runs/11_spine_mouth.rst`` (``make bowhead_rse-mouth`` before
       and after: 525 and 260 nets across, 749 and 92 expected violations
       in the mouth); the goal of no place there above detailed capacity is
       not shown
   * - SG-1
     - Each level took its own 3-point utilization allowance, but the top's
       utilization counts every tile eight times. A tile has 123 um2 before
       61%, and eight tiles that use it add 984 um2 to the engine, which
       leaves 76 um2 of the 1,060 um2 before 55% of the L for the top's own
       faster adders, upsizing and hold repair. Duplicated operand
       registers alone would take 52 um2 a tile.
     - medium
     - One engine budget: at most 90 um2 more in each tile and 340 um2 more
       in the top's own cells, hold repair included. Fixes that add no area
       come first, and a register is duplicated only on a failing path.
     - run: the utilization of each layout of 1.3 in
       ``runs/14_release_1_3.rst``. The tile's final layouts had 2,669,
       2,663 and 2,665.4 um2 of cells, at most 34.2 um2 over 1.2's
       2,634.8 um2; on the layout of 1.3 the top's own cells rose by
       69.4 um2 and the engine fills 53.9% of the L (53.4% at 1.2). The
       record gives final figures, not placed ones, and the engine's for
       the last layout only. The layout target check of the 1.3 sign-off
       run (``make signoff`` in a clean clone of b9b5f12) gives the same
       59.0% for the tile and 53.9% for the engine
   * - SG-2
     - A fifth of 739.8 ps is 148 ps, 12 ps short of the about 160 ps that
       the top's side of each tile port path takes, so the tile would be
       signed off against a budget that the top cannot meet, and only flat
       timing would show it.
     - medium
     - The tile's ``func`` budgets stay at 162.8 ps as a fixed time in its
       constraints and its sign-off configuration.
     - run: ``make tile-boundary`` on the layouts of 1.3, which ends FAIL.
       Every slack is positive (at least 116.7 ps into the tiles and
       44.7 ps out of them), but the top's share of the period is up to
       377.8 ps in and 482.8 ps out against the 162.8 ps budgets: the
       budgets do not bound the top's side as built, and the paths close
       only because the tile's side takes far less than the rest of the
       period. In the 1.3 sign-off run flat timing passes (``func`` setup
       +27.8 ps at SS, hold +11.3 ps at FF), and so does the top's
       sign-off with the tiles' views (setup +33.3 ps). Open (README)
   * - SG-3
     - Carry-save between the phasor's two micro-rotations loses a carry:
       the second adds the first one's result shifted with rounding toward
       minus infinity, and with s = 4, c = 4 and a shift of 3,
       (4 >>> 3) + (4 >>> 3) = 0 where 8 >>> 3 = 1. One LSB moves a phasor,
       and the locked bench fails on its taps.
     - medium
     - The phasor keeps its stage structure with a parallel-prefix carry;
       carry-save is not used there.
     - No phasor change was made: the plan's third step was not taken,
       since the phasor's stages met after the first step (+27.9 ps on the
       layout of 1.3, ``runs/14_release_1_3.rst``). The RTL is release
       1.2's (``make release-1.2-sources``), so no RTL-to-RTL equivalence
       run was needed. In the 1.3 sign-off run the locked benches passed
       unchanged in sign-off's bench check at both levels (10 runs of the
       tile's bench, 12 of the top's, each at ``+period_ns=0.7398``), and
       its lock check found none of the 10 locked files changed
   * - SG-4
     - Closing 1.3 changes the clock periods in the constraints and the
       synthesis and placement settings, which 1.1's base build reads in
       the same build folders. A clean checkout would rebuild "1.1" with
       1.3's flow, its base hash check would stop, and 1.2's ECO could
       never be made, the same kind of failure as PR-1.
     - medium
     - Releases 1.1 and 1.2 are rebuilt from a worktree of the release 1.2
       sign-off commit c87f64c, its whole tree, in a build folder of its
       own (``make release-1.2``), and the release notes' sums judge the
       result.
     - run: ``make release-1.2`` at commit 5805e90 passed both 1.1 base
       hash checks, made 1.2's ECO, and found both ECO DEFs equal to the
       recorded sums (tile ``5005b988...``, top ``4f5d5057...``) in
       8 minutes 11 s (``runs/14_release_1_3.rst``)

Not taken: measuring the top's utilization with the tiles as solid blocks,
which would need an L of about 127,000 um2 with a third of it empty.
