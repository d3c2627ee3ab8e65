First route of the top
======================

The top was taken from its global placement to GDS on the views of the routed
partition, and given its first whole sign-off (run top-route-1). Its four
partitions stand in one row on VDDX, with the top's cells on VDD in the north
band, the west column and the south strip. The sign-off failed eight checks.
This record gives the stages, the failing lines and what should fix each.

Stages
------

The final run took about four minutes on 4 threads, of which detailed routing
took two. The sign-off took 31 minutes on 8, most of it in ``drc``.

=======================  ==========  ===================================================
stage                    time (s)    result
=======================  ==========  ===================================================
floorplan to ``3_3``     31          placement on the routed partition's views
``3_4_place_resized``    4.9         design repair on placement parasitics
``3_5_place_dp``         4.1         legal placement
``4_1_cts``              21.6        748 clock buffers, 3,409 hold buffers, repair
``5_1_grt``              23.4        overflow let through, no repair on global routes
``5_2_route``            124.1       243 router markers after ten passes (2,730 at first)
``5_3_fillcell``         2.1         every row filled
``6_report``             6.2         stopped at extraction (RCX-0577, 45 shorts)
GDS merge                13.7        with the routed partition's GDS
=======================  ==========  ===================================================

The final report stops at extraction because the layout has shorts, and the
build's delete-on-error rule then removes ``6_final.odb``. The DEF that the
stage writes before extraction and the GDS of the merge step were copied to
``build/tce_top/final.def`` and ``final.gds`` by hand for this run, so
``make route-top`` does not complete until the shorts are gone.

Clock tree
----------

The builder balances the top's registers against the insertion delay that the
partition's views give their clock pins (171 to 231 ps at SS). It reached the
partitions' clock pins at 47 to 84 ps and the top's registers at up to 374 ps.
Sign-off measured 17.8 ps of skew, 10.2 ps at the port registers, a mean
latency of 364 ps and a worst clock slew of 26.4 ps at TT. ``clocks`` passed.

Trials at the clock tree
------------------------

============================  ===========  ===========  ============  ==========================
run                           WNS (ps)     TNS (ps)     overflow      change
============================  ===========  ===========  ============  ==========================
top-grt-1                     -668.3       -298,670     175,897       ports buffered by the flow
top-grt-2                     -461.0       -108,662     6,325         no port buffers
top-grt-3                     -167.4       -11,245      6,589         strip buffers in the fence
============================  ===========  ===========  ============  ==========================

In top-grt-1 the flow buffered every port. The strip's fence keeps out every
cell that is not a clamp, so the 1,300 buffers of the shared-memory outputs
were placed in the band, and each output ran from the strip up to the band
and back. The port buffers were taken out again. In top-grt-2 the worst paths
were the clamp enable and ``smem_ready``, whose repair buffers stood in the
band 120 um above their loads. The hook after the tree now gives each buffer
whose loads all lie in the strip, or are the partitions' shared-memory pins,
to the strip's fence, beside its loads (82 buffers), and the worst slack
after the tree rose to -167 ps.

Global routing never ended without overflow. The band is short of horizontal
tracks for the wires that cross it::

    [WARNING GRT-1285] 1276 nets must cross the edge of the area from (0.0, 0.0)
      to (78.7, 145.8) um, but at these settings the router counts 1128 tracks
      across it, so the route can't finish.
    [INFO GRT-9011] Tightest area (86.6, 127.7) (88.9, 130.0) um: 117% of what
      detailed routing can fill; 4.3% of the die is above 100%.

Global routing was therefore let through with its overflow, the repair on
global routes (which added 4,000 buffers and doubled the overflow) was left
out, and detailed routing was stopped after ten passes, so that the top could
reach a first sign-off. That breaks the rule of starting detailed routing
only on a clean global route, and the routing faults below follow from it.

Sign-off
--------

=================================  ==================
figure                             top-route-1
=================================  ==================
setup slack, SS (func, vddx_off)   -173.8 ps
setup slack, TT                    +74.5 ps
setup slack, FF                    +154.0 ps
setup slack, shift (SS, FF)        +274.1, +604.1 ps
hold slack, SS, TT, FF             +22.3, +10.8, +4.2 ps
clock skew, port skew              17.8, 10.2 ps
clock latency (mean)               364 ps
router markers (sign-off, flow)    250, 243
shorts                             22
DRC markers judged                 12,499
IR drop VDD, VDDX, VSS             1.92, 5.91, 6.20%
power on the workload              223.9 mW
placed cells, cell area            23,290, 3,866 um2
utilization with partitions        87.4%
wire length                        283,007 um
verdict                            FAIL
=================================  ==================

The failing lines, with the figure, cause and fix of each:

``slack``::

    fail setup/func/SS: -0.17385 ns (at least 0), u_rob.capture_tag[0]$_SDFF_PP0_/QN
      to u_part3/ret_valid; 67 of 13009 endpoints miss, by 2.614 ns in all

The stray-return check selects the tag's pending bit from the return
registers and must reach every partition's ``ret_valid`` within the
partition's 300 ps input budget. The next paths are the tracker's head
context (-129 ps) and ``ahb_hsel`` to ``hreadyout`` (-121 ps). Moving the
pending-bit select a cycle earlier, or giving ``ret_valid`` a larger share of
the period in the partition's budgets, should close the first.

``electrical``::

    fail slew/func/SS: 137 pins over; worst u_req.g_slot[1].u_clkgate.u_icg/SE 1.485 ns (at most 0.32)
    fail port_buffers: 1701 ports meet logic with no buffer or pad between

The ``scan_en`` tree is built once after the first placement and kept from
repair, so the clock gates' test enables that placement moved away from their
buffer are driven over long wires. Rebuilding the tree after the clock tree,
or freeing it to repair, should cure the slew. The ports need buffers that
join the strip's fence for the south ports, which a placement hook can insert
and group before global placement.

``routing``, ``lvs`` and ``drc``::

    fail rules/Lef58EolKeepOut/M4: 41 ... VDD and _01455_ at 77.732 134.715 um
    fail shorts: 22 shorts: _06034_ to _10934_, _05125_ to net164, ...
    fail rule/V6.S.1-2-3: 12286 of 'Min. spacing between V6 : 45nm' at (83.03, 135.94)
    fail rule/M6.W.2: 186 of 'Max. vertical width of M6 : 640nm' at (77.86, 132.68)

The router markers and shorts lie in the band between x = 77 and 94 um, the
hot spot of global routing, and follow from the overflow. The band needs more
horizontal tracks (a taller band in the outline) or fewer crossing nets.
The V6 and M6 markers stand in the band, where the grid joins the M5 straps
to the M8 mesh by via stacks. Their V6 cuts are too close and their M6 pads
too wide, so the connection from M5 to M8 needs a ``-cut_pitch`` as the one
from M6 to M7 has, or fewer cuts in each stack.

``ir``::

    fail drop/VDD: 1.9191 % (at most 1.6), 13.4 mV at _16385_ (48.735, 142.83)
    fail drop/VDDX: 5.9074 % (at most 1.6), 41.4 mV at u_part1 (92.448, 63.444)
    fail drop/VSS: 6.2019 % (at most 1.6), 43.4 mV at u_part3 (205.632, 63.06)

The partitions draw 211 mW of the 224 mW (52.78 mW each), through five VDDX
bumps and the VSS bumps around them. The mesh carries VDD over the partitions
as well, where it serves nothing, so only a third of the M8 and M9 straps
there carry VDDX. A mesh of VDDX and VSS alone over the partitions, with
wider M7 straps there, should lower both drops. VDD is fed only from the
band's two bumps, and its worst point is in the band between them.

``constrained``::

    fail endpoints/shift: 24 endpoints are unconstrained: scan_out[0], scan_out[10], ...

The partition's views are written in the functional mode, in which its scan
outputs are held at 0 and have no arcs. A view of the shift mode, or views
written with ``scan_mode`` left free, would time these ends.

``record`` fails because ``runs/signoff.csv`` has no row for the top. The run
was not made with ``--record``, since it is not yet the top's best.

The checks ``levels``, ``clocks``, ``corners``, ``power``, ``equiv``,
``crossings``, ``bench``, ``gatesim``, ``coverage`` and ``mutants`` passed.

Power and IR figures are estimates, since each partition counts with the
figure given for it in the configuration. The configuration now gives
52.94 mW, the figure of the partition's first passing sign-off, which came
after this run.

What was not run
----------------

Flat timing across both levels, the flow's own final timing by corner (the
final report stopped at extraction), the floorplan check of the routed top
and the top's early check on the routed partition's views were not run.
