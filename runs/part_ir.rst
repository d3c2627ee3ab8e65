IR drop at the register files
=============================

The first whole sign-off of the routed partition (run part-route-3) failed on
static IR drop alone::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.0567 % (at most 0.8), 7.4 mV at u_stage.g_lane[0].u_ram.u_macro (4.72, 14.496)
            fail drop/VSS: 0.99014 % (at most 0.8), 6.93 mV at u_stage.g_lane[1].u_ram.u_macro (4.72, 42.528)

Cause
-----

The worst points lie at the middle of the 64x64 register files. Each register
file draws about 6.1 mW (8.7 mA) at the workload with the peak share that the
limits add, and its M4 rails were fed only where the core's M5 straps crossed
them. At a pitch of 4.32 um two VDD straps cross an 8.36 um macro, so the
macro's whole current met the M6 supply pins at about ten M5-to-M6 vias. The
analysis' segment currents showed up to 1.24 mA in one of these two-cut vias
(5.9 ohm), which alone is about 7.3 mV.

Fix
---

Each register file now has a grid of its own in ``pdn_part.tcl``: seven VDD and
VSS pairs on M5 at 1.08 um, centred on the macro and tied to its M4 rails below
and to the core's M6 straps above. The core's straps stop 0.5 um from a
register file. The grid still ends on M6, whose straps stay the supply pins,
and the macros' current now meets M6 at 35 vias on a 64x64 macro. The
derivation is in the flow's guide (Power grid).

The macro script was changed in the same pass. The stacked 64x64 macros stand
0.128 um apart, against 0.032 um before (the script asks for at least 0.096 um
after the snap to the M4 tracks), which cleared the two router markers between
them. The west macros still stand against the core's side, because the
floorplan check holds a macro to within 10 nm of it, so the M5 strip of
``pin_access.tcl`` stays.

The analysis of run part-ir-1 (``signoff run --only ir``) gave::

    PASS  ir           2 of 2 items passed, 247 s
      drop/VDD: 0.37943 % (at most 0.8), 2.66 mV at u_stage.g_lane[0].u_ram.u_macro (4.72, 14.496)
      drop/VSS: 0.38986 % (at most 0.8), 2.73 mV at u_stage.g_lane[1].u_ram.u_macro (4.72, 42.624)

The worst points are still the 64x64 macros. The 128x64 macros drop 1.4 mV on
VDD and 1.5 mV on VSS (4.1 mV before), and the worst standard cells 2.1 mV on
VDD and 2.2 mV on VSS.

The whole sign-off that followed (run part-route-4, ``--record``) passed every
check, and wrote its figures into ``runs/signoff.csv``::

    SIGNOFF PASS tce_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===============================  ==============  ==============
figure                           part-route-3    part-route-4
===============================  ==============  ==============
IR drop, VDD                     1.06% (7.4 mV)  0.38% (2.66 mV)
IR drop, VSS                     0.99% (6.9 mV)  0.39% (2.73 mV)
setup slack, SS                  +19.8 ps        +26.5 ps
hold slack, SS                   +32.4 ps        +35.2 ps
setup slack, FF                  +157.6 ps       +161.2 ps
hold slack, FF                   +10.5 ps        +10.3 ps
clock skew                       15.2 ps         14.3 ps
clock slew, TT (worst)           26.0 ps         25.3 ps
global-route overflow            0               0
tightest gcell                   91%             89%
hold buffers at the tree         1,523           1,972
placed cells                     12,143          12,698
cell area                        2,075 um2       2,127 um2
wire length                      79,739 um       80,864 um
M5 and M6 wire length            not noted       19,180 and 4,291 um
router markers (flow, sign-off)  2, 0            0, 0
power on the workload            52.8 mW         52.9 mW
verdict                          FAIL (ir only)  PASS
===============================  ==============  ==============

The moved macros changed the placement, and the clock tree's hold repair
added 449 more buffers than before. Setup and hold still pass at every corner.

What was not run
----------------

The top was not placed or routed on the new views of the partition. Flat
timing across both levels and a scan shift through the chains were not run on
this layout. The macros' power is their typical Liberty's with the limits' peak
share added, so the drop is an estimate.
