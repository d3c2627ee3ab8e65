First route of the partition
============================

The partition was taken from its global placement (run part-placed-2) to GDS
by ``make route-part``. The target runs resizing, detailed placement, the
clock tree, global and detailed routing, fill, the final report and the GDS
merge, and writes the partition's LEF and Liberty views from the routed
database into ``build/tce_part/routed/``. Each stage saves its database and a
DEF and reruns only when the content of its inputs changes. On 4 threads the
whole chain took under a minute, and a whole sign-off run took 11 minutes on 8.

=======================  ==========  ==================================================
stage                    time (s)    result
=======================  ==========  ==================================================
``3_4_place_resized``    5.9         design repair on placement parasitics
``3_5_place_dp``         4.3         legal placement
``4_1_cts``              8.7         158 clock buffers in five levels, 1,523 hold buffers
``5_1_grt``              5.5         no overflow, 259 more hold buffers
``5_2_route``            5.0         2 router markers, both between two macros
``5_3_fillcell``         1.3         every row filled
``6_report``             3.8         extraction and timing at both corners
GDS merge                5.2         ``build/tce_part/final.gds``
=======================  ==========  ==================================================

Clock tree and repair
---------------------

The tree hook takes the twelve clock pins of the six register files off
``core_clk`` before the tree is built and estimates clock wires as M5. The
builder reported a latency of 214 to 223 ps at placement. The hook after the
tree gives each register file a buffer of its own, driven from the same net as
the leaf buffer nearest to it, and buffers the six ``scan_out`` ports, which the
chains' AND gates drove directly. It then reads the constraints again with the
tree built, so that the port budgets count from the registers' mean clock
arrival, and repairs setup and hold with 10 ps of hold margin. The 1,523 hold
buffers of that repair stand in chains in front of 577 pins, which are 140 scan
inputs, 47 register-file inputs (whose hold time is 50 ps), 35 data inputs of
flops and 355 gate inputs.

Global routing ended with no overflow. The tightest gcell was at 91% of what
detailed routing can fill (87% in the last run) and the layers at 13 to 29%, so
no capacity settings were needed. Setup was met by 11.7 ps on the global routes
(13.4 ps in the last run), so detailed routing was started.

Router markers at a mirrored macro
----------------------------------

The first detailed route (run part-route-1) did not close::

    Violations left: 238 Metal Spacing on M4, 95 Lef58SpacingEndOfLine on M4,
      47 Corner Spacing on M4, 43 Lef58EolKeepOut on M4, 2 Lef58EolKeepOut on M5, ...
      27 at ( 8.80 83.62 ) - ( 8.87 84.94 ): pins or wires hemmed in by obstructions or supply wires

All but two markers lay along the pin edge of ``u_rob.g_lane[0].u_ram.u_macro``,
the 128x64 that is mirrored against the west side. An M5 track (x = 8.892 um)
crosses the pins of the mirrored macros and none crosses those of the east
ones, so the router dropped vias onto the west pins. Their M4 pads came within
24 nm of the 128x64's M4 power stripes, which end that close to its pins, where
the rules want 72 nm next to wide metal. The 64x64 keeps its stripes 96 nm from
its pins and routed clean in the same column.

The routing hook ``pin_access.tcl`` now keeps M5 off a 90 nm strip along the
pin edge of every mirrored macro before global routing, so that those pins are
reached along M4 as the east ones are. The markers fell from 426 to 2 and the
detailed route from 27 s to 5 s. Moving the west macros 32 nm east in the macro
script would give the same result without the strip.

The two markers left are M4 spacing between the obstructions of the stacked
64x64 macros on each side, whose edges stand 32 nm apart (y = 28.576 to
28.608 um) against the 72 nm that wide metal needs. The sign-off checker does
not count them (``router_violations`` 0), but a gap of 0.096 um between the
stacked macros in the macro script would clear them.

Clock slew at the register files
--------------------------------

The first sign-off run (part-route-2) failed three checks::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 83.513 ps (at most 60), u_mbist.lane_failed[4]$_SDFF_PP0_/CLK; 141 of 3423 pins over
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for tce_part

In that run the register files' clock pins were connected straight to the
nearest leaf nets. Each pin loads 25 fF, so a register file loaded its leaf
about twice as much as the leaf's own 24 or so registers, and the slew at the
registers on those leaves reached 123 ps at SS and 83 ps at TT. With a buffer of
its own for each register file the worst clock slew at TT fell to 26 ps, and
the skew and the hold repair fell with it. The ``scan_out`` buffers cleared
``port_buffers``. The second run was made with ``--record``, which wrote the
partition's figures into ``runs/signoff.csv``.

===============================  ==============  ==============
figure                           part-route-2    part-route-3
===============================  ==============  ==============
setup slack, SS                  +18.2 ps        +19.8 ps
hold slack, SS                   +10.8 ps        +32.4 ps
setup slack, FF                  +159.4 ps       +157.6 ps
hold slack, FF                   +3.2 ps         +10.5 ps
clock latency, SS (mean)         200.8 ps        200.4 ps
clock skew                       43.7 ps         15.2 ps
port register skew               37.1 ps         9.3 ps
clock slew, TT (worst)           83.5 ps         26.0 ps
hold buffers at the tree         1,898           1,523
placed cells                     12,505          12,143
cell area                        2,103 um2       2,075 um2
utilization with macros          59.5%           59.0%
wire length                      80,503 um       79,739 um
router markers (sign-off)        0               0
DRC markers (flow deck)          0               0
power on the workload            52.8 mW         52.8 mW
IR drop, VDD                     1.06%           1.06%
verdict                          FAIL            FAIL (ir only)
===============================  ==============  ==============

IR drop at the staging macros
-----------------------------

The last run fails only ``ir``::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.0567 % (at most 0.8), 7.4 mV at u_stage.g_lane[0].u_ram.u_macro (4.72, 14.496)
            fail drop/VSS: 0.99014 % (at most 0.8), 6.93 mV at u_stage.g_lane[1].u_ram.u_macro (4.72, 42.528)

The worst points lie at the middle of the 64x64 macros. Of the 52.8 mW, the
register files draw 46.1 mW, their Liberty's internal power with the 2.0 and
1.4 mW a macro that the limits add. Each macro's M4 rails are fed only where
the partition's M5 straps cross them, at a pitch of 4.32 um, so about two straps
serve an 8.36 um macro. The flow's own analysis agrees (7.6 mV at 45 mW). The
next pass should add M5 straps at a finer pitch over the register files in the
power grid script, and judge the drop with ``signoff run --only ir`` before a
whole run.

What was not run
----------------

The top is still placed on the views of the placed partition. The views of the
routed partition are in ``build/tce_part/routed/`` and have not been read by the
top. Flat timing across both levels, a scan shift through the chains and the
equivalence job on the routed netlist were not run. The kit has no antenna
rules, so ``antenna`` is not applicable, and the flow's own antenna check found
nothing.
