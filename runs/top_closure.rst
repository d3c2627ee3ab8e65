Closure at 38% with isolation, ECO and a bump-aligned grid
===========================================================

This pass kept the outline of top-route-6 (38% in the band and column) after
the third attempt at 52% had missed (``top_outline_52.rst``), and worked on
the classes that the last pass left open: the isolation of the partitions'
outputs, the flat timing, the drop of the top's rails and the ECO stage.

Isolation
---------

``make check-isolation`` failed on top-route-6: timing repair had merged
three clamps into AND3 gates and put 150 VDD buffers between partition
outputs and their clamps. The hook before global placement now marks each
partition output net and its clamp dont_touch (1,596 nets, 1,584 clamps). Kept
from repair, the clamps of the commit, credit, BIST and scan outputs were
pulled towards their loads (u_part3's as far as x 23 um), which left 180 um
of unbuffered wire and 14 slew misses up to 357 ps against 320, so they are
fenced into the band's two lowest rows within 4 um of their partition's
pins. The check passed on every layout since.

ECO stage
---------

``flow/scripts/eco.tcl`` runs between fill and the final report of each level.
It extracts the routed database, reads the constraints again on the extracted
wires, and repairs in at most two rounds, with the unchanged cells locked.
What each round may do, and what it did on the runs of this pass:

==============================================  ==============================================
ECO action                                      seen on
==============================================  ==============================================
one hold buffer for the partition's 9.82 ps     every partition run (to 10.19 ps against the
fast hold                                       10 ps margin)
a delay stage at each partition's clock pin     every top run: the partitions' registers were
where its registers are clocked more than       28 to 40 ps before the top's mean and end within
18 ps before the top's registers' mean          21 ps of it
a delay stage at the clock pin of a register    u_rob.tag_awaited, which missed setup from
that misses setup with room after it            l2_ret_tag by 18 ps (top-route-7)
design repair with the test ports free          43 scan-enable pins of the tracker at 371 ps
                                                against 320, which the constraints' case
                                                analysis had hidden from the flow
a stronger or extra clock buffer where a        two clamp registers in the strip at 92 ps
register clock pin is over 60 ps                against 60 (top-route-7)
==============================================  ==============================================

A miss that the rounds leave is written to ``build/LEVEL/eco.rpt`` and left to
sign-off. The ECO's view of setup in this pass differed from sign-off's by the
choice of the register that the port budgets count from, since it loaded both
corners and sign-off one at a time (1.5 ps at the top's slow corner on
top-route-8), and its clock-pin slew check read the slow corner, which
upsized six register-file clock buffers that met 60 ps at the typical
corner. Release 1.1 times each corner in a session of its own (the flow
notes, ECO stage).

The clamp registers
-------------------

top-route-7 stood the sequencer's four clamp registers of the shared-memory
ports in the south strip with their clamps. Its sign-off met every slack
(setup +5.9 ps at SS, output setup +56.5 ps) but failed the clock-pin slew
on two of them (92 ps against 60) and the drop at the foot of the west column.
The next two layouts with the strip placement, on other grids, clocked two of
them from band leaves 113 um away, 534 ps against a mean of 388 ps, and the
shared-memory outputs missed by 288 ps; hanging them on a buffer of their own
beside the nearest leaf left them 60 ps late and 133 ps short. In the band, as
in top-route-6, the tree reaches them with the band's registers, and the
enable path's last port buffer, now a BUFx4f, brought the ECO of the rebuilt
top from -36.6 to +13.2 ps.

Runs
----

=================  ==========================  =========================================================
run                change                      result
=================  ==========================  =========================================================
top-route-7        isolation kept, clamp       sign-off FAIL: slack 54 of 54 pass (setup +5.9 ps SS,
                   registers in the strip,     hold +9.2 ps FF), electrical (43 scan-enable pins),
                   bump-aligned grid, ECO      clocks (2 clamp registers' slew), IR (VDD 2.43% and VSS
                                               1.94% at the column's foot, VDDX 1.91% at u_part1's
                                               centre node), levels (the partition's GDS re-streamed
                                               after its own run)
top-strip-2, -3    the same on two later       ECO: -288 and -133 ps at SS on the shared-memory outputs
                   grids                       (clamp registers clocked 60 to 146 ps late); not signed off
top-band-1         clamp registers in the      ECO: -36.6 ps at SS on the shared-memory outputs
                   band again                  
top-band-2         BUFx4f shared-memory port   ECO: no miss left, setup +13.15 ps SS, hold +10.19 ps FF
                   buffers                     
=================  ==========================  =========================================================

Before and after by class
-------------------------

Sign-off of the top, before (top-route-6, the last pass's layout) and after
(top-route-8, the release run), with the project's own checks of the same
layouts:

===============================  ==============================  ==============================
class                            top-route-6                     top-route-8
===============================  ==============================  ==============================
sign-off verdict                 OPEN (28 pass; ir open)         OPEN (27 pass; ir, goals open)
setup at SS, func                +5.1 ps                         +17.9 ps
hold at FF, func                 +8.8 ps                         +9.2 ps
shared-memory output setup, SS   +71.7 ps                        +70.1 ps
electrical, clocks               pass                            pass
global-route tracks over the     374 on 363 edges                412, each edge with free
adjusted capacity                                                tracks
router markers, DRC              0, pass                         0, pass
IR VDD (sign-off)                1.48%                           1.47%
IR VDDX, VSS (sign-off, at the   2.41%, 2.00%                    1.95%, 1.76%
partitions' centre nodes)
IR flat, VDD / VDDX / VSS        1.36% / 2.70% / 2.34%           1.35% / 2.10% / 2.36%
flat timing, setup SS func       -5.5 ps (fail)                  +1.4 ps
flat timing, hold FF             +8.8 ps                         +9.2 ps
isolation check                  fail (3 merged clamps, 150      pass
                                 buffers before clamps)
levels                           pass                            pass
die area goal                    not in the limits yet           36,058 um2 against 34,100,
                                                                 open
power on the workload            224.4 mW                        224.8 mW
===============================  ==============================  ==============================

The partition's sign-off stays SIGNOFF PASS: setup +29.4 to +26.7 ps at SS,
hold +9.8 to +9.9 ps at FF, IR 0.63% to 0.68%, from part-route-8 to
part-route-10, where its ECO stage added one hold buffer.
