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
