Buffers of release 1.4 by cause
===============================

The plan for release 1.5 counts the top's buffers by cause before any fix:
a cause that a placement or a tree can remove is removed there, and none of
1.4's budgets or minimum delays moves. This record counts them on release
1.4's final layouts and proposes fixes. No flow setting was changed and no
layout was built.

The figures come from ``make bowhead_rse-buffers`` and ``make
rse_tile-buffers`` (``buffers.mk``, ``scripts/buffer_causes.tcl``) at
commit 8c149dd, with ``THREADS=2``, on the layouts of the clean sign-off
clone of f4de866 (final DEFs: tile ``1e661f54...``, top ``bdb96a3d...``).
The targets were pointed at those layouts by variable
(``BUFFERS_LAYOUTS=<clone>/build/1g35``) and wrote to a folder of their own
(``BUFFERS_DIR``). Each session reads the final database, its SPEF and the
grade's ``func.sdc``, times setup at SS and hold at FF, and takes the
activity of the power ratios' full-load run at 739.8 ps (``workload.saif``;
the top at its own nets, the tile at ``u_tile_0``'s). Power is at SS. A
session takes 5 to 8 s.

What is counted
---------------

A buffer or inverter counts when its instance name is not in the level's
synthesized netlist (a resized cell keeps its name and stays the netlist's).
Each gets one cause, in this order: clock tree (its output is a clock net),
scan enable tree (its chain starts at ``scan_en``), spare cells
(unconnected), port buffers (``input*``, ``output*`` and ``scan_out_buffer*``
at a port), hold (``hold*``), ECO and route-stage limit buffers (``eco_*``,
``route_*``), then by the chain's shape. A chain is the tree of added cells
between the first driver upstream that is not one of them and the first
loads downstream. It is fan-out when the root's tree has 8 or more loads,
long wire when fewer loads of which the buffer's own lie 30 um or more from
the root, and other otherwise. The script fails when the BUF and HB cells
of the database differ from the flow's stage report, or when the causes do
not add up to the added cells and the netlist's own to all of them.
``make buffer-causes-cases`` shows it fail on a missing SPEF, on a stage
report that counts one buffer fewer and on an unread activity line; all
three failed as they must.

Names alone would mislead. The top holds 1,312 hold cells (``HB*``) whose
names are not ``hold*``: 1,230 ``rebuffer*``, 65 ``input*`` and 17 from
placement's slew and length repair. Most are repeaters placed as ``BUFx2``
by placement's repair and turned into ``HB1xp67`` by the tree stage's hold
repair (``rebuffer19`` is ``BUFx2_ASAP7_75t_R`` in ``2_place.def`` and
``HB1xp67_ASAP7_75t_R`` from ``3_cts.def`` on). 1,070 of them are long-wire
repeaters, with a median of 135 um between root and load, and are counted
as long wire, the 65 input buffers as port buffers.

Counts
------

Top, 14,567 buffers and inverters, 8,907 of them BUF and HB as the stage
report counts, 5,434 of the synthesized netlist's 5,487 kept:

.. list-table::
   :header-rows: 1

   * - cause
     - count
     - area (um2)
     - power (mW)
     - added in
   * - clock tree
     - 400
     - 66.00
     - 3.286
     - tree (384 tree buffers, 16 tile clock delay buffers)
   * - scan enable tree
     - 1,387
     - 141.56
     - 0.006
     - placement 1,373, route and ECO 14
   * - spare cells
     - 240
     - 12.83
     - 0.002
     - placement
   * - port buffers
     - 109
     - 7.03
     - 0.015
     - placement (65 of 93 inputs resized to ``HB1xp67`` for hold)
   * - hold
     - 2,361
     - 144.06
     - 0.249
     - tree stage 749, route stage 1,612
   * - ECO and route-stage limit buffers
     - 13
     - 1.33
     - 0.016
     - ECO 10, route 3
   * - fan-out
     - 326
     - 32.41
     - 0.358
     - placement 319
   * - long wire
     - 3,977
     - 372.71
     - 4.226
     - placement 3,968
   * - other (short net, few loads)
     - 320
     - 19.67
     - 0.135
     - placement 270, tree 50
   * - total
     - 9,133
     - 797.60
     - 8.292
     -

Tile, 4,420 buffers and inverters, 1,443 BUF and HB, 2,686 of 2,777 kept
(each of the eight tiles holds the same cells):

.. list-table::
   :header-rows: 1

   * - cause
     - count
     - area (um2)
     - power (mW)
     - added in
   * - clock tree
     - 105
     - 19.96
     - 1.029
     - tree
   * - scan enable tree
     - 85
     - 8.68
     - 0.000
     - placement
   * - spare cells
     - 72
     - 3.85
     - 0.001
     - placement
   * - port buffers
     - 275
     - 20.89
     - 0.151
     - placement (138 inputs, 133 outputs, 4 scan outputs)
   * - hold
     - 713
     - 60.26
     - 0.225
     - tree stage 580, route stage 133
   * - fan-out
     - 428
     - 31.14
     - 0.755
     - placement 392
   * - long wire
     - 3
     - 0.25
     - 0.001
     - placement
   * - other
     - 53
     - 2.68
     - 0.017
     - placement 30, tree 23
   * - total
     - 1,734
     - 147.71
     - 2.177
     -

Activity covered 8,893 of the top's 9,133 added cells' outputs and 1,662 of
the tile's 1,734 (the tile's output port nets carry the top's names in the
activity file); the rest are at the default activity. A cell's power here
is its internal power, the switching of the net it drives and its leakage.
Removing a repeater or a fan-out buffer saves its internal power and its
input pin, not the wire and loads it drives, which the driver then takes;
removing a hold buffer saves nearly all of its figure.

Report lines
------------

Top, hold buffers by where their worst hold path at FF ends. "Without" is
that slack less the cell delays of the ``hold*`` cells on the path, "met"
counts those that would still meet hold without them, and "setup" is the
worst setup path through them at SS (ps)::

  ends at                group                   count  slack  without  setup   met
  memory input           addr_in                    36   22.9    -11.2  107.6    15
  memory input           wd_in                     122   22.9     -1.4  109.7   118
  output port            tap_rd_data                69   47.0     32.2  147.7    69
  register (scan hop)    from port scan_in          46   30.3    -34.6  235.5     0
  register (scan hop)    from register             987   16.0    -12.4  363.9   720
  register               from port cfg_tdata       147   20.7    -35.5   34.6     0
  register               from port tap_rd_addr      47   38.2     -7.6   51.5    14
  register               from register             497   30.3      2.7   73.8   497
  register               from tile tap_word        387   50.3     31.6  124.1   387
  added in 3_cts       749, of which met without them    453
  added in 4_route    1612, of which met without them   1379

No ``hold*`` cell of the top ends at a tile input. A first run of the
script that counted every ``HB*`` cell as hold found 120 at tile inputs
(``ray_rx_gain`` of tiles 0, 1, 4 and 7, ``ray_tx_gain`` of tiles 1 and 6,
``ray_phasor`` of tile 6), all with 55 to 120 ps of hold slack without
them: they are resized repeaters of the trunk, and the top needs no hold
delay at any tile pin.

Top, long-wire sources (through every buffer and inverter)::

  long wire: 3977 buffers, root to their farthest load median 127.5 um (largest 281.5 um)
       386  u_ray_path.u_trunk.g_arm.middle_tx_gain
       378  u_return_chain.stage_tile_6
       377  u_ray_path.u_trunk.g_arm.arm_tx_gain
       337  u_ray_path.u_trunk.hub_rx_gain_lo
       269  u_ray_path.u_trunk.g_tile.middle_rx_gain
       252  u_ray_path.u_trunk.hub_tx_gain
       212  u_cfg_parser.table_data

Tile, hold::

  register (scan hop)    from port scan_in          19   28.3    -39.5  284.4     0
  register (scan hop)    from register             107   16.6     -5.6  503.8    78
  register               from port lane_en          34   25.1    -27.4   15.3    12
  register               from port ray_phasor       93   13.1    -32.5   28.6     0
  register               from port ray_rx_gain      73   21.2    -31.6   28.6     0
  register               from port ray_tx_gain     368    5.1    -59.2   22.8     0
  added in 3_cts       580, of which met without them     18
  added in 4_route     133, of which met without them     73

Tile, fan-out sources: ``operand_t_q`` 112 and ``operand_t_i`` 108 (the
lanes' transmit gain operands, which fan out into the multipliers' partial
products), ``accumulate_first`` 41, ``phasor_q`` 30, ``phasor_i`` 27,
``accumulate_valid`` 24. The root's tree has a median of 39 loads.

Causes and proposals
--------------------

- Top, hold (2,361, 144.1 um2, 0.249 mW). 1,832 of them (108.0 um2,
  0.200 mW) sit on paths that would keep hold at FF on the final extraction
  without their hold cells, 1,429 (83.6 um2, 0.142 mW) with 5 ps to spare.
  They are the return words from ``tap_word`` (all 387, +31.6 ps at worst),
  register to register (all 497), the tap read port (all 69) and 720 of 987
  scan hops. 1,379 of them were added by the route stage on global routes
  and 453 by the tree stage on placement estimates; on the extracted routes
  these paths have more hold slack than those estimates gave. Where the
  difference comes from (clock or data wires) was not traced.
  Proposal, a flow setting: repair hold only in the ECO stage on the
  extracted routes (it already repairs hold, aiming at 2 ps), or have the
  ECO stage take out each hold cell whose paths keep 5 ps without it and
  route its nets again. Expected: up to about 1,400 cells, 84 um2 and
  0.14 mW at 739.8 ps. The estimate leaves out the change of wire where a
  cell goes and takes each cell's worst path only, so it must be judged on
  the routed layout. The hold cells that stay are on the configuration and
  scan inputs, where the ports' minimum delays set them.
- Top, scan enable tree (1,387, 141.6 um2, 17.7% of the added area, almost
  no power, since ``scan_en`` does not toggle in the workload). The tree
  script cuts every group in four until at most 16 loads remain, so the
  4,697 loads end in 1,024 leaves of 4 or 5 loads (1,024 + 256 + 64 + 16 +
  4 + 1 = 1,365 ``scan_enable_buffer`` cells). Proposal, a tree fix: stop
  at about 16 loads a leaf (about 294 leaves and 100 upper buffers), for
  about 970 fewer cells and 99 um2. The leaves then carry about 10 fF each,
  as the flow notes intended, and the slew limit on ``scan_en`` must be read
  again on the routed layout. ``doc/flow_top.rst`` says that 236 of the
  1,365 tree buffers are left in the final layout; in release 1.4's final
  layout all 1,365 are there.
- Top, long wire (3,977, 372.7 um2, 4.23 mW, half the added cells' power).
  These are the repeaters of the trunk along both arms and of the return
  chain, one every 57.7 um of routed wire, with a median of 127.5 um from
  the register to its far load. The distance is the floorplan's, and no
  placement within 1.4's register stages removes it. Two proposals for
  release 1.5's sizing step: 510 of them are ``BUFx10`` or larger
  (114.5 um2, 1.06 mW), to be sized down where setup allows, and 1,070 are
  hold cells sized for hold on placement estimates (0.29 mW), whose hold
  should be read again on the extracted routes. The saving is
  each cell's internal power, not its figure here. Not measured.
- Top, clock tree (400, 3.29 mW). The tree belongs to the clock network
  step of the plan. The 16 tile clock delay buffers set the tile's clock
  against the top's at FF and stay while the return words' hold rests on
  them.
- Top, fan-out (326, 0.358 mW), port buffers (109), spares (240), ECO (13)
  and other (320, of which 94 on ``tap_rd_data`` before its 10 fF port
  load): none is removable without a change of logic or of the sign-off
  rules, and together they hold 73.3 um2.
- Tile, hold (713 a tile, 60.3 um2, 0.225 mW; 5,704 cells and 1.80 mW for
  eight tiles). 605 of them end on input paths from the tile's ports, with
  up to 59.2 ps of hold missing without them (``ray_tx_gain``). That need
  comes from the minimum input delay of -25 ps against the tile's own clock
  tree, so it stays while 1.4's minimum delays stay. 91 of them (78 scan
  hops and 12 of ``lane_en``) would still meet without them; the ECO-stage
  rule proposed for the top would remove about 91 a tile (0.016 mW).
- Tile, fan-out (428 a tile, 0.755 mW, 6.0 mW for eight tiles, a third of
  the tile's added cells' power). The operand registers drive the
  multipliers' partial products, whose loads and wire stay with or without
  the buffers, so the buffers themselves offer little. This belongs to the
  plan's data-path step, by the breakdown's capacitance per toggle.
- Tile, port buffers (275), clock tree (105) and scan enable (85): the port
  drivers stay (PW-5), and the tree belongs to the clock network step.

Not done
--------

No layout was built and no proposal was tried. The hold estimate subtracts
cell delays on each cell's worst hold path only, in the layout's own
extraction, which gives the flow's final figures (+30.4 ps setup, +9.3 ps
hold) and not sign-off's. Power is counted at 739.8 ps only, and the tile's
at ``u_tile_0`` only. The shift mode was not timed, so scan hops are judged
by their functional hold checks. No picture of the buffers was drawn.
