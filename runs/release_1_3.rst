Release 1.3
===========

Release 1.3 recovers power. Release 1.2 clocked all 24 register files in every
cycle, and the register file views charge 1.345 pJ at every rising and falling
edge of ``rclk`` and ``wclk`` whatever the enables hold, so the engine drew
nearly as much idle as at peak. Each register file wrapper now gates its read
and write clocks with the port's enable, and the partition's four widest
pipeline banks take a gate on their valid bit (plan, Clock gates). The
testbench, the locked limits and every check of ``make signoff`` are those of
release 1.2.

Windows
-------

Release 1.2 took the mean power over the whole workload run, which holds 1,024
cycles of core reset and the power-up before the first descriptor. Both levels
now measure peak power on a window of that run, and idle power on a window of
another run of the locked bench. ``make power-windows`` builds the bench with a
probe that prints the events, and ``scripts/power_windows.py`` derives the
windows from them:

==========  ============  ==========================  =======  ==========================================
window      run           time (ns)                   cycles   bounds
==========  ============  ==========================  =======  ==========================================
peak        ``workload``  1,367.591 to 3,723.719      2,592    the L2 requests of the first sectors of
                                                               tiles 3 and 21, over which the bench
                                                               measures the read rate
idle        ``crossing``  969.449 to 4,224.578        3,581    the power state reaching ON to the first
                                                               descriptor, VDDX on, no memory test
==========  ============  ==========================  =======  ==========================================

In the peak window every register file port is enabled in every cycle. In the
idle window both clocks run, VDDX is on and only the AHB-Lite side has
traffic. The sign-off's own simulation of the workload ends at 4,219.578 ns, as
the trace does. The same trace counted the cycles in which a register file is
read and written at one word, in all eleven runs, and found none. A log with
such a count fails the script, as a copy of the ``registers`` log with a count
of 3 showed.

Power of release 1.2 on the windows
-----------------------------------

The sign-off's power analysis ran with ``--only power,ir`` on release 1.2's
routed layouts (part-route-12 and top-route-10), with the partition's windowed
figure entered as its draw at the top (runs rel12-part-peak, rel12-part-idle,
rel12-top-peak and rel12-top-idle).

=========  ======  =======  ==========  =========  =======  ==========  ==========  =============  ======
level      window  total    internal    switching  leakage  clock       sequential  combinational  macro
=========  ======  =======  ==========  =========  =======  ==========  ==========  =============  ======
partition  peak    53.853   40.345      3.131      0.777    1.437       3.622       2.618          46.176
partition  idle    49.654   38.345      0.932      0.777    1.410       2.342       0.017          45.885
top        peak    228.623  7.883       5.318      0.009    2.249       3.995       6.967          215.412
top        idle    205.730  4.199       2.905      0.010    1.863       2.486       2.766          198.616
=========  ======  =======  ==========  =========  =======  ==========  ==========  =============  ======

Figures are in mW. The macro group holds the register files' view and the
specification's 2.0 or 1.4 mW added to each, and at the top the four
partitions at their own figure. The partition's idle draw was 92% of its peak.

At the windowed peak the top's sign-off drop failed on VDD, 1.66% against 1.6%
at ``u_iso.g_part[0].g_port[199]`` in the south strip (28.89, 1.89), where the
whole-run mean had read 1.37%. VDDX read 1.51% and VSS 1.58%. The partition
read 0.63% on VDD and 0.56% on VSS. This is a finding of release 1.2, which signed off on the mean.
``make flat-ir`` on the same power held (run rel12-flat-peak):

=======  =====================  =====================
rail     flat drop at peak      at 1.25 x peak
=======  =====================  =====================
VDD      1.663%                 2.078%
VDDX     2.157%                 2.696%
VSS      2.315%                 2.894%
limit    2.4%                   3.0%
=======  =====================  =====================

The gates
---------

The first layout of the gated partition used the smallest gate for the
register files, and its twelve gate outputs had 380 ps edges at SS, since a
register file clock pin loads 25 fF. The wrapper now takes the kit's strongest
gate (ICGx8DC). The tree hooks hang each register file gate on the input net
of the nearest leaf buffer, as the register files' own buffers had been, so
that a register file is clocked at about the registers' latency. The
partition then routed clean after its ECO stage (part-gate-1), and its
sign-off (run part-full-1, the same layout) passed every check except the
record of release 1.2's power and wire length.

==========  ======  =======  ==========  =========  =======  ==========  ==========  =============  ======
level       window  total    internal    switching  leakage  clock       sequential  combinational  macro
==========  ======  =======  ==========  =========  =======  ==========  ==========  =============  ======
partition   peak    54.057   40.438      3.243      0.776    1.588       3.652       2.654          46.162
partition   idle    12.308   1.421       0.510      0.776    0.783       1.134       0.017          10.373
==========  ======  =======  ==========  =========  =======  ==========  ==========  =============  ======

Idle power fell to 25% of release 1.2's. At the peak window every register
file port is enabled in every cycle and every pipeline bank holds valid data,
so the gates save nothing there, and the partition's peak rose 0.204 mW
(0.4%). The cause is the gates' own load: each register file gate's clock pin
adds 5.6 fF to a leaf buffer's input net, and the twelve gates drive twelve
separate wires to the macros' clock pins where six buffers had driven six.

The top's registers were read the same way. Its largest ungated banks are the
passing bus's two stages (512 registers, 1.12 mW idle), which carry the bus's
own traffic in the bench's idle window, and the reorder buffer's per-tag status
bits (288 registers, 0.38 mW), which take a whole vector every cycle and would
need a gate for each group of tags. Both together are 1.5 mW of the top's 55.8
mW idle, so no top register was gated.

The grid
--------

With the gated partitions the top's windowed drop read VDD 1.86% and VSS
1.61% (top-gate-1). The worst points of both lie in the south strip, whose
clamps and port buffers draw 1.65 mW at peak. VDD reaches the strip only over
the M9 straps that cross the partitions from the band, two in each bump
column, and the strip's cells draw through the M5 to M8 stacks. The trials
changed the allocation of the twelve M9 straps between pads, the width of the
strip's M8 straps and the cut rows of the M5 to M8 stacks, each on the same
gated partition, and were judged after the ECO stage:

===========  ==================  ========  ====  ======  ======  ======  ==========
run          VSS, VDDX, VDD      strip M8  rows  VDD     VDDX    VSS     setup SS
             straps between      (um)                                    (ps, ECO)
             pads
===========  ==================  ========  ====  ======  ======  ======  ==========
top-gate-1   6, 4, 2             0.6       2     1.86%   1.52%   1.61%   +15.9
top-grid-1   6, 4, 2, band M8    1.05      2     not     not     not     not
             at 1.8 um                           run     run     run     read
top-grid-2   the same, band M8   1.05      2     1.86%   1.52%   1.61%   +0.3
             1 um higher
top-grid-3   6, 3, 3             1.05      2     1.53%   1.54%   1.61%   +15.3
top-grid-4   5, 3, 4             1.05      2     1.46%   1.54%   1.65%   -4.8
top-grid-5   7, 2, 3             1.05      2     1.52%   1.60%   1.58%   +22.6
top-grid-6   7, 2, 3, other      1.05      2     1.58%   1.58%   1.56%   -1.2
             places
top-grid-7   top-grid-6, three   1.05      2     1.58%   1.58%   1.56%   -6.4
             ECO rounds
top-grid-8   6, 3, 3, spread     1.05      2     1.64%   1.51%   1.65%   +11.1
top-grid-9   7, 2, 3, spread     1.05      2     1.61%   1.60%   1.61%   +20.9
top-grid-10  as top-grid-6       1.05      4     1.49%   1.58%   1.48%   -3.8
top-grid-11  as top-grid-3       1.05      4     1.46%   1.54%   1.56%   +15.7
top-grid-12  as top-grid-3       0.6       4     1.38%   1.54%   1.52%   +14.3
===========  ==================  ========  ====  ======  ======  ======  ==========

The limit is 1.6%. A third VDD strap took 0.33% off VDD, each strap that VSS
lost or gained moved VSS by about 0.04%, and VDDX moved 0.02% a strap. Four cut
rows took about 0.09% off VDD and VSS at the strip (top-grid-6 against
top-grid-10). Spreading the straps evenly made the strip worse, because its
densest spots then lay farther from a strap of their net. Wider strip M8
straps changed little. Wider band M8 straps shorted at their stacks in
top-grid-1, whose extraction stopped on 13 signal nets touching them, as the
flow's notes had found before. Setup moved between -6.4 and +22.6 ps from
layout to layout on the same paths (``u_rob.tag_awaited`` from
``l2_ret_tag``, and the shared-memory outputs). Release 1.3 takes top-grid-12:
VDD gets VDDX's seventh strap, and every M5 to M8 stack has four rows. The
global route then had 1.1% fewer M6 tracks.

The run
-------

Release 1.3 was run twice. The first run, at commit a8d0f3f, laid out the
partition as part-route-13 and the top as top-route-11 (byte-identical to
part-gate-1 and top-grid-12). Both levels signed off, also under the release
bars at commit 0a92c58, but the flat clock report failed at TT (The clock
report, below). Its excerpts are ``runs/part_thirteenth_route_signoff.txt`` and
``runs/top_eleventh_route_signoff.txt``.

The second run is the release. In a new clone of the repository under the
project's parent folder, with an empty build folder, ``make route-part
route-top`` at commit 0692276 laid out both levels from the RTL to GDS through
the ECO stage (7 minutes at four threads). Its layouts were byte-identical to
those of part-gate-3 and top-gate-6 (the same DEF and netlist checksums).
Commit 9c61ff4 then entered the partition's windowed peak of that layout,
54.009 mW, as its draw at the top, and ``make signoff SIGNOFF_ARGS=--record``
ran whole in the same clone with eight sign-off cores (48 minutes). The
partition's run is named part-route-14 and the top's top-route-12. The lock
was compared in this run. ``signoff run --release`` then ran on both levels in
the same clone, pulled to commit 5666f9a (the recorded figures, with the same
design and flow), on the same build.

=========================================  ======================================================
run                                        verdict
=========================================  ======================================================
``tce_part`` sign-off (part-route-14)      SIGNOFF PASS, 28 checks passed
``tce_top`` sign-off (top-route-12)        SIGNOFF PASS, 29 checks passed
``tce_part`` ``--release``                 SIGNOFF PASS, 29 checks passed (lock, record 17 of 17)
``tce_top`` ``--release``                  SIGNOFF PASS, 30 checks passed (lock, record 18 of 18)
project checks in ``make signoff``         every one passed
=========================================  ======================================================

``make handoff`` in the same clone at 5666f9a then wrote the 42 hand-off files
and their manifest, with a clean tree. The project's checks in ``make signoff``:

=============================  ===================================================================
check                          result
=============================  ===================================================================
``make scan-part``             6 chains, zeros, ones and random bits: PASS
``make scan-top``              32 chains: PASS
bump sources                   the bump section of the top's configuration matches the grid
``make flat-timing``           PASS in every mode at SS and FF (below)
``make clock-report``          PASS: at TT, 33.05 ps at register clock pins and 45.34 ps at
                               every load of the trees, against 60 ps; skew 28.32 ps
``make check-regions``         PASS
``make check-isolation``       PASS, 1,584 outputs to 1,584 clamps
``make flat-ir``               PASS (below)
``make gl-bist``               PASS, the passing case and a stuck bit in each of the 24 macros
``make gl-power``              PASS, 2,630 cycles
``make gl-reset-top``          PASS, control outputs known within 401 core cycles
``make gl-reset-part``         PASS, control outputs known within 401 cycles
=============================  ===================================================================

The excerpts of the release run are ``runs/part_fourteenth_route_signoff.txt``
and ``runs/top_twelfth_route_signoff.txt``.

The clock report
----------------

The first release run (part-route-13, top-route-11) signed off both levels,
but ``make clock-report`` failed at TT. The register file gates stand where
placement put them, by their register files, and the tree hook hangs each on
the input net of the nearest leaf buffer; for ``u_rob``'s second register
file that buffer stood 20 um away. The tree had sized the net's driver, a
BUFx6f, before the gates hung on it. The driver then saw a 58.3 ps edge and the
gate's clock pin 62.46 ps at TT in the flat report, over the limit of 60 ps.
The sign-off's own clock check read 26 ps in the partition and 32.7 ps at the
top, at register clock pins only.

The hook was first changed to move each gate beside its leaf buffer
(part-gate-2). The flat report then read 53.8 ps at TT at loads and the
partition signed off with setup +18.3 ps, but the top, laid out afresh on the
new partition views, missed setup: -7.3 ps at SS after its ECO stage
(top-gate-2). An ECO at laypnr's highest area price and three rounds reached
+5.7 ps in the top's sign-off, but the flat timing then read -3.8 ps on the
shared-memory outputs (top-gate-3). That change was taken back. The trial also
showed that an incremental build of the top after a change of the partition's
views reruns only the top's synthesis and ECO stages, while a clean build
reruns every stage: the incremental top of part-gate-2 had +14.3 ps where the
clean one had -7.3 ps.

The cure that stands: the hook gives each buffer that drives a register file
gate's net the strongest clock buffer's size (BUFx16f, five drivers: four
BUFx6f and a BUFx4f), and the ECO stage's typical session holds every load of
a clock net to 60 ps, where it held only register clock pins. Each level was
laid out from a clean build folder:

===========  ==============================================  ==================  ===================================
run          change                                          setup SS after ECO  result
===========  ==============================================  ==================  ===================================
part-gate-3  drivers sized in the hook, wider ECO check      +18.3 ps            no clock pin over 45 ps at TT in
                                                                                 the partition
top-gate-4   top on part-gate-3, as released                 +2.4 ps             under the ECO's margin of 15 ps;
                                                                                 the wider check put BUFx2 stages
                                                                                 into the trunk
part-gate-4  wider ECO check alone                           +9.9 ps             the ECO sized the one driver, and
                                                                                 setup fell 7.7 ps in that round
top-gate-5   top on part-gate-4, as released                 -16.9 ps            missed
top-gate-6   top on part-gate-3, repaired to 20 ps before    +26.0 ps            clean ECO round; flat clock report
             routing                                                             45.34 ps at loads at TT
top-gate-7   top on part-gate-4, repaired to 20 ps before    +27.7 ps            one leaf buffer's input over 60 ps
             routing                                                             after the ECO
===========  ==============================================  ==================  ===================================

The tops on the same flow missed or met by chance (top-gate-4 and -5), as the
grid trials had shown, so the top's flow now repairs setup to 20 ps before
routing (``SETUP_SLACK_MARGIN``), and both tops laid out so met by 26 ps or
more on different partitions. On part-gate-3 and top-gate-6, partial sign-off
runs (parasitics, electrical and slack on both levels, clocks on the
partition) read setup
+19.1 ps and hold +9.1 ps in the partition, +30.8 ps and +9.8 ps at the top,
and the flat timing +23.5 ps. The release takes part-gate-3 and top-gate-6.

Before and after
----------------

Both designs are measured on the same windows by the sign-off's power analysis
at TT, with their own partition figure entered at the top. Power is in mW.
Release 1.3 is the second run's layouts (part-route-14, top-route-12).

=================  ==============  ==============  ==============  ==============
figure             release 1.2     release 1.3     release 1.2     release 1.3
                   peak            peak            idle            idle
=================  ==============  ==============  ==============  ==============
partition total    53.853          54.009          49.654          12.335
internal           40.345          40.415          38.345          1.446
switching          3.131           3.218           0.932           0.513
leakage            0.777           0.776           0.777           0.776
clock              1.437           1.617           1.410           0.810
sequential         3.622           3.654           2.342           1.134
combinational      2.618           2.575           0.017           0.017
macro              46.176          46.163          45.885          10.373
top total          228.623         229.716         205.730         56.681
internal           7.883           8.279           4.199           4.430
switching          5.318           5.390           2.905           2.898
leakage            0.009           0.011           0.010           0.013
clock              2.249           2.346           1.863           1.959
sequential         3.995           3.999           2.486           2.483
combinational      6.967           7.335           2.766           2.899
macro              215.412         216.036         198.616         49.340
=================  ==============  ==============  ==============  ==============

The top's groups hold its own cells, and its macro group the four partitions
at their own figures. Release 1.3's idle figures come from ``make power-idle``
on the release layouts, release 1.2's from runs rel12-part-idle and
rel12-top-idle on its release layouts. Idle power is 24.8% of release 1.2's in
the partition and 27.6% at the top, against at most half. Peak power rose
0.156 mW in the partition and 1.093 mW at the top, since the gates save
nothing at the peak window. The first run's layouts drew 54.057 and
229.133 mW at peak and 12.308 and 55.968 mW idle: the top's repair to 20 ps
before routing costs 0.58 mW at peak (internal 0.67 mW more, combinational
0.37 mW, clock 0.39 mW) and 103 um2 of cells.

=====================================  ==============================  ==============================  ==============================
figure                                 release 1.2                     release 1.3, first run          release 1.3
=====================================  ==============================  ==============================  ==============================
partition setup SS / hold FF           +25.7 / +9.6 ps                 +19.8 / +9.9 ps                 +19.1 / +9.1 ps
top setup SS / hold FF (every mode)    +18.0 / +9.2 ps                 +14.2 / +10.1 ps                +30.8 / +9.8 ps
top shift setup SS                     +294.3 ps                       +292.9 ps                       +291.2 ps
flat setup SS (func, vddx_off)         +19.5, +18.7 ps                 +5.5, +11.4 ps                  +23.5, +23.5 ps
flat hold FF                           +9.2 ps                         +9.9 ps                         +9.8 ps
top port skew at SS                    31.8 ps                         31.3 ps                         12.7 ps
partition drop at peak, VDD / VSS      0.63% / 0.56%                   0.51% / 0.65%                   0.40% / 0.64%
top drop at peak, VDD / VDDX / VSS     1.66% / 1.51% / 1.58%           1.38% / 1.54% / 1.52%           1.38% / 1.53% / 1.52%
flat drop at peak                      1.66% / 2.16% / 2.32%           1.38% / 2.06% / 2.32%           1.38% / 1.93% / 2.32%
flat drop at 1.25 x peak               2.08% / 2.70% / 2.89%           1.73% / 2.57% / 2.90%           1.72% / 2.42% / 2.90%
clock slew at TT, flat, at loads       56.1 ps                         62.46 ps (miss)                 45.34 ps
cells after synthesis, part / top      8,673 / 17,293                  8,596 / 17,293                  8,596 / 17,293
partition cells and macros             3,591 um2 (59.5%)               3,623 um2 (60.0%)               3,600 um2 (59.6%)
top cell area                          4,509 um2                       4,416 um2                       4,519 um2
die, partition / top                   6,270.6 / 33,760.7 um2          6,270.6 / 33,760.7 um2          6,270.6 / 33,760.7 um2
band, channels, south strip            68.7%, 7.1 to 8.7%, 43.7%       66.9%, 7.2 to 8.0%, 47.1%       68.7%, 7.3 to 8.4%, 46.1%
global route over capacity (top)       288 tracks                      160 tracks                      155 tracks
router markers, DRC                    0, pass                         0, pass                         0, pass
mutants, partition                     30/30, 19/20 (90 survives)      30/30, 19/20 (90 survives)      30/30, 19/20 (90 survives)
mutants, top                           30/30, 19/20 (95 survives)      30/30, 19/20 (95 survives)      30/30, 19/20 (95 survives)
=====================================  ==============================  ==============================  ==============================

Release 1.2's timing and drop rows are those of its own runs on the whole-run
mean (part-route-12, top-route-10), except the drop rows, which are its
windowed runs (rel12-top-peak, rel12-flat-peak). The partition has 77 cells
fewer after synthesis, whose cause was not traced. No mutant of the
sign-off's draw fell on a gate's enable. The top's worst setup path is still
``l2_ret_tag[1]`` to ``u_rob.tag_awaited``, now at +30.8 ps, and the flat
timing's worst setup is on the inputs, +23.5 ps in ``func`` and
``vddx_off``.
