Decap cells: capacitance and leakage
====================================

The kit's decap cells (DECAPx1, x2, x4, x6 and x10, in R, L and SL) are
physical cells: the platform's Liberty has no view of them, so neither the
capacitance that they add between VDD and VSS nor their leakage can be read
from it. ``make decap-cells`` measures both with the circuit simulator
(ngspice 45) on the kit's own cell netlists and transistor models, and
writes ``build/decap_cells/decap_cells.csv``; ``decap_cells.csv`` here is
its copy.

Run: ``make decap-cells`` on commit 1675f49 with this change, 75 rows
(15 cells, 5 corners), 25 s.

Method
------

``scripts/decap_cells.sh`` reads each cell from the kit at run time, in two
forms: the extracted netlist (``asap7sc7p5t_28_{R,L,SL}.sp``, transistors
with the layout's resistances and capacitances) and the schematic netlist
(``*.cdl``, transistors only). A decap cell is a cross-coupled pair: the
n-channel transistor's gate is held at VDD by the p-channel one and the
p-channel gate at VSS by the n-channel one, so both gates are in inversion
and form the capacitance.

- Capacitance: AC analysis at 1 GHz, C = Im(I_VDD) / (2 pi f) with a 1 V
  AC source on VDD. The same figure at 100 MHz (``cap_100mhz_ff``) agrees
  within 0.03%, so the gates' series resistance plays no part at the clock
  frequency.
- Leakage: the DC operating point, the current from VDD to VSS. The
  transistor model's near-zero source and drain resistances round a
  transistor's current by a few 0.1 pA wherever its channel's rail is not
  at ground, which is the size of the leakage itself (a p-channel transistor
  with all four terminals at 0.7 V drew 0.45 pA). The decks therefore hold
  VDD at ground and VSS at minus the supply, and read the current into VDD;
  the leakage was seen not to change with the simulator's tolerances, and
  the extracted and schematic netlists give the same figure. Each
  operating point starts from a ``.nodeset`` on the cell's working state;
  one that the simulator reaches only by stepping or by a transient run
  fails the script.
- Corners: each model set (7nm_TT, _SS, _FF) at 0.70 V and 25 C, and the
  slow and fast sets at the platform's Liberty conditions, read from its
  SS and FF Liberty at run time: SS 0.63 V 100 C and FF 0.77 V 0 C. The
  sign-off power check is configured at the SS corner
  (``signoff/*.limits.toml``, ``[power] corner = "SS"``), so
  ``SS_0p63V_100C`` is the leakage that belongs beside its figures.

Hand estimate
-------------

The model is triple-gate (GEOMOD 1): one fin's gate is 2 HFIN + TFIN =
2 x 32 + 6.5 = 70.5 nm wide and L + XL = 21 nm long at TT. Over EOT = 1 nm
(relative permittivity 3.9, 34.5 fF/um2) that is 0.0511 fF, and the two
overlaps add 2 x 0.16 fF/um x 70.5 nm = 0.0226 fF: 0.0737 fF a fin, so
0.442 fF for DECAPx1's 3 + 3 fins. The script computes the same estimate
from each corner's model card (``cap_estimate_ff``) and fails unless the
schematic netlist's capacitance lies between half and once it; inversion
charge stays below the oxide's. Measured at TT: 0.396 fF for the
transistors (90% of the estimate) and 0.560 fF for the extracted cell, whose
wiring adds 0.16 fF (41%). Both scale with the fin count: DECAPx10 has
60 fins, 3.956 and 5.359 fF.

Results
-------

Capacitance in fF and leakage in nA at TT 0.70 V 25 C, then at the power
corner SS 0.63 V 100 C; the CSV holds all five corners and the leakage in nW
at each.

.. list-table::
   :header-rows: 1

   * - cell
     - fins
     - TT C
     - TT C, transistors only
     - oxide estimate
     - TT leakage (nA)
     - SS C
     - SS leakage (nA)
     - SS leakage (nW)
   * - DECAPx1 R
     - 6
     - 0.5602
     - 0.3956
     - 0.4421
     - 0.002348
     - 0.4890
     - 0.003115
     - 0.001962
   * - DECAPx2 R
     - 12
     - 1.1338
     - 0.7912
     - 0.8842
     - 0.004697
     - 0.9913
     - 0.006229
     - 0.003924
   * - DECAPx4 R
     - 24
     - 2.1909
     - 1.5824
     - 1.7684
     - 0.009393
     - 1.9060
     - 0.012458
     - 0.007849
   * - DECAPx6 R
     - 36
     - 3.2477
     - 2.3737
     - 2.6526
     - 0.014090
     - 2.8205
     - 0.018688
     - 0.011773
   * - DECAPx10 R
     - 60
     - 5.3589
     - 3.9561
     - 4.4210
     - 0.023483
     - 4.6467
     - 0.031146
     - 0.019622
   * - DECAPx1 L
     - 6
     - 0.5663
     - 0.4017
     - 0.4421
     - 0.003207
     - 0.4952
     - 0.004257
     - 0.002682
   * - DECAPx2 L
     - 12
     - 1.1459
     - 0.8034
     - 0.8842
     - 0.006414
     - 1.0037
     - 0.008513
     - 0.005363
   * - DECAPx4 L
     - 24
     - 2.2152
     - 1.6067
     - 1.7684
     - 0.012828
     - 1.9308
     - 0.017026
     - 0.010727
   * - DECAPx6 L
     - 36
     - 3.2842
     - 2.4101
     - 2.6526
     - 0.019241
     - 2.8577
     - 0.025540
     - 0.016090
   * - DECAPx10 L
     - 60
     - 5.4196
     - 4.0168
     - 4.4210
     - 0.032069
     - 4.7087
     - 0.042566
     - 0.026817
   * - DECAPx1 SL
     - 6
     - 0.5710
     - 0.4063
     - 0.4421
     - 0.004304
     - 0.5000
     - 0.005707
     - 0.003596
   * - DECAPx2 SL
     - 12
     - 1.1552
     - 0.8127
     - 0.8842
     - 0.008609
     - 1.0133
     - 0.011415
     - 0.007191
   * - DECAPx4 SL
     - 24
     - 2.2338
     - 1.6253
     - 1.7684
     - 0.017218
     - 1.9500
     - 0.022829
     - 0.014382
   * - DECAPx6 SL
     - 36
     - 3.3121
     - 2.4380
     - 2.6526
     - 0.025827
     - 2.8865
     - 0.034244
     - 0.021574
   * - DECAPx10 SL
     - 60
     - 5.4661
     - 4.0633
     - 4.4210
     - 0.043044
     - 4.7568
     - 0.057073
     - 0.035956

A decap cell's leakage is gate tunnelling through its two transistors in
inversion; with no transistor off there is no subthreshold path, so it is
about 2.3 pA per x1 at TT, far below a logic cell's (the kit's INVx1 in RVT
leaks 49 and 53 pW at TT in two input states, by its Liberty). At the power
corner DECAPx10 in RVT leaks 31 pA, 0.020 nW. The threshold flavour changes the capacitance by
about 2% and the leakage by about 1.4 times (L) and 1.8 times (SL) against R.

Not done
--------

- The cells' area (from the LEF) and a capacitance per um2 are not in the
  table.
- The model cards carry four parameters that the compiled model does not
  know (version, coremod, capmod, nseg); the simulator ignores them with a
  warning, seen in every log.
- The extracted netlists are the kit's at its typical extraction corner
  (25 C); their wiring capacitance is used unchanged at every corner.

Bad inputs
----------

``make check-decap-cells`` runs ``tests/cases/decap_cells/run.sh``: a cell
list with a cell that the kit lacks (``missing_cell.list``), a simulator
that exits 1 and one that exits 0 with no result line. Each ended the
script with exit 1:

::

  missing_cell: ok, exit 1: decap cells: DECAPx3_ASAP7_75t_R: not in /opt/pdk/asap7/netlist/asap7sc7p5t_28_R.sp FAIL
  simulator_fails: ok, exit 1: decap cells: DECAPx1_ASAP7_75t_R TT_0p70V_25C: ngspice exit 1, an error or a stepped operating point in ... FAIL
  no_result: ok, exit 1: decap cells: DECAPx1_ASAP7_75t_R TT_0p70V_25C: leak_a missing or unparsed in ... FAIL
