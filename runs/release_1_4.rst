Release 1.4
===========

Release 1.4 puts spare cells into the base layers of both levels, so that a
later change of function can be made in metal alone (plan, Spare cells). The
RTL, the testbench, the locked limits and every check of ``make signoff`` are
those of release 1.3: ``git diff`` between the two releases is empty on
``rtl/`` and ``tb/``, and the sign-off's rtl and equiv checks prove the final
netlists equal to that RTL.

The spares
----------

A stage of its own, ``3_3_place_spares``, inserts the clusters after global
placement. Detailed placement legalizes them, and the clock tree takes the
spare flops as sinks of its ungated branches. ``make check-regions`` gives,
on the release layouts:

==========  ========  ========  ===============  ==============  ===================================
level       clusters  cells     share of placed  share of cell   farthest placed cell from a whole
                                cells            area            cluster
==========  ========  ========  ===============  ==============  ===================================
tce_part    12        180       1.47% of 12,213  1.05%           14.5 um (``clkbuf_0_core_clk``)
tce_top     33        465       1.55% of 30,091  1.10%           19.6 um (a clamp of the strip)
==========  ========  ========  ===============  ==============  ===================================

================  ========  ========
cell              tce_part  tce_top
================  ========  ========
``SDFHx1``        24        36
``INVx1``         24        66
``BUFx2``         12        33
``NAND2x1``       24        66
``NOR2x1``        24        66
``AND2x2``        12        33
``AOI21x1``       12        33
``OAI22x1``       12        33
``XOR2x2``        12        33
``TIELOx1``       12        33
``TIEHIx1``       12        33
================  ========  ========

The partition's spares are on its VDD pin, VDDX at the die, and the top's on
VDD (``make handoff``, ``reports/spares.tsv``, 645 rows). The spare flops stay
off the scan chains, and the scan shift check now counts them apart: 24 in the
partition and 36 at the top, all with their inputs tied.

Three builds were needed. In the first, with two flops in every cluster, a
clock leaf buffer stood in the middle of channel 1 to reach the channels'
spare flops, and the top's VDD drop at peak read 2.29% against 1.6%
(``clkbuf_leaf_147_core_clk`` at 57.51, 63.45). In the second, without flops
in the channels, the clean build put a branch buffer of the tree there to
reach the strip's spare flops, and VDD read 1.70% (``clkbuf_leaf_4_core_clk``
at 57.51, 66.69). The third keeps spare flops to the band and the partitions,
and VDD reads 1.32%. The design itself has no register in the strip and two in
the channels, so the tree reaches there for hardly any of its own sinks.

The record run of the third build failed only the scan shift checks, which
counted the spare flops among the flops off every chain (24 and 36). The check
now counts an unused spare flop (inputs on its cluster's tie net) apart, and
passes on the same netlists. The region check fails on a database without
spares (``holds no spare cell``, seen on release 1.3's layouts) and with a
reach of 10 um (``a placed cell 14.5 um from the nearest whole spare
cluster``), and the spare report fails on a database without spares.

The run
-------

A clean clone at commit 3a42fd5 built both levels from the RTL and ran
``make signoff SIGNOFF_ARGS=--record`` whole (runs part-route-15 and
top-route-13, 63 minutes):

- ``tce_part`` SIGNOFF PASS, 28 checks passed.
- ``tce_top`` SIGNOFF PASS, 29 checks passed.
- The project checks: flat timing, the flat clock report, the region check,
  the isolation check (1,584 clamps), the flat drop, memory BIST in every
  case, the power-off simulation (2,630 cycles) and both reset checks pass.
  The scan shift checks failed as above, and pass after commit 1a59cb3 on the
  same netlists (6 of 6 and 32 of 32 chains).

The partition's peak of this layout, 53.967 mW, is then the top's draw of each
partition (commit 24dd5ad, 54.009 before), and commit c2fc783 records the
figures. ``signoff run --release`` on both levels ran at c2fc783 on the same
build: ``tce_part`` SIGNOFF PASS with 29 checks passed (lock 2 of 2, record 17
of 17) and ``tce_top`` SIGNOFF PASS with 30 (lock 2 of 2, record 18 of 18),
with the pending list empty. ``make handoff`` there wrote 43 files, the spare
report among them, and their manifest from c2fc783, with a clean tree. The
commit is tagged ``v1.4``.

The machine that ran these was later replaced. On the new one a clean clone
at 6696a9c, whose flow builds release 1.4's base unchanged, ran ``make
signoff`` whole: ``tce_part`` SIGNOFF PASS with 29 checks passed (lock 2 of
2, record 17 of 17) and ``tce_top`` SIGNOFF PASS with 30 (lock 2 of 2, record
18 of 18), every project check passing, with the slacks, drops, power and
global-route overflow above (runs part-route-17 and top-route-14;
``runs/release_1_5.rst``, Repeat on a replaced machine).

Before and after
----------------

Timing is in ps, drops in percent of 0.7 V and power in mW at TT, on the
windows of release 1.3. Release 1.3 is runs part-route-14 and top-route-12.

=====================================  ==============================  ==============================
figure                                 release 1.3                     release 1.4
=====================================  ==============================  ==============================
partition setup SS / hold FF           +19.1 / +9.1                    +20.4 / +10.2
partition shift setup SS               +4,875.6                        +4,890.6
top setup SS / hold FF (func,          +30.8 / +9.8                    +21.1 / +9.6
vddx_off)
top shift setup SS / FF                +291.2 / +610.9                 +294.9 / +613.2
flat setup SS (func, vddx_off)         +23.5, +23.5                    +10.9, +10.9
flat setup SS shift                    +284.4                          +286.8
flat hold FF                           +9.8                            +9.6
top port skew at SS                    12.7                            13.8
clock slew at TT, flat, pins / loads   33.05 / 45.34                   33.27 / 50.07
partition drop VDD / VSS               0.40% / 0.64%                   0.41% / 0.65%
top drop VDD / VDDX / VSS              1.38% / 1.53% / 1.52%           1.32% / 1.53% / 1.51%
flat drop at peak                      1.38% / 1.93% / 2.32%           1.32% / 1.96% / 2.31%
flat drop at 1.25 x peak               1.72% / 2.42% / 2.90%           1.65% / 2.45% / 2.89%
global route over capacity (top)       155 tracks                      136 tracks, at most 4 an edge
global route over capacity (part)      0                               0
router markers, DRC                    0, pass                         0, pass
cells after synthesis, part / top      8,596 / 17,293                  8,596 / 17,293
placed cells, part / top               12,253 / 29,802                 12,213 / 30,091
partition cells and macros             59.6%, cells 46.5%              59.6%, cells 46.5%
band, channels, south strip            68.7%, 7.3 to 8.4%, 46.1%       68.8%, 8.1 to 9.3%, 44.3%
outside the partitions                 58.2%                           58.3%
mutants, part and top                  30/30, 19/20 each               30/30, 19/20 each
=====================================  ==============================  ==============================

The top's setup at SS fell by 9.7 ps and the flat setup from the inputs by
12.6 ps, on the same path from ``l2_ret_tag`` into ``u_rob.tag_awaited``.
The band's 18 clusters and the spare flops' clock branches moved the band's
cells and the tree, and the top's worst paths move by this much from layout to
layout (release 1.3, The clock report). Both stay positive.

================  ==========  ==========  ==========  ==========
power (mW)        1.3 peak    1.4 peak    1.3 idle    1.4 idle
================  ==========  ==========  ==========  ==========
partition total   54.009      53.967      12.335      12.420
internal          40.415      40.379      1.446       1.516
switching         3.218       3.211       0.513       0.527
leakage           0.776       0.777       0.776       0.777
clock             1.617       1.642       0.810       0.864
sequential        3.654       3.688       1.134       1.165
combinational     2.575       2.473       0.017       0.018
macro             46.163      46.165      10.373      10.373
top total         229.716     229.058     56.681      56.652
internal          8.279       7.841       4.430       4.068
switching         5.390       5.339       2.898       2.892
leakage           0.011       0.010       0.013       0.011
clock             2.346       2.043       1.959       1.711
sequential        3.999       4.037       2.483       2.533
combinational     7.335       7.110       2.899       2.727
macro             216.036     215.868     49.340      49.680
================  ==========  ==========  ==========  ==========

The spares draw 0.032 mW in the partition and 0.048 mW at the top at peak,
nearly all of it in the spare flops' clock pins, and 21 nW and 50 nW of
leakage (sign-off's power by instance, release runs). The top's figures are
the release run's, with each partition at 53.967 mW; the record run, at
54.009 mW a partition, read 229.226 mW. Idle figures come from ``make
power-idle`` on the release layouts.

What is open
------------

- The top's setup margin at SS is 21.1 ps in sign-off and 10.9 ps flat, down
  from 30.8 and 23.5 ps.
- The drop margins stay small: top VDDX 1.53% and VSS 1.51% against 1.6%, and
  the flat VSS drop 2.31% against 2.4%.
- The spare gates are x1 RVT. The review of the spare plan (design review,
  SC4) found that a patch on a one-cycle path can be too slow, and release
  1.5's trials bear it out (``runs/release_1_5.rst``).
