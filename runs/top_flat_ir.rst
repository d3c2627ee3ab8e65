Flat drop of the top
====================

The sign-off's drop analysis of the top joins each partition's pins to one
node at the instance's centre and draws the partition's current there, so its
worst figure (VDDX 2.41%, VSS 2.00% in top-route-6) is that node's voltage.
``make flat-ir`` analyses the whole die flat instead, with every cell of the
four partitions and of the top drawing its own power from the sign-off's
per-instance figures, and each rail fed at its bumps alone. Its run on the
layout of top-route-6 took 218 s:

=====  ==========  ==============  ================  =============================  =======
rail   power       worst at peak   at 1.25 x peak    worst place                    verdict
=====  ==========  ==============  ================  =============================  =======
VDD    13.42 mW    1.36%           1.70%             ``u_regs`` in the column       pass
VDDX   210.97 mW   2.70%           3.38%             north-west corner of u_part0   fail
VSS    224.39 mW   2.34%           2.92%             south-east macro of u_part3    pass
=====  ==========  ==============  ================  =============================  =======

The limit is 2.4% at peak, which is 3% at 1.25 times peak. The worst VDDX
points are the partitions' north ends, above the 128x64 macros, which stand
farthest from the VDDX bumps over the partitions' southern half and middle.
The maps ``doc/images/tce_top_flat_ir_VDD.png``, ``..._VDDX.png`` and
``..._VSS.png`` were drawn by ``make flat-ir`` in this run; white crosses mark
the bump points. With the VDDX M9 straps over u_part1 removed the same
analysis gave 4.50%, and with its M7 straps removed it found the grid open and
failed without a solution. The bump plan was not changed after this run.

Grid aligned with the bumps
---------------------------

In top-route-6 the M9 pattern (a pitch of 22.4 um, three VDDX, one VDD and
four VSS straps) took no account of the bumps, so a VDDX pad covered two
straps of its net on average and the pad near (70, 75) one, and VDD held three
of the fifteen pads for 13 mW. Each change below was judged by ``make flat-ir``
on the placed and routed cells of top-route-6 with that run's power, with only
the grid and the bump sources replaced by those of a new floorplan (the top's
``2_4_floorplan_pdn`` in a scratch folder, its supply nets, pins and vias
spliced into the routed DEF). The partitions' cells and power are those of
part-route-8, and of part-route-9 from the fifth row.

==  ================================================  ======  ======  ======  ==============================
#   grid and bumps                                    VDDX    VSS     VDD     worst point
==  ================================================  ======  ======  ======  ==============================
0   top-route-6                                       2.70%   2.34%   1.36%   VDDX, u_part0 north-west
1   17 straps of 1.8 um a 50 um column, the five      1.99%   2.76%   2.37%   VSS, u_part3 south-east macro
    under each pad on its net, rows centred on the
    partitions, band VDD pads in columns 1 and 3
2   1.94 um straps, one VDD strap a column, band      1.96%   2.39%   2.27%   VSS, u_part3 south-east macro
    VDD pads in columns 0 and 3
3   as 2, VDD strap moved to the column's east        2.12%   2.39%   2.14%   VSS, u_part3 south-east macro
    side, rows 5.1 um lower
4   as 3 with the rows centred again and seven VSS,   2.01%   2.37%   2.13%   VSS, u_part3 south-east macro
    four VDDX straps between pads
5   as 4 with the bump columns centred on the         2.02%   2.44%   2.29%   VSS, u_part3 south-east macro
    partitions' row (4 um east), part-route-9
6   as 4 with the VDD strap 14.7 um west of each      2.01%   2.47%   2.49%   VDD and VSS, foot of the west
    pad instead of 17.6 um east, on the cells of                              column
    top-route-7 (clamp registers in the south strip)
7   two VDD straps a column (six VSS, four VDDX),     2.03%   2.36%   1.99%   VSS, u_part3 south-east macro;
    band VDD pads first, middle and last, cells of                            VDD, foot of the west column
    top-route-7
8   as 7 with the column's second strap on VDD and    2.09%   2.41%   1.66%   VSS, foot of the west column
    none on VSS
==  ================================================  ======  ======  ======  ==============================

Row 7 is the grid of the flow. Row 8 moved the miss from VDD to VSS at the foot of
the west column, which has room for three straps, so row 7 stands.

The sign-off's drop analysis of top-route-7 (the grid of row 4 with the
clamp registers in the strip) found VDD 2.43% and VSS 1.94% at the foot of
the west column, at top cells, and VDDX 1.91% at u_part1's centre node. The
column is fed only from the band's pads 113 um north, and the bump grid has
no place over it, so against the top's 1.6% share its foot stays over for
both rails.

Lowering the rows (row 3) cost VDDX at the
partitions' north ends and gave VSS nothing, and moving the columns east
(row 5) took the VSS strap off the south-east macro of u_part3. The worst VSS
point stays that macro, 66 um from the nearest VSS pads, with about 15 mV
already at the cells beside it. Narrower straps were not tried: the deck's
spacing for M8 and M9 depends on the length of the facing edges (1 um for
edges of 1 um or more), so a long strap needs 1 um whatever its width and a
narrower one gives its net less of the layer.

Final layout
------------

On the layout of top-route-8 (the grid of row 7, clamp registers in the band),
with that run's own power figures, ``make flat-ir`` in the release checkout's
``make signoff`` gave (181 s):

=====  ==============  ================  ========================================  =======
rail   worst at peak   at 1.25 x peak    worst place                               verdict
=====  ==============  ================  ========================================  =======
VDD    1.35%           1.69%             column cell at (5.67, 55.35)              pass
VDDX   2.10%           2.63%             north-east of u_part3 (227.72, 115.29)    pass
VSS    2.36%           2.95%             south-east macro of u_part3               pass
=====  ==============  ================  ========================================  =======

The maps ``doc/images/tce_top_flat_ir_VDD.png``, ``..._VDDX.png`` and
``..._VSS.png`` are this run's. The sign-off's own analysis of the same layout
gave VDD 1.47% (pass) and, at the partitions' centre nodes, VDDX 1.95% and
VSS 1.76%; its worst top cell on VSS read 1.62%.

These figures were made with the OpenRCX rules' resistance on M8 and M9, which
is lower than the sign-off's. The next section gives the figures after the
fix, under which VSS fails.

Calibration
-----------

Each level's sign-off runs the same solver on that level alone. The partition
is fed over its 21 M6 pin shapes a net, and the top draws each partition's
macro_mw (52.74 mW) at one terminal of the instance. ``make
flat-ir-calibrate`` builds both cases with this analysis' own resistance,
power and feed points, solves them and prints each rail's drop beside the one
in the level's ``report.json``. It writes ``flat-ir-calibrate/partition`` and
``flat-ir-calibrate/top`` under the build folder and gives no verdict on the
drops, but it fails on a missing input or a bad solution. You can point it at
another build with ``BUILD=`` as for ``make flat-ir``.

On the release layout (top-route-8, with the power of its sign-off) the runs
in a calibration folder of the release build gave:

========================  =====  =========  ===========  ==========  ==============================
case                      rail   sign-off   flat before  flat after  cause of the difference
========================  =====  =========  ===========  ==========  ==============================
A, partition alone        VDD    0.637%     0.637%       0.637%      none (no M8 or M9)
A, partition alone        VSS    0.676%     0.676%       0.676%      none (no M8 or M9)
B, top with 4 instances   VDD    1.473%     1.349%       1.473%      M8 and M9 resistance
B, top with 4 instances   VDDX   1.946%     1.778%       1.945%      M8 and M9 resistance
B, top with 4 instances   VSS    1.759%     1.606%       1.758%      M8 and M9 resistance
whole die                 VDD    1.473%     1.349%       1.473%      the same grid as case B
whole die                 VDDX   no figure  2.100%       2.218%      M8 and M9 resistance
whole die                 VSS    no figure  2.363%       2.534%      M8 and M9 resistance
========================  =====  =========  ===========  ==========  ==============================

The folders are ``cases-before`` and ``cases-after`` (each with ``partition``
and ``top``), ``full-before`` and ``full-after``.

The only difference in set-up was the sheet resistance of M8 and M9. The
sign-off's generated script sets 0.401 ohm/sq on M7, M8, M9 and Pad, and this
analysis had taken 0.338 and 0.356 ohm/sq from the RESOVER tables of
``rcx_patterns.rules``. No file of the PDK or the platform lists 0.401 for M8
or M9: it is M7's value from ``setRC.tcl`` (0.0125311 kOhm/um at 0.032 um),
which names no metal above M7 and no via above V8. ``scripts/flat_ir.tcl`` now
reads ``setRC.tcl`` alone and carries the highest metal's sheet resistance and
the highest via's cut resistance up to the layers above them. M1 to M7 and V1
to V8 were already the same in both (the sign-off rounds the sheet values to
three decimals, for example M6 0.38 against 0.3796). V0, V9 and Pad carry no
supply shape in either layout. The feed points were already the sign-off's
(the same 45, 75 and 105 pads of 1.94 um), as were the supply (0.7 V) and the
power of every instance.

After the fix every instance voltage of both cases matches the sign-off's
``NET.voltage.csv`` within 3 uV (the files print 1 uV), so the worst figures
differ in the last digit only. The rounding above is the likely cause. It was
not tested.

On the whole die the fix raised every rail by 6 to 9%, with the worst places
unchanged. VDDX stays within 2.4% (2.77% at 1.25 x peak), but VSS at the
south-east macro of u_part3 now reads 2.534% at peak and 3.167% at 1.25 x
peak, over both limits, so ``make flat-ir`` fails on the release layout. With
the VDDX M9 straps over u_part1 removed (``FLAT_IR_REMOVE=VDDX:M9:u_part1``,
folder ``full-remove-VDDX-M9-u_part1``) VDDX read 2.647% at u_part1's
south-west macro and failed as well.

The whole die's VDDX drop (2.22%) is below the sum of the levels' figures
(1.95% + 0.64%), and it need not reach it. The levels' worst places differ:
the partition's worst cell alone (4.46 mV at (43.85, 26.19) in the partition)
reads 4.9 to 14.2 mV in the four copies of the flat run, while the flat run's
worst place, the north-east corner of u_part3, reads only 4.1 mV in the
partition alone. Nor is the top's terminal node a short of the
partition's pins. Two diagnostic runs, with resistance set by hand and not
kept in the project, show this:

- Case B with M6 set to 1e-6 ohm/sq gave a VDDX node drop of 1.18 to 1.72 mV
  (0.25% at most) against 9.2 to 13.6 mV, although the top's own VDDX wiring
  has no M6 but the V6 vias' landing pads (folder ``diag-caseB-ideal-M6``).
  Most of the top's figure is therefore drop along the partition's 0.288 um
  M6 pin rows to the terminal. The partition's sign-off holds those rows at
  the supply.
- The whole die with M1 to M6 and V1 to V5 set to 1e-6 gave a VDDX worst of
  1.71 mV (folder ``diag-ideal-partition-grid``). The top's grid from the
  bumps down to the V6 vias thus takes about 0.24% by itself, and the rest of
  the 2.22% arises where the partition's M6 rows are fed only at those vias.

Neither level's sign-off measures the drop across that boundary, and the
joined-node figure is not a lower bound of it. In the flat run the
power-weighted drop of a partition's cells (8.6 to 10.4 mV on VDDX) is below
the sign-off's node drop of three of the four partitions. The solver's code
was not read, so how it connects the terminal to the pins was not seen.

Sign-off drop of the top by layer
---------------------------------

The sign-off's drop analysis of the top draws each partition's current at one
terminal. The grid netlist that the same solver writes for the release layout
(``write_pg_spice``, a scratch session that set the sign-off's resistance,
bump points and power) joins that terminal through 1 mOhm to each of the
partition's 21 M6 pin rows at the instance's centre line, x = 95.04 um for
u_part1, so each row's current runs along the row to its middle. Solving
that netlist again gave the sign-off's 13.62 mV at u_part1. Each resistor's
loss, summed by layer and divided by the partitions' 301.4 mA, splits the
current-weighted mean drop of the four terminals into its parts:

================  ===================  ===================
part              release layout       partition rows of
                  (top-route-8)        0.416 um at 2.7 um
                                       (top-ir-1)
================  ===================  ===================
M9                1.17 mV (9.8%)       1.01 mV (11.6%)
V8, M8 to M9      0.37 mV (3.1%)       0.33 mV (3.8%)
M8                4.77 mV (39.9%)      3.37 mV (38.8%)
V7, M7 to M8      0.60 mV (5.0%)       0.44 mV (5.0%)
M7                2.03 mV (17.0%)      1.16 mV (13.3%)
V6, M6 to M7      0.27 mV (2.2%)       0.14 mV (1.6%)
M6 pin rows       2.73 mV (22.9%)      2.25 mV (25.9%)
mean of the four  11.95 mV             8.70 mV
worst terminal    13.62 mV (1.95%)     10.36 mV (1.48%)
================  ===================  ===================

Most of the drop is sideways: along the M8 straps from the bump columns,
which stand near the partitions' edges, and along the partition's M6 rows to
their middles. M8 and M9 are already as full as the deck allows (straps of
1.8 and 1.94 um with the 1 um that long edges need, MAXWIDTH 2 um), and M7
over the partitions is 89% metal, so the change went into the partition's
own rows, whose M6 had 13% of its tracks in use. The rows went from 0.288 um
every 5.4 um to 0.416 um every 2.7 um (42 rows a net, 36% of M6), nearly
three times the metal, and the top's M7 straps land on twice as many rows.
The same breakdown for VSS was not made: the grid netlist that the solver
wrote for the ground net held neither its bump sources nor the partitions'
current.

Each change was judged with ``signoff run --only ir`` in a folder of its own
on a routed top:

===============================  ======================  ======================  ======================
layout                           VDD                     VDDX                    VSS
===============================  ======================  ======================  ======================
release, top-route-8             1.47%, column cell      1.95%, u_part1 node     1.76%, u_part1 node
                                 (5.67, 55.35)           (95.04, 60.74)          (95.04, 60.36)
partition rows, top-ir-1         1.39%, column clock     1.48%, u_part1 node     1.40%, strip cells
                                 buffer (5.72, 52.11)    (95.04, 60.85)          (101.68, 3.78)
===============================  ======================  ======================  ======================

All three rails are then within the top's 1.6%. The partition with the new
rows (part-ir-2) reads 0.71% on VDD and 0.63% on VSS in its own sign-off
(0.64% and 0.68% before), within its 0.8%, and signs off whole (SIGNOFF
PASS, setup +22.9 ps at SS, hold +10.0 ps at FF, 52.83 mW). No second or
third grid change was needed.

Release 1.1
-----------

On the layout of top-route-9 (the 52% outline, the partition's denser M6
rows, the band's grid of the release record of 1.1), with that run's power
and the calibrated resistance, ``make flat-ir`` in the release run gave:

=====  ==============  ================  ========================================  =======
rail   worst at peak   at 1.25 x peak    worst place                               verdict
=====  ==============  ================  ========================================  =======
VDD    1.35%           1.69%             strip cell output2145 at (150.39, 1.89)   pass
VDDX   2.13%           2.66%             north-east of u_part3 (219.51, 115.29)    pass
VSS    2.27%           2.84%             south-east macro of u_part3               pass
=====  ==============  ================  ========================================  =======

The sign-off's own analysis of the same layout
gave VDD 1.35% at that strip cell, VDDX 1.48% at u_part1's terminal and VSS
1.47% at a strip clamp (91.42, 2.70).

``make flat-ir-calibrate`` on the same release build matched the sign-off's
partition alone exactly (VDD 0.630%, VSS 0.560%) and the top with its four
terminals within 0.005 points (VDD 1.349% against 1.349%, VDDX 1.486%
against 1.481%, VSS 1.471% against 1.468%). The cause of that last difference
was not looked for.

Release 1.2
-----------

On the layout of top-route-10 (rows in the channels, the scan chains in
stripes) with part-route-12, ``make flat-ir`` in release 1.2's run gave:

=====  ==============  ================  ========================================  =======
rail   worst at peak   at 1.25 x peak    worst place                               verdict
=====  ==============  ================  ========================================  =======
VDD    1.37%           1.71%             strip filler at (86.75, 1.35)             pass
VDDX   2.13%           2.66%             north-east of u_part3 (219.51, 115.29)    pass
VSS    2.28%           2.84%             south-east macro of u_part3 (226.40,      pass
                                         18.82)
=====  ==============  ================  ========================================  =======

The maps of this run were replaced by release 1.3's. The sign-off's analysis of the same layout gave
VDD 1.37% at the strip's port buffer output1951 (86.67, 1.35), VDDX 1.48% at
u_part1's terminal and VSS 1.47% at a strip clamp (92.29, 3.78). The
calibration was not run again, since the grid's resistance and the analysis
are unchanged.

Release 1.3
-----------

From release 1.3 on, both levels' power analysis takes the workload run's
full-rate window (the plan, Power), so the flat analysis too counts the
windowed peak. On release 1.2's layouts (top-route-10, part-route-12) with
that power, ``make flat-ir`` gave VDD 1.66%, VDDX 2.16% and VSS 2.32% at peak
(2.08%, 2.70% and 2.89% at 1.25 x peak), all passing (run rel12-flat-peak).
On release 1.3's layouts (top-route-11, part-route-13), with the gated
partitions and the top's grid with a third VDD strap and four cut rows in
every M5 to M8 stack, ``make flat-ir`` in the release run gave:

=====  ==============  ================  ========================================  =======
rail   worst at peak   at 1.25 x peak    worst place                               verdict
=====  ==============  ================  ========================================  =======
VDD    1.38%           1.73%             strip port buffer output2146 (150.34,     pass
                                         1.35)
VDDX   2.06%           2.57%             u_part3's reorder-buffer read gate        pass
                                         (218.65, 114.75)
VSS    2.32%           2.90%             south-east macro of u_part3 (226.40,      pass
                                         18.82)
=====  ==============  ================  ========================================  =======

The sign-off's analysis of the same layout gave VDD 1.38%, VDDX 1.54% and
VSS 1.52%.

Release 1.3's second run (top-route-12, part-route-14), in which the buffers
that clock the register file gates are BUFx16f and the top is repaired to
20 ps before routing, gave in ``make flat-ir``:

=====  ==============  ================  ========================================  =======
rail   worst at peak   at 1.25 x peak    worst place                               verdict
=====  ==============  ================  ========================================  =======
VDD    1.38%           1.72%             strip port buffer output2455 (203.77,     pass
                                         1.35)
VDDX   1.93%           2.42%             u_part3's reorder-buffer read gate        pass
                                         (218.65, 114.75)
VSS    2.32%           2.90%             south-east macro of u_part3 (226.40,      pass
                                         18.82)
=====  ==============  ================  ========================================  =======

The maps ``doc/images/tce_top_flat_ir_VDD.png``, ``..._VDDX.png`` and
``..._VSS.png`` are this run's. The sign-off's analysis of the same layout gave
VDD 1.38%, VDDX 1.53% and VSS 1.52%. The calibration was not run again.
