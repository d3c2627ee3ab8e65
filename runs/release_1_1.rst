Release 1.1
===========

Release 1.1 takes the top to the specification's 52% outline and inside its
share of the drop. Four changes made it, each judged on a routed layout by the
sign-off's own checks run alone (``signoff run --only``) and by the project's
flat timing, before the whole release run.

The partition's M6 pin rows
---------------------------

The sign-off's drop analysis of the top draws each partition's current at the
middle of each of its M6 pin rows, and the top's VDDX drop split into M8 40%,
those rows 23%, M7 17%, M9 10% and vias (the drop record, Sign-off drop of
the top by layer). The rows went from 0.288 um every 5.4 um to 0.416 um
every 2.7 um. The partition signed off whole with them (part-ir-2: setup
+22.9 ps at SS, hold +10.0 ps at FF, drop 0.71%), and the top's drop fell to
VDD 1.39%, VDDX 1.48% and VSS 1.40% (top-ir-1). No other grid change was
needed at 38%.

The return's tag path
---------------------

The flat timing's worst path runs from ``l2_ret_tag`` into the reorder
control's tag compare, with 500 ps of the 909 ps cycle spent outside. Its
pins stood at the band's west end, 45 um from the compare, behind kept BUFx2
port buffers with six loads. The pins now stand between the first two return
quarters, above the compare, with BUFx4f port buffers, and the path from the
port to the register fell from 321 ps (top-route-8) to 289 to 297 ps
(top-ir-3, top-52-1). The rest of the path is the compare's seven levels of
logic. The layouts in between showed how much the path moves with the clock
tree: with the pins alone the flat timing read -0.4 ps (top-ir-4) and with
the buffers alone -17.1 ps (top-ir-2).

The outline without the west column
-----------------------------------

The third attempt at 52% is the one recorded as outline52-a3 (the run record
of the top at 52%). The band takes the column's logic and pins, the
partitions keep their signed-off shape, and the die is 232.42 x 145.26 um
(33,761 um2). Its band grid as first thinned failed the drop, and the trials
below, each on the routed 52% layout, found a grid that both routes and
holds the drop:

=========  ==============================================  ========  =====  =====  =====
run        band grid                                       router    VDD    VDDX   VSS
=========  ==============================================  ========  =====  =====  =====
top-52-3   M8 0.6 um every 6.4 um, every other rail        0         1.86%  1.48%  2.33%
           stack, two cut rows (outline52-a3)
top-52-4   M8 1.9 um every 6.4 um, drop not run            186       \-     \-     \-
top-52-5   M8 1.8 um every 6.4 um, drop not run            189       \-     \-     \-
top-52-6   M8 0.99 um every 6.4 um                         49        1.63%  1.48%  2.07%
top-52-7   M8 0.6 um every 3.2 um                          0         1.34%  1.48%  1.86%
top-52-8   M8 every 6.4 um, every rail stack, four rows    0         1.79%  1.48%  1.52%
top-52-9   M8 every 3.2 um, every rail stack, four rows    0         1.36%  1.48%  1.43%
top-52-10  M8 every 3.2 um, every rail stack, two rows     0         1.34%  1.48%  1.47%
top-52-11  M8 every 3.2 um, every other stack, four rows   0         1.33%  1.48%  1.76%
=========  ==============================================  ========  =====  =====  =====

The drop figures are the sign-off's. Their worst points (x, y in um), VDD
then VSS: top-52-3 a band clock buffer (166.05, 130.95) and a hold buffer at
the band's east end (231.26, 141.48); top-52-6 a strip buffer (145.48, 1.89)
and a band buffer (230.66, 132.84); top-52-7 a strip buffer (150.34, 3.51)
and a band buffer (231.15, 139.32); top-52-8 a strip filler (150.53, 3.51)
and a band clock buffer (215.84, 131.76); top-52-9 a strip tap (150.61,
1.89) and a strip clamp (91.10, 2.70); top-52-10 a strip buffer (31.48,
1.89) and a strip clamp (91.04, 2.70); top-52-11 a strip buffer (150.34,
1.35) and a band buffer (230.72, 142.56). VDDX is 1.48% at u_part1's
terminal in each. M8 carries the band's
current sideways from its bumps, so its pitch sets VDD, and the rail stacks
carry it down to the cells, so they set VSS. Straps of 1.8 um and more broke
V7's cut spacing at their stacks and shorted at routing (RCX-0577 in the ECO's
extraction). Four cut rows made the ECO's setup worse (-0.8 ps in top-52-9,
against +16.3 ps with two), so the flow keeps two. Global routing of
top-52-10 ended 1,222 tracks over the adjusted capacity, and detailed routing
left no marker.

The ECO stage
-------------

The ECO stage now times each corner in a session of its own, as sign-off
does (the flow notes, ECO stage). On the 52% layout the partitions' registers
ended 9 to 15 ps after the top's, because the BUFx2 stage at an early
partition's clock pin added 49 ps, and the flat timing, which counts the port
budgets from the mean of all registers, missed by 1.2 ps on the tag path
where the top alone met by 16.9 ps (top-52-1). A BUFx6f stage (5 to 12 ps
late, top-52-2) and a setup margin of 15 ps for the top's ECO (top-52-3)
took the flat timing to +25.3 ps at SS.

The release run
---------------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean checkout of commit
4c3182c, with an empty build folder and eight sign-off cores, and rebuilt
both levels from the RTL through synthesis, layout and the ECO stage to GDS
(about 55 minutes):

=======================================  ==================================================
step                                     result
=======================================  ==================================================
``tce_part`` sign-off (part-route-11)    SIGNOFF PASS, 28 checks passed
``tce_top`` sign-off (top-route-9)       27 passed; ``placement`` gave no verdict (the
                                         sign-off's checker stops on the rows' gap), and
                                         ``goals`` failed only on the pending row of the
                                         die area, under which nothing failed any more
scan shift, partition and top            6 of 6 and 32 of 32 chains pass
bump sources against the grid            match
flat timing, every mode at SS and FF     pass (setup +23.7 ps at SS, hold +9.4 ps at FF)
clock report, region check               pass
isolation check                          pass, 1,584 clamps, none bypassed
flat drop analysis                       pass (VDD 1.35%, VDDX 2.13%, VSS 2.27%)
memory BIST, power-off, reset checks     pass
=======================================  ==================================================

The placement check of the project (``make check-legal``) was added after the
run and passed on its top (422 row positions filled, no illegal instance). The
pending list was brought up to date in the same commit: the rows of the drop
and the die area went, and the placement row came in as a ``tool:`` row.

Against release 1.0
-------------------

Both releases' figures are those of their release runs (part-route-10 and
top-route-8 for 1.0, part-route-11 and top-route-9 for 1.1). Slacks are the
sign-off's worst in every mode.

==========================  =========================  =========================
class and figure            release 1.0                release 1.1
==========================  =========================  =========================
verdict, partition          SIGNOFF PASS               SIGNOFF PASS
verdict, top                OPEN on ir and goals       open on the sign-off's
                                                       placement checker (tool)
setup at SS, partition      +26.7 ps                   +25.7 ps
hold at FF, partition       +9.9 ps                    +9.6 ps
setup at SS, top            +17.9 ps                   +29.6 ps
hold at FF, top             +9.2 ps                    +9.4 ps
output setup at SS, top     +70.1 ps                   +72.6 ps
port skew, top              35.1 ps                    34.8 ps
clock-pin slew at TT        25.6 ps, 28.2 ps           27.1 ps, 34.3 ps
flat timing, setup at SS    +1.4 ps                    +23.7 ps
flat timing, hold at FF     +9.2 ps                    +9.4 ps
drop, partition VDD, VSS    0.64%, 0.68%               0.63%, 0.56%
drop, top VDD               1.47%                      1.35%
drop, top VDDX              1.95%                      1.48%
drop, top VSS               1.76%                      1.47%
flat drop VDD, VDDX, VSS    1.35%, 2.10%, 2.36% (old   1.35%, 2.13%, 2.27%
                            resistance of M8 and M9;
                            2.22% and 2.53% with the
                            calibrated one)
die                         240.19 x 150.12 um,        232.42 x 145.26 um,
                            36,058 um2                 33,761 um2
starting utilization        band and column 37.8%      band 52.0%
final cells by region       band 52.4%, column 31.6%,  band 70.0%, strip 43.4%
                            strip 41.6%
global route, top           412 tracks over            1,002 tracks over (570
                                                       edges short), tightest
                                                       area 103%
router markers, DRC         0, pass                    0, pass
power                       224.8 mW (partition        225.3 mW (partition
                            52.77 mW)                  52.80 mW)
==========================  =========================  =========================

The release bars
----------------

``signoff run --release`` then ran on both levels in the same checkout and
build, one level after the other, with the pending list brought up to date:

- ``tce_part``: SIGNOFF PASS, 29 checks passed; ``record`` compared 17 of 17
  figures with the committed record.
- ``tce_top``: SIGNOFF FAIL, 29 checks passed; ``record`` compared 18 of 18
  figures, ``goals`` and ``ir`` passed, and only ``placement`` failed: its
  checker gave no verdict, the item is the ``tool:`` row of the pending list,
  and the release bars admit no open item.

``make handoff`` in the same checkout wrote the 42 hand-off files and their
manifest from commit 97fb962 with no changed file. CI (``.ci/run`` in a clean
clone with an empty HOME) passed at commits 368f061 and 83df31b.
