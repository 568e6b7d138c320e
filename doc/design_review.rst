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
the flow notes and the worst-path record (SG-1 to SG-4). The plan for
release 1.4, the tile's port budgets bounded by the top and one layout
signed off at both grades, was read against the requirements, the locked
limits, the flow notes' port budgets, the 1.3 run record, the integration
notes' clock arrivals, the tile's RTL and fault cases, the boundary script
and the make files, with no flow run (HB-1 to HB-5). The plan for
release 1.5, power recovery on the same engine, was read against the
requirements, the 1.4 run record, the sign-off configurations, the power
ratios' script and the sign-off command's power check and goals, with no
flow run (PW-1 to PW-5). Each finding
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
       ``reset`` (also a master that goes on offering beats through the
       fall of ``rst_n``: a word whose last beat ``cfg_tready`` took is
       written, one whose last beat waits is dropped with a packet error)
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
     - At 1.3 the tile's ``func`` budgets stay at 162.8 ps as a fixed time
       in its constraints and its sign-off configuration. Since 1.4 each
       port group has its own budget, set from the top's measured share
       on routed layouts (HB-4, HB-5).
     - run: ``make tile-boundary`` on the layouts of 1.3, which ends FAIL.
       Every slack is positive (at least 116.7 ps into the tiles and
       44.7 ps out of them), but the top's share of the period is up to
       377.8 ps in and 482.8 ps out against the 162.8 ps budgets: the
       budgets do not bound the top's side as built, and the paths close
       only because the tile's side takes far less than the rest of the
       period. In the 1.3 sign-off run flat timing passes (``func`` setup
       +27.8 ps at SS, hold +11.3 ps at FF), and so does the top's
       sign-off with the tiles' views (setup +33.3 ps). Open at 1.3.
       Closed at 1.4: on the layouts laid at the second budget setting
       ``make tile-boundary-1g35`` and ``-1g23`` pass every group, with
       at least 20.4 ps between each share and its budget and 22.8 ps
       between each budget and the tile's need
       (``runs/17_release_1_4.rst``). The check is now a step of ``make
       signoff`` at both grades, whose result on the final layouts is in
       the README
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
       layout of 1.3, ``runs/14_release_1_3.rst``). At 1.3 the RTL was
       release 1.2's (``make release-1.2-sources``), so no RTL-to-RTL
       equivalence run was needed; release 1.4 changes the tile's
       ``rse_tile.sv`` only (HB-2), not the phasor. In the 1.3 sign-off
       run the locked benches passed unchanged in sign-off's bench check
       at both levels (10 runs of the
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
   * - HB-1
     - Moving the saturation before the tap word register removes the two
       lines of ``rtl/rse_tile.sv`` that the tile's three saturation fault
       patches edit. No patch applies, sign-off fails a check that cannot
       run, and neither tile configuration can pass.
     - high
     - The three patches in ``tests/cases/saturation`` are rewritten
       against the new place in the commit that moves the logic: bit 0
       without the OR, bit 9 left out of the zero test of bits 14 to 1,
       and the bit 15 term removed. Both tile configurations take them
       from ``signoff/rse_tile.shared.toml``.
     - run: sign-off's ``faults`` check of ``rse_tile-1g35`` in
       ``runs/17_release_1_4.rst``: 3 of 3 patches fail the tile's bench,
       and the unchanged bench passes the moved logic (13 of 13 items).
       The ``faults`` check of the 1.2288 GHz configuration (``signoff/rse_tile.toml``)
       was not run on its own; it runs in ``make signoff`` on the final
       layouts, whose result is in the README
   * - HB-2
     - The move stores bit 0 of each field saturated (``16'h8000`` is held
       as ``16'h8001``), so a register-by-register equivalence run against
       release 1.3 fails on the eight bit 0 registers although the change
       is correct.
     - medium
     - The move counts as logic moved across a register. ``make
       rse_tile-rtl-equivalence`` compares the tile's RTL with that of
       release 1.3 (b9b5f12) in two jobs: register by register with the
       eight bits left off the ports
       (``tests/equivalence/rse_tile_compared.sv``), so that their
       registers stay unpaired; and from a two-tick reset with registers
       free, every output included. The locked benches, the rewritten
       fault cases and the mutant run complete the proof.
     - run: ``make rse_tile-rtl-equivalence``, both jobs EQUIVALENT (2,120
       stores paired and 125 outputs compared; all 133 outputs from
       reset), and ``make rse_tile-rtl-equivalence-cases``, in which the
       reset job fails a copy without the OR on bit 0 and the register
       job a copy that also sets bit 1
       (``tools/logs/tile_rtl_equivalence.txt``). The locked benches passed (tile 13 of
       13 items, top 15 of 15) and the mutant run caught 29 of 30 and 16
       of 20 control mutants, as at 1.3, both saturation mutants among
       them (``runs/17_release_1_4.rst``). Nothing is compared before the
       first reset
   * - HB-3
     - The boundary check skipped the scan ports, so in ``shift`` it judged
       no scan path. With them in, ``scan_en`` fails: the top gives its
       pin 2.0 ns and then a tree to about 4,700 registers and eight
       tiles, so the top's share passes the tile's 2.0 ns budget by about
       the tree's delay.
     - medium
     - In ``shift`` the check times ``scan_en``, ``scan_in*`` and
       ``scan_out*``, tile-to-tile chains included, setup at SS and hold
       at FF. ``scan_en``'s budget in ``shift`` is 3,700 ps: the top's
       2.0 ns, its measured tree of up to 1.6 ns and a margin. The case
       analysis of ``scan_en`` moved from ``func_clock.sdc`` to
       ``func.sdc``, so that the tile's timing views keep their checks at
       ``scan_en`` and the top's ``shift`` mode times the path into the
       tiles.
     - run: ``make tile-boundary-1g35`` and ``-1g23`` in ``shift`` on the
       layouts laid at the second budget setting: ``scan_en`` share
       3,135.0 ps (``u_tile_7``, flat), 565.0 ps under its budget, hold
       margin 285.8 ps; ``scan_in`` and ``scan_out`` at most 343.5 ps
       against 2.0 ns. On the layouts of the first setting ``scan_en``
       failed, 3,359.4 ps against 2,950 ps (``runs/17_release_1_4.rst``).
       The check's bad-input cases (``make tile-boundary-cases``) run in
       ``func`` only, so no case is seen to fail in ``shift``
   * - HB-4
     - Budgets judged at placement are overrun by routing (the top's
       setup moved 28.6 ps from the tree to detailed routing at 1.3), and
       each budget move synthesizes and lays out both levels again, so
       every share moves again.
     - medium
     - Budgets from routed layouts, with at least 20 ps between each
       share and its budget and between each budget and the tile's need,
       set once. The tile is laid out with every budget 20 ps larger
       (``constraints/rse_tile/func_layout.sdc``), so that it keeps that
       margin. A later move counts as a new attempt under the
       three-attempt rule.
     - run: ``runs/17_release_1_4.rst``. The first setting (commit
       70b7c88), from the routed layouts of the moved saturation, failed
       four groups once both levels were laid at it: the tile's need
       margin at ``lane_en`` (12.9 ps) and ``ray_tx_gain`` (19.3 ps),
       the share margin at ``tap_word`` (20.1 ps) and ``scan_en``
       (-409.4 ps). The second setting (commit 2c09f8d), counted as the
       second attempt, passes every group at both grades on the layouts
       laid at it (least share margin 20.4 ps at ``tap_valid``, least
       need margin 22.8 ps at ``ray_tx_gain``). The minimum input delays
       were set a third time (commit 48bfee7, -25 ps in sign-off, -30 ps
       in the layout) after the first clean sign-off missed the tile's hold
       at FF by 0.1 ps at one input; the layout's constraints and so the
       layouts stayed the same. The check on the layouts of the sign-off
       run is a step of ``make signoff``; its result is in the README
   * - HB-5
     - On 1.3's figures one output budget has no solution: ``tap_valid``
       needs at least 482.8 ps plus the margin, and ``tap_word[0]``,
       through the saturation after its register, allows at most
       714.8 - 245.9 ps less the margin.
     - high
     - Budgets by port group, split where the shares differ:
       ``tap_valid`` apart from ``tap_word*``, the ray inputs by field
       (flags, phasor, receive gain, transmit gain), ``lane_en*`` and
       ``rst``. Each pin is judged against its own group's budget. The
       saturation moved before the tap word register first, so that every
       ``tap_word`` port is a register output behind its own buffer.
     - run: ``runs/15_boundary_1_3.rst`` (no budget for ``tap_word`` or
       ``tap_valid`` on 1.3's layouts) and ``runs/17_release_1_4.rst``:
       the view's arc to ``tap_word[0]`` fell from 440.1 ps at 1.3 to
       326.5 ps with the saturation moved and 297.0 ps on the final
       layout (slowest ``tap_word`` 528.1, 470.1 and 333.0 ps), and
       ``tap_word`` (430 ps) and ``tap_valid`` (530 ps) pass at both
       grades. The case ``own_group_budget`` of ``make
       tile-boundary-cases`` fails ``ray_phasor`` given ``lane_en``'s
       budget while three other groups pass. The top's fix at the cause
       of ``tap_valid``'s share, the return select fed from a register of
       the top, was not taken, since a disabled tile's return stage would
       no longer follow 1.3 cycle for cycle
   * - PW-1
     - Attempts judged at placement or after the tree have no power figure,
       and setup still moves by up to 28.6 ps before routing; a +10 ps
       floor read under the layout's constraints already fails on 1.4.
     - high
     - Every attempt is judged on its routed and extracted layout with the
       commands that gave 1.4's figures (sign-off's power and slack checks
       with ``--only``, each with its own ``--out``; power ratios; flat
       timing; the boundary check), and the +10 ps floor is read under
       sign-off's constraints.
     - run: ``runs/21_power_attempts_2_3.rst`` (tile attempts 2 and 3 and
       four trials, each with sign-off power and slack; attempt 3's top with
       flat timing and the boundary check) and
       ``runs/22_top_power_attempts.rst`` (the top's attempts with sign-off
       power and slack, the breakdown, flat timing and the boundary check).
       The floor rejected two layouts that the layout's own reports passed:
       the top at +9.7 ps and attempt 3's top at +9.2 ps flat. The final
       layouts' figures are in ``runs/23_release_1_5.rst``
   * - PW-2
     - The tile's goal met exactly leaves the engine at about 101.6 mW
       (92.5 mW), over its 101.5 (92.4) mW target, with the top's own cells
       only held level.
     - medium
     - The top's own cells get their own target, 10% below their measured
       1.4 figure, so that the two level targets together give the
       engine's.
     - run: the power ratios' breakdown of 1.4
       (``runs/18_power_breakdown_1_4.rst``) and of the final layouts at
       both grades (``runs/22_top_power_attempts.rst``): engine 105.796 mW
       (target 101.5) and 96.248 mW (92.4), top's own cells 19.398 and
       17.647 mW (targets 17.81 and 16.20). Neither level met its target,
       so the engine's is missed; both goals stand open in
       ``signoff/pending``
   * - PW-3
     - The top's ``power_mw`` counts each tile at the tile's own run, so
       the tiles' saving alone would pass a goal on it; the top's own
       figure at 1.4 was never recorded.
     - medium
     - The top's own cells measured on 1.4's layouts at both grades; a
       goal with the ``value`` ``power_mw - macro_power_mw`` in both top
       configurations; the power ratios' breakdown in any case.
     - run: ``runs/22_top_power_attempts.rst``: 1.4's layouts built again
       from f4de866 (the tile's figures equal to the recorded 13.977 and
       12.719 mW) gave 11.601 and 10.569 mW of the top's own by sign-off,
       and the goals are 10.44 and 9.51 mW. The goals first written (34.58
       and 29.95 mW) rested on recorded figures and were wrong; they were
       replaced before any sign-off judged them
   * - PW-4
     - Both power figures come from activity without cell delays, so no
       glitch is counted, and a change that removes glitches earns nothing.
     - medium
     - A data-path change only where the breakdown shows nets that toggle
       when their result is not used, or capacitance per toggle above what
       the function needs.
     - run: the breakdown's toggle rates and capacitance per unit
       (``runs/18_power_breakdown_1_4.rst``, ``runs/22_top_power_attempts.rst``),
       and the sign-off activity of tile attempt 2, in which 114 row
       registers never toggle while their clock pins draw 0.148 mW: the
       only data-path change tried (attempt 3, ``runs/21_power_attempts_2_3.rst``),
       not kept, since its equivalence proof stayed undecided. The records
       say that glitches are not counted
   * - PW-5
     - Leakage is about 1% of the figures, so threshold swaps are worth
       under 1%, and downsizing by slack reaches the tile's ``tap_valid``
       driver, whose top share has 0.5 ps over the boundary check's margin.
     - medium
     - Clock network and sizing first, threshold swaps last; the tile's
       port drivers and the registers behind them are not resized
       (``flow/rse_tile/port_drivers.tsv``, held through the layout), and
       the top's swaps leave every cell between a tile pin and the top's
       registers alone; a changed tile gets the boundary check before its
       top is judged.
     - run: ``make rse_tile-port-drivers`` (129 ports as listed) on every
       tile built, ``make tile-boundary`` on each top in
       ``runs/21_power_attempts_2_3.rst`` (FAIL on attempt 3's) and
       ``runs/22_top_power_attempts.rst`` (PASS at both grades), and in the
       final sign-off (``runs/23_release_1_5.rst``). The threshold stages
       were worth 0.51 mW of the top's 19.88 mW, 2.6%, by internal energy
       rather than leakage

Not taken: measuring the top's utilization with the tiles as solid blocks,
which would need an L of about 127,000 um2 with a third of it empty.
