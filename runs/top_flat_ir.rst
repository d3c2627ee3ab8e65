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
