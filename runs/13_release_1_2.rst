Release 1.2: symmetric tap saturation as a metal-only change
============================================================

Release 1.2 makes the taps saturate to -32767 to 32767 by a change in metal
and vias on the tile of release 1.1 (``doc/specification.rst``, section
"Release 1.2: the metal-only change"). The top's own layout stays as it is.
The sign-off command was version 1.6d throughout.

This record gives two sign-off runs of the release. The first, ``make
signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` in a clean clone of commit
340f5ed with an empty build folder (59 minutes), and the runs made on its
layouts in the same clone (the release runs, the hand-off, the worst and
tap paths and the picture of the change), signed off the tile; the top's
configuration then still held a ``[frozen]`` table and ECO goals, and ended
OPEN, and FAIL in its release run. The top takes no change of its own, so
its configuration asked for a frozen comparison that a level with no change
does not have, and it was removed at commit c87f64c. The second, the same
command in a clean clone of c87f64c with an empty build folder (63
minutes), its release runs and hand-off, signed off both levels (next
section). The sections after it give the first run as it happened; both
runs made the same final DEFs and GDS files and the same
``runs/signoff.csv``.

The same command ran twice before the first run, at commit bebb97b and
again at 340f5ed, on machines whose build folders were lost before the
top's release run ended; both wrote the same ``runs/signoff.csv`` and the
same final DEFs as the run recorded here, and the second of them also ran
the hand-off, the worst paths and the picture, with the results given
below. The commits after bebb97b add the ECO tile's equivalence job, the
stamp order of the synthesis and floorplan stages and documents, and change
no output. A rehearsal at commit 28d7cf8, whose ECO made the same tile DEF,
found the top's frozen check unable to run (below).

Sign-off at both levels, commit c87f64c
---------------------------------------

Commit c87f64c makes the top's 1.2 configuration
(``signoff/bowhead_rse-eco.toml``) an ordinary top sign-off of the
unchanged 1.1 top with the ECO tile's views, GDS and patched RTL: it has no
``[frozen]`` table and none of the goals ``cells_added``,
``cells_removed``, ``cells_moved``, ``cells_resized`` and
``nets_rerouted``, and nothing else in it changed. The six rows that listed
those items left ``signoff/pending``, which is empty. That the top's layout
is 1.1's became a step of the top's ECO stage, which stops the build unless
the copied DEF hashes to 1.1's recorded sum and the copied database,
netlist and parasitics are the rebuilt 1.1 top's byte for byte.

``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` in a clean clone of
c87f64c with an empty build folder ended ``signoff: 16 passed, 0 failed``
in 63 minutes. The base check found both rebuilt 1.1 final DEFs equal to
the recorded sums, and the top's ECO stage checked its copy:

.. code-block:: text

   base bowhead_rse: build/eco/bowhead_rse/6_eco.def is release 1.1's final DEF (sha256 4f5d50575087fbeca0490daf32889e982845325b6af0ff35bd9fa16113d3c6b2) PASS
   frozen bowhead_rse: build/eco/bowhead_rse/6_eco.odb is the 1.1 top's 5_final.odb byte for byte PASS
   frozen bowhead_rse: build/eco/bowhead_rse/6_eco.v is the 1.1 top's 5_final.v byte for byte PASS
   frozen bowhead_rse: build/eco/bowhead_rse/6_eco.spef is the 1.1 top's 5_final.spef byte for byte PASS
   SIGNOFF PASS rse_tile-eco: 28 passed; not applicable: lock, macros, antenna, rebuilt, levels, record
   SIGNOFF PASS bowhead_rse-eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The ECO tile's final DEF hashes to ``5005b988...a1ad`` and the top's to
1.1's ``4f5d5057...c6b2``, as in the first run, and both levels' GDS files
are the first run's byte for byte. ``runs/signoff.csv`` came out
unchanged. Each level's ``report.json`` was compared with the first run's:
every figure is the same but the RTL simulation's run time, and every
item's text is the same but for the build folder's path, the ``lock``
item, and at the top the ``frozen`` item and the five ECO goals that this
configuration no longer holds; the tables below give those figures. The top
passed every check that it ran: ``levels`` (the ECO tile's run says PASS
on the GDS and RTL that the top names), ``goals`` (3 of 3: the bench's pass
and latency cycles and the die area), ``equiv``, ``rtl``, ``bench``,
``slack``, ``drc``, ``lvs`` and the rest; ``frozen`` has nothing to
compare. ``lock`` had nothing to compare in these two runs, since the clone
had no copy of the locked limits beside it; the release runs below
compared them. Every own check printed the figures of the first run
(``Own checks on the ECO layouts``).

Release runs of the second run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clone, on the same layouts, one after the other, with a copy
of the locked limits beside the clone:

.. code-block:: text

   signoff run signoff/rse_tile-eco.toml --release -j 10 --out build/signoff_release/rse_tile-eco
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       17 of 17 items passed, 104 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 95 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rse_tile-eco: 30 passed; not applicable: macros, antenna, rebuilt, levels

   signoff run signoff/bowhead_rse-eco.toml --release -j 10 --out build/signoff_release/bowhead_rse-eco
   PASS  lock         1 of 1 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  mutants      2 of 2 items passed, 998 s
   PASS  drc          3 of 3 items passed, 1759 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS bowhead_rse-eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release run took 10 minutes and the top's 29. Both compared the
locked limits (``lock``) and the recorded figures (``record``); the top's
``levels`` check found the ECO tile's run PASS on the GDS and RTL that the
top names. Release 1.2 is signed off at both levels.

Hand-off of the second run
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` in the same clone, on the same layouts, printed the lines
of the first run (``Hand-off, first run``), with ``handoff check: 23 views
PASS`` and the spare cell lists of both levels passed (tile 404 free and
64 used, top 1,250 and 0). Each of the 23 files in ``build/handoff``,
``README.txt`` among them, was compared by sha256 with the hand-off of the
first run at 340f5ed, which the same machine still held: all 23 are the
same byte for byte. They
are written from the same final DEFs, databases and parasitics, by the same
scripts, each Liberty corner in a session of its own, and the hand-off
holds no commit or date. So the comparison of the first run's hand-off
with that of 1.1 (``Hand-off, first run``) holds for this one too.
``make handoff-notch-test`` on the hand-off abstract ended ``notch test:
PASS`` (3 of 3 nets to the top's pins routed, 0 violations).

Fault cases of the top's ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-faults`` in the same clone runs the top's ECO stage into a
scratch folder on a copy of the rebuilt 1.1 top with one file damaged, and
its check on the built stage, which must pass:

.. code-block:: text

   eco_top_def: ok, exit 2
     undamaged: 4 PASS lines on the built stage
     damaged:   base bowhead_rse: FAIL, build/checks/faults/eco_top_def_eco/6_eco.def hashes to 9a163b07...19e9, which differs from release 1.1's 4f5d5057...c6b2
   eco_top_netlist: ok, exit 2
     undamaged: 4 PASS lines on the built stage
     damaged:   frozen bowhead_rse: FAIL, build/checks/faults/eco_top_netlist_eco/6_eco.v differs from the 1.1 top's 5_final.v or is missing
   faults: PASS

In ``eco_top_def`` one filler cell of the copied DEF is moved by one site
(``tests/cases/eco_base/change_base.py``), in ``eco_top_netlist`` one
``INVx1`` of the copied netlist becomes an ``INVx2``
(``tests/cases/eco_base/resize_cell.sed``). Each stopped the stage with
"eco top: FAIL, the copy is not release 1.1's top; stage 6_eco deleted"
and left none of the four copied files. All 27 cases of the script passed
at c87f64c (5 minutes). The first try of the two new cases, on an earlier
build, took the echoed recipe line, which holds the word FAIL, for the
check's own: it called the netlist case's correct stop wrong, and passed
the DEF case on that line, whose text happened to match; the cases were
corrected to read only the check's lines before c87f64c, and after it to
read only the stage's own stop line (commit dde9092), at which all 27
cases passed again in the same clone.

How the change was reached
--------------------------

Four versions of the tile's route step were run before the one of this
release, the last bullet below, each on the same edit and judged by the
layers that the change costs:

- Every changed net routed whole, with every other net held as a special
  net: the router left no violation on M2 and M3, but 65 of the 140
  register output nets that the cones read had run on M4 and above, so
  taking away their old wires changed M4, V3, M5, V4, M6 and V5 too.
- Register outputs that only gain pins keep their wires and gain a branch
  from their driver: M6 and V5 and above no longer changed, but five of the
  eight bit 0 nets that lose the port inverter's input ran on M4 and M5,
  which still changed.
- Every net that loses a pin cut at the first-metal via on that pin, with
  the stub left behind taken away on M1 to M3: the router stopped with no
  access point to a spare gate's input (DRT-0073), since its tie net's
  trunk on M2 ran over the freed pin.
- The same, with the nets whose wires lie on M1 to M3 alone (all tie nets)
  routed whole: the router found the minimum area broken on three bit 0
  nets, where a stub ended on a lone via's M3 landing.
- The nets that lose a pin cut at their first-metal via alone, which keeps
  the whole old path down to the via's M2 landing and its patch, and the
  nets whose wires lie on M1 to M3 alone routed whole: the change costs M1,
  V1, M2, V2 and M3 only. A sign-off run of frozen, placement, slack,
  equiv, lvs, routing, rtl and drc on that layout passed before the whole
  run below.

Base check
----------

Each level's 1.1 layout was rebuilt from the RTL in the empty build folder,
and both final DEFs match the sums that 1.1 recorded:

.. code-block:: text

   base rse_tile: build/rse_tile/5_final.def is release 1.1's final DEF (sha256 896e3bf92c21eafc9db2c88698121ca5dc2ba3bc6fde55f2019f65f2eaec3154) PASS
   base bowhead_rse: build/bowhead_rse/5_final.def is release 1.1's final DEF (sha256 4f5d50575087fbeca0490daf32889e982845325b6af0ff35bd9fa16113d3c6b2) PASS

The tile's ECO configuration lists the fault case ``changed_base``: a copy
of the project and build whose tile DEF has one filler cell moved by one
site, on which the base check must stop. Sign-off's ``faults`` check passed
it with the three mutants of the new logic (4 of 4).

The tile's ECO
--------------

The changed cones and their mapping onto the spare gates (one of the eight
cones shown):

.. code-block:: text

   eco cones: 2255 endpoints of the elaborations compared, 8 changed (8 of them read other leaves)
   eco cones: tap_word[0]: 16 leaves, 7 cells in the patched netlist, cut at _18008_/A (inverting chain)
   eco cones: tap_word[0]: 8 gates mapped
   eco cones: 8 cones, 64 gates

Every cone reads the ``QN`` outputs of its field's 16 tap word registers
and drives the input of the inverter in front of its port. Each maps into
3 ``NAND4xp75``, 1 ``NOR4xp75``, 1 ``NAND2x1``, 1 ``OAI21x1`` and 2
``INVx1``. The edit, cut and route steps:

.. code-block:: text

   eco: 444 free spare gates
   eco: 64 spare gates connected in 8 cones, 204 nets changed, 192 pins taken off their nets
   eco cut: 20 nets lost pins; 5 first-metal vias or patches on lost pins taken away, 5 nets keep the rest of their wires, 15 are routed whole
   eco route: 19642 nets held as special nets with 316231 shapes, 204 nets to route, 125 of them branches
   eco route: router violations with M2 to M3: 3, and 250 between branched nets and their own branches
   eco route: FAIL with M2 to M3
   eco route: 19641 nets held as special nets with 316219 shapes, 204 nets to route, 124 of them branches
   eco route: router violations with M2 to M3: 0, and 248 between branched nets and their own branches
   eco route: 0 changed nets without wires, 0 held nets with new wires

The 15 nets routed whole by the cut step are the twelve tie nets and three
bit 0 nets, whose wires lay on M1 to M3 alone. In the first routing pass
the router left one spacing violation on M2 (three findings) on the branch
of ``_00012_``, a register output; the second pass routed that net whole
and left no violation. The 248 other findings are shorts between a net and
its own branch at the driver's pin and the minimum area of the net's own M1
shapes on that pin, which the splice joins; sign-off's router check, LVS
and DRC on the spliced layout passed (below). The splice:

.. code-block:: text

   eco splice: 204 changed nets spliced (64 of them new): 80 routed whole, 124 kept their wires and gained a branch, 0 kept their wires as cut; 19517 other nets held byte for byte
   eco splice: 2751 wire and via statements added, on M1 M2 M3 V1 V2; 890 taken away, on M1 M2 M3 V1 V2
   eco splice: layers changed M1 M2 M3 V1 V2
   eco splice: PASS

The final step and the GDS:

.. code-block:: text

   eco final: 17318 cells and 59336 filler and decap cells, no gap to fill
   stage 6_eco
   cells 17318 (buffers 1137), taps 1021, fill 59336
   SLVT 952 cells, 5.5%
   setup at SS: 30.6 ps worst, 0.0 ps total
   hold at FF: 11.3 ps worst, 0.0 ps total
   gds: build/eco/rse_tile/6_eco.gds, 182 cells under rse_tile

The ECO tile's final DEF hashes to
``5005b9880f1afe1ade539e441271dd6055156915d83b0a334025bf675569a1ad``,
the same sum as the ECO of the development build and of the rehearsal.

.. image:: images/eco_tile_1.2.png
   :width: 300
   :alt: the tile with the 64 spare gates used in red, the tap word registers in blue and the wires added in grey, green and orange by layer

``runs/images/eco_tile_1.2.png`` (``make eco-picture``): the tile with the
used spare gates in red, the free ones in dark green, the tap word
registers in blue, the wires that the change adds on M1 (grey), M2 (green)
and M3 (orange), and those it takes away in magenta; the bar is 10 um. The
eight cones sit in four places, two fields each, beside their registers.

The top's ECO stage
-------------------

.. code-block:: text

   eco top: the ECO tile's abstract is release 1.1's byte for byte
   gds: build/eco/bowhead_rse/6_eco.gds, 235 cells under bowhead_rse

The top's ``6_eco.def`` and ``6_eco.v`` are the 1.1 files, copied after the
base check. Timed with the ECO tile's Liberty views, the top's own report
gives +29.0 ps of setup slack at SS and +10.8 ps of hold at FF, as at 1.1.

Sign-off, first run (commit 340f5ed)
------------------------------------

``make signoff`` ended ``signoff: 16 passed, 0 failed``. Its two sign-off
steps:

.. code-block:: text

   SIGNOFF PASS rse_tile-eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF OPEN bowhead_rse-eco (not signed off): 28 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults, record

The tile's configuration passed every check, among them ``frozen`` (17
items: base layers, pins, outline and every layer from V3 and M4 up
unchanged), ``goals`` (no cell added, removed, moved or resized, 204 nets
rerouted against at most 204, and the die area), ``equiv`` against the
patched RTL's synthesis, ``rtl`` against the patched RTL, ``bench`` (13
items, with the ``saturate`` run), ``faults`` (4 of 4: the three mutants
of the new logic and ``changed_base``), ``drc``, ``lvs`` and ``routing``.

The top's configuration passed 28 checks, ``levels`` among them (the ECO
tile's run says PASS on the GDS that the top names), and its ``frozen``
check stopped:

.. code-block:: text

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself

The top's ECO DEF is the 1.1 top's final DEF byte for byte, since release
1.2 changes nothing of the top's own, and the command does not compare a
layout with itself. The five ECO goals take their figures from that check
and failed with it (``this run measured no figure cells_added``, and so
for the others). The six items stand in ``signoff/pending`` as tool rows,
so the verdict is OPEN. The check was tried again on this run's layouts,
``signoff run signoff/bowhead_rse-eco.toml --only frozen,goals --out
build/signoff_retry/frozen``, and stopped with the same message. ``make
bowhead_rse-eco-frozen``, a step of ``make signoff``, stands in:

.. code-block:: text

   base bowhead_rse: build/eco/bowhead_rse/6_eco.def is release 1.1's final DEF (sha256 4f5d50575087fbeca0490daf32889e982845325b6af0ff35bd9fa16113d3c6b2) PASS
   frozen bowhead_rse: build/eco/bowhead_rse/6_eco.v is the 1.1 top's netlist byte for byte PASS

The top's configuration of this run asked for a frozen comparison that a
level with no change does not have; commit c87f64c removed it, and the
second run signed off the top (``Sign-off at both levels, commit
c87f64c``).

.. list-table:: Sign-off figures, release 1.2 against 1.1 (``runs/12_release_1_1.rst``)
   :header-rows: 1

   * - figure
     - tile 1.2
     - tile 1.1
     - top 1.2
     - top 1.1
   * - setup at SS
     - +35.0 ps
     - +35.0 ps
     - +36.4 ps
     - +36.4 ps
   * - hold at FF
     - +12.1 ps
     - +12.4 ps
     - +10.6 ps
     - +10.6 ps
   * - tile output paths at SS (``output_setup``)
     - +258.3 ps, ``tap_fields[11]`` to ``tap_word[0]``
     -
     -
     -
   * - static IR drop
     - 0.398%
     - 0.398%
     - 1.222%
     - 1.222%
   * - power (sign-off's own run)
     - 12.17 mW
     - 12.17 mW
     - 149.54 mW
     - 149.51 mW
   * - die area
     - 4,852.2 um2
     - 4,852.2 um2
     - 82,451.0 um2
     - 82,451.0 um2
   * - mutants caught, all and control
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - line and branch coverage
     - 100%, 100%
     -
     - 99.6%, 98.5%
     -
   * - worst slew at SS
     - 0.199 ns
     -
     - 0.296 ns
     - 0.297 ns
   * - synthesized cells (``files.synth``)
     - 15,623 (patched RTL)
     - 15,524
     - 17,755 (patched RTL)
     - 17,721

The tile's hold slack fell by 0.3 ps and its setup slack did not move: the
worst paths lie elsewhere (``Tap paths`` below). The patched RTL's
synthesis, the equivalence reference, has 99 more cells in the tile than
1.1's, a synthesis of the whole tile again, not the layout's cell count,
which is unchanged at 17,318.

Own checks on the ECO layouts
-----------------------------

.. list-table::
   :header-rows: 1

   * - step
     - printed
   * - ``rse_tile-eco-final-targets``
     - utilization 58.3%, pins, chains, routing to M6 PASS; SLVT 5.5%, gated
       flops 98.5% PASS
   * - ``bowhead_rse-eco-final-targets``
     - utilization 53.4%, macros, channels, chains, routing to M7 PASS;
       SLVT 7.5%, gated flops 92.0% PASS
   * - ``rse_tile-eco-spares``
     - 64 gates listed and used, 380 free, ties and open outputs of the free
       ones, placement of all 468 spare cells: PASS; free coverage
       14.86 um, pool at the change sites 0 ``nand4`` within 10 um (figures,
       not judged)
   * - ``bowhead_rse-eco-spares``
     - no gate used, 1,167 free, coverage 14.94 um: PASS
   * - ``rse_tile-eco-scan-sim``, ``bowhead_rse-eco-scan-sim``
     - 4 and 16 chains shifted: PASS
   * - ``eco-flat-timing``
     - func setup +29.0 ps at SS, hold +10.8 ps at FF; shift +334.7 ps and
       +10.8 ps: PASS (1.1: the same)
   * - ``eco-reset-x-check``
     - control outputs known from edge 5: PASS
   * - ``eco-clock-stop-check``
     - 0 of 1,073,882 gated edges outside their conditions: PASS
   * - ``eco-power-ratios``
     - full load 98.371 mW (1.1: 98.36), idle 3.1%, partial 23.9%: PASS
   * - ``eco-decap-added``
     - tile 4.73 pF, top 14.03 pF at TT (1.1: the same)

The ECO tile's final netlist was also proved equivalent to the patched RTL
in the development build, whose ``6_eco.def`` has the same hash (``make
rse_tile-eco-equivalence``, 11 s, scan outputs off and ``scan_en`` at 0);
the same job on the 1.1 tile's final netlist found the ``tap_word`` bit 0
ports different, as it must (``tools/logs/eco_equivalence.txt``).

Release runs, first run
-----------------------

.. code-block:: text

   signoff run signoff/rse_tile-eco.toml --release -j 6 --out build/signoff_release/rse_tile-eco
   SIGNOFF PASS rse_tile-eco: 30 passed; not applicable: macros, antenna, rebuilt, levels

   signoff run signoff/bowhead_rse-eco.toml --release -j 10 --out build/signoff_release/bowhead_rse-eco
   ERROR frozen       0 of 1 items passed, 20 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   ERROR goals        3 of 8 items passed, 0 s
   SIGNOFF FAIL bowhead_rse-eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults

Both ran in the same clone, on the recorded layouts, one after the other
(16 and 31 minutes). The tile's release run passed every check, the bench
and the mutants on the design's own bench among them. The top's release
run passed 29 checks, ``record`` among them, and failed on the same two
checks as the recorded run: a release allows no open item, so the tool
rows of ``signoff/pending`` count as failures there. The three goals of
the top that passed are the bench's pass and latency cycles and the die
area; the five ECO goals have no figure, since the frozen check did not
run. Release 1.2 is therefore not signed off at the top by the sign-off
command in this run. The top's configuration asked for a frozen comparison
that a level with no change does not have, and commit c87f64c removed it;
the second run's release runs passed at both levels (``Sign-off at both
levels, commit c87f64c``).

Hand-off, first run
-------------------

``make handoff`` in the same clone, on the same layouts:

.. code-block:: text

   handoff sdc func_SS: reference u_ray_path.u_trunk.hub_phasor[13]$_DFF_P_/CLK, 255 ports agree
   ...
   handoff sdc shift_FF: reference u_return_chain.stage_tile_3[111]$_DFF_P_/CLK, 255 ports agree
   handoff check: 23 views PASS
   handoff spares bowhead_rse: 1250 listed, 1250 in 6_eco.def less 0 in use PASS
   handoff spares bowhead_rse used: 0 listed, 0 connected in 6_eco.def, 0 in spares_used.txt PASS
   handoff spares rse_tile: 404 listed, 468 in 6_eco.def less 64 in use PASS
   handoff spares rse_tile used: 64 listed, 64 connected in 6_eco.def, 64 in spares_used.txt PASS

The hand-off of the earlier run at 340f5ed, which printed the same lines,
was compared file by file with the hand-off of 1.1, made again by ``make
handoff`` in a clean clone of commit eb1314c on the same machine (its final
DEFs hash to the sums of 1.1): the top's abstract, netlist, SPEF of each
corner and both SDC files are the same byte for byte; each of the top's
Liberty views differs in two tables of the clock pin (the maximum clock
tree path, and at FF one pulse width table), 10 to 16 values by 0.01 ps;
the tile's netlist and SPEF, the GDS, the README and the spare cell lists
differ; the tile's Liberty views and the lists of used spare gates are
new. ``make handoff-notch-test`` on the hand-off abstract:

.. code-block:: text

   notch test: 3 of 3 nets to the top's pins routed, 0 violations
   notch test: PASS

Tap paths
---------

``make -j2 eco-worst-paths`` in the same clone, on sign-off's parasitics.
Each worst slack lies within 0.6 ps of sign-off's (tile func SS setup
34.5 ps against 35.0, top 35.9 against 36.4; hold within 0.05 ps). The tap
paths of the tile at SS:

.. code-block:: text

   tap paths rse_tile func SS setup:
     lane field  paths                          slack levels clock-to-output     cells     wires  worst path
        0     I  accumulator to tap word      168.325     13         125.798   441.055     4.559  g_lane[0].u_lane.accumulator_i[15]$_DFFE_PP_ -> tap_fields[9]$_DFF_P_
        0     I  tap word to tap_word port    233.960      7         116.594   218.966    32.610  tap_fields[11]$_DFF_P_ -> tap_word[0]
        ...
        3     Q  accumulator to tap word      146.598     15         122.781   467.478     4.071  g_lane[3].u_lane.accumulator_q[15]$_DFFE_PP_ -> tap_fields[125]$_DFF_P_
        3     Q  tap word to tap_word port    277.245      6         128.640   188.641     9.644  tap_fields[113]$_DFF_P_ -> tap_word[112]

The tap word to port paths of the eight fields now run through their cones
(6 or 7 levels) and keep 234.0 to 295.1 ps, against at least 370.3 ps at
1.1; the accumulator to tap word paths keep at least 146.6 ps, as at 1.1.

Mutant survivors and the stopped clocks
---------------------------------------

Sign-off's mutant check on the patched RTL caught 29 of 30 drawn mutants of
the tile and 16 of 20 in its control logic, as at 1.1. Its survivors hold a
lane's clock-gate enable open (the enable ``rst | (lane_enable &
(|stage_valid[4:0]))`` or one of its terms stuck at 1), drop the reset term
of the input gate's enable, or invert the reset value of a lane's
``accumulate_valid``. At the top (1.1) the survivors hold the west return
chain's window, the ray pipeline's enable and a tile's clock-gate enable
open. Sign-off's bench may not look inside the design (a ``bind`` or a
``dut.`` reference fails its design check), and none of these mutants
changes a port output that the specification fixes: ``tap_word`` is
undefined after reset until the first ``tap_valid``, and a clock that
should stop, in a disabled tile or lane or between passes, shows only in
power.

The project's own check ``make clock-stop-check`` (``tb/rse_clock_stop_check.sv``)
drives the top with the bench's own runs (workload, idle, partial, collide
and reset, no new stimulus) and watches all 64 gated clocks and the state
that each reset branch releases through the design's hierarchy: a gated
clock may rise only where the specification lets its gate open (the pass
window, the tile and lane masks, the stages that a ray occupies), reset
opens every gate, and each branch leaves reset with the state that reset
sets. On the RTL, and on the patched RTL in the sign-off run:

.. code-block:: text

   clock-stop-check PASS: 0 of 5 runs failed, 0 gated edges outside their conditions of 1073882 that had to be stopped, 0 reset edges missed, 0 reset states wrong, 0 bench errors

``make clock-stop-faults`` applies 13 faults to copies of the RTL, among
them the eight survivors of 1.1, and the check must fail on each by its own
counts. In CI at commit 55198d3: ``clock-stop-faults: 13 of 13 faults
caught``. The tile's survivors fail it by 7,088 to 8,650 gated edges
outside their conditions (lane gates), 256 missed reset edges and 64 wrong
reset states (input gate reset term) and 64 wrong reset states
(``accumulate_valid``); the top's by 14,620 to 21,123 edges. The
specification gives no cycle count between a pass window's end and its
gates' stop; the check allows three edges, and the RTL stops them after
two.

Landing checks and the views' corner check, after the sign-off
----------------------------------------------------------------

The landing checks (``make ci``, through ``.ci/run``, in a fresh clone with
an empty HOME) failed once on commit 72f9696, after 634 s: 17 of 18 steps
passed, and the tile's function run of sign-off ended SIGNOFF FAIL on its
mutant check, which judged none of its mutants:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 53 s
           error run: the bench did not start: prlimit: failed to execute
           .../build/ci/rse_tile_function/mutants/bench0/test=mixed,seed=3.sh: Text file busy

The command runs its benches side by side, and one bench script was refused
as it started; the same step had passed in every earlier landing run, and
the top's function run beside it passed. Nothing in the design or the bench
changed. Commit bd134d0 makes the landing checks run such a sign-off run
once more, whole, when ``scripts/bench_race.py`` finds that every unmet
item of its report is that refusal, and counts only the second verdict; a
second refusal or any other failure fails, and the first run's log and
report are kept (``scripts/bench_run.sh``). ``make check-bench-race`` shows
the rule on cut-down reports and with a stand-in for the command: 13 of 13
cases as expected, and, with the rule's reason emptied in a scratch copy of
the script, the case of a bench refused for another reason was wrongly let
through and the cases failed (``bench race cases: FAIL, 1 cases``). The
landing checks at bd134d0 in a fresh clone with an empty HOME: ``ci: 19
passed, 0 failed`` in 685 s, with no run made twice.

Each Liberty view was already written in a session with only its own
corner loaded. Commits 476ae44 and c68e5d0 add ``scripts/view_corners.py``,
which fails a level's three views unless every delay and transition table
(clock-to-output and clock tree paths among them) is slower from FF to TT to
SS at every index point that the three tables share; each view picks its
own index points, so the tables are read there by interpolation. ``make
LEVEL-views``, ``make rse_tile-eco``, ``make bowhead_rse-eco-views`` and
``make handoff`` run it. On the views of the c87f64c sign-off build:

.. code-block:: text

   view corners rse_tile: least delay margin of FF below TT: 24.56 (clk from no pin, min_clock_tree_path, cell_rise)
   view corners rse_tile: 1068 delay tables, each slower from FF to TT to SS at every common point, PASS
   view corners bowhead_rse: least delay margin of FF below TT: 55.99 (clk from no pin, min_clock_tree_path, cell_rise)
   view corners bowhead_rse: 1268 delay tables, each slower from FF to TT to SS at every common point, PASS

The least margins of transitions are 1.04 ps (tile) and 1.32 ps (top), FF
below TT, at the smallest loads. The placed tile's views
(``make rse_tile-views-place``) first stopped the check on scalar tables;
read as one point, with their four ideal clock tree tables (zero at every
corner) counted and left out, they pass with 1064 tables. ``make
check-view-corners`` fails the check on four damaged copies of the tile's
fast view (the slow view in its place: 1068 of 1068 tables out of order;
one clock-to-output table 1.5 times slower: 1 of 1068; one arc renamed:
missing at two corners; the view cut in half: unreadable) and passes the
undamaged views. A trial that wrote the tile's fast view with SS and FF
both loaded stopped with an error asking which corner to write, so the
layout tool as installed does not fall into this trap unseen; the check
guards the views whichever tool writes them.

The landing checks at 476ae44 in a fresh clone with an empty HOME ran the
check on the tile's views that they build, and its cases: ``ci: 20 passed,
0 failed`` in 661 s.

``make handoff`` at 476ae44, on the layouts of the c87f64c sign-off build,
ran the corner check on both levels' views and passed, and its 23 files are
those of the hand-off recorded above byte for byte.

Not run or not shown
--------------------

- At commit c87f64c, ``make eco-worst-paths``, ``make eco-picture`` and the
  ECO tile's equivalence job were not run again: both levels' final DEFs
  and GDS files are those of the first run byte for byte, and
  ``runs/signoff.csv`` came out unchanged.

- Sign-off does not count ``make clock-stop-check``, so its mutant
  figures stay those above.
- The cut step's stubs and the splice's joined findings are judged by
  sign-off's router check, LVS and DRC on the final GDS, not by the
  router's own report.
- The layout pictures of ``doc/images/`` were not drawn again: the top's
  layout is 1.1's and the tile's cells did not move.
