Runs
====

Each row is one layout run that decided something. Slacks are in ps at the slow
corner (SS, 5% OCV, 3% setup uncertainty), hold at the fast corner, all with
ideal clocks and placement parasitics unless the stage says otherwise. Overflow
and DRC count are given once global and detailed routing have run. From the
clock tree on, clocks are propagated. A global-route row is timed on the global
routes, and a sign-off row gives the sign-off command's figures on the extracted
layout, with the router's own marker count after the sign-off count. An ``eco
sta`` row times the functional ECO's layout at SS with the flow's own
extraction, over the changed registers (WNS) and the whole top (TNS).

============================  =========  ===========  ======  ========  ======  ========  ========  ==============  ==============================
run                           level      stage        WNS     TNS       hold    overflow  DRC       area (um2)      record
============================  =========  ===========  ======  ========  ======  ========  ========  ==============  ==============================
part-placed-1                 tce_part   3_3 place    -78.0   -323.2    -18.9   not run   not       3,420 (56%)     Staging read on smem_ready
part-placed-2                 tce_part   3_3 place    +12.8   0.0       -18.9   not run   not       3,419 (56%)     Staging read on smem_ready
top-placed-1                  tce_top    3_3 place    -37.9   -51.7     -8.2    not run   not       27,337 (86%)    Top placement
top-placed-2                  tce_top    3_3 place    -37.8   -135.7    -9.4    not run   not       28,690 (86%)    Top placement
part-grt-1                    tce_part   5_1 grt      +11.7   0.0       +10.6   0         not       3,634 (60%)     First route of the partition
part-route-1                  tce_part   5_2 route    not     not       not     0         426       3,634 (60%)     First route of the partition
part-route-2                  tce_part   sign-off     +18.2   0.0       +3.2    0         0, 2      3,634 (59%)     First route of the partition
part-route-3                  tce_part   sign-off     +19.8   0.0       +10.5   0         0, 2      3,606 (59%)     First route of the partition
part-grt-2                    tce_part   5_1 grt      +27.0   0.0       +10.9   0         not       3,658 (60%)     IR drop at the register files
part-ir-1                     tce_part   sign-off ir  not     not       not     0         0         3,658 (60%)     IR drop at the register files
part-route-4                  tce_part   sign-off     +26.5   0.0       +10.3   0         0, 0      3,669 (60%)     IR drop at the register files
top-grt-1                     tce_top    4_1 cts      -668.3  -298,670  +1.5    175,897   not       28,870 (87%)    First route of the top
top-grt-2                     tce_top    4_1 cts      -461.0  -108,662  +7.0    6,325     not       not             First route of the top
top-grt-3                     tce_top    4_1 cts      -167.4  -11,245   +6.6    6,589     not       not             First route of the top
top-route-1                   tce_top    sign-off     -173.8  -2,614    +4.2    6,589     250, 243  3,866 (87%)     First route of the top
part-route-5                  tce_part   sign-off     +28.5   0.0       +8.1    0         0, 0      3,609 (59%)     Second route of the top
part-route-6                  tce_part   sign-off     +29.4   0.0       +9.8    0         0, 0      3,584 (59%)     Second route of the top
part-route-7                  tce_part   sign-off     +29.4   0.0       +9.8    0         0, 0      3,584 (59%)     Second route of the top
top-grt-4                     tce_top    4_1 cts      -277.4  -124,082  +9.8    4,290     not       not             Second route of the top
top-grt-5                     tce_top    4_1 cts      -79.4   -6,575    +5.3    374       not       not             Second route of the top
top-grt-6                     tce_top    4_1 cts      -149.7  -93,044   +7.5    457       not       not             Second route of the top
top-grt-7                     tce_top    4_1 cts      -405.8  -294,089  +8.1    675       not       not             Second route of the top
top-grt-8                     tce_top    5_1 grt      -33.1   not       +8.7    327       not       not             Second route of the top
top-route-2                   tce_top    sign-off     +9.3    0.0       +9.2    327       0, 0      4,361 (83%)     Second route of the top
top-route-3                   tce_top    sign-off     +5.8    0.0       +9.4    263       0, 0      4,364 (83%)     Second route of the top
top-route-4                   tce_top    sign-off     -22.6   -22.6     not     not       not run   not             Second route of the top
top-route-5                   tce_top    sign-off     +5.1    0.0       +8.8    374       0, 0      4,409 (84%)     Second route of the top
part-route-8                  tce_part   sign-off     +29.4   0.0       +9.8    0         0, 0      3,584 (59%)     Second route of the top
top-route-6                   tce_top    sign-off     +5.1    0.0       +8.8    374       0, 0      4,409 (84%)     Second route of the top
outline52-part                tce_part   6 final      +25.3   0.0       not     0         not, 0    not read        Top at 52%
outline52-a0                  tce_top    5_1 grt      not     not       not     4,781     not       not             Top at 52%
outline52-a1                  tce_top    5_1 grt      not     not       not     2,718     not       not             Top at 52%
outline52-a2                  tce_top    5_1 grt      not     not       not     787,062   not       not             Top at 52%
outline52-a2b                 tce_top    5_1 grt      -269.6  -205,398  +10.0   384,618   not       not             Top at 52%
outline52-a3                  tce_top    6 final      +9.9    0.0       +9.7    73        not, 0    4,557 (90%)     Top at 52%
top-route-7                   tce_top    sign-off     +5.9    0.0       +9.2    not read  0, 0      4,522 (84%)     Closure at 38%
top-strip-2                   tce_top    6_1 eco      -287.8  not read  +10.2   not read  0         not             Closure at 38%
top-strip-3                   tce_top    6_1 eco      -133.1  not read  +10.2   not read  0         not             Closure at 38%
top-band-1                    tce_top    6_1 eco      -36.6   not read  +10.1   not read  0         not             Closure at 38%
part-route-10                 tce_part   sign-off     +26.7   0.0       +9.9    0         0, 0      3,617 (59%)     Closure at 38%
top-route-8                   tce_top    sign-off     +17.9   0.0       +9.2    412       0, 0      4,477 (84%)     Closure at 38%
part-ir-2                     tce_part   sign-off     +22.9   0.0       +10.0   0         0, 0      not read        Release 1.1
top-ir-1                      tce_top    sign-off ir  not     not       not     707       not, 0    not read        Release 1.1
top-ir-2                      tce_top    6_1 eco      -7.8    not read  +10.3   not read  0         not read        Release 1.1
top-ir-3                      tce_top    sign-off     -0.2    -0.2      +9.2    not read  not, 0    not read        Release 1.1
top-ir-4                      tce_top    sign-off     +12.3   0.0       +9.5    not read  not, 0    not read        Release 1.1
part-ir-3                     tce_part   sign-off     +25.7   0.0       +9.6    0         not, 0    not read        Release 1.1
top-52-1                      tce_top    sign-off     +16.9   0.0       +9.7    not read  not, 0    not read        Release 1.1
top-52-2                      tce_top    6_1 eco      +14.6   0.0       +10.1   not read  0         not read        Release 1.1
top-52-3                      tce_top    sign-off     +29.3   0.0       +9.7    not read  not, 0    not read        Release 1.1
top-52-4                      tce_top    6_1 eco      not     not       not     not read  186       not read        Release 1.1
top-52-5                      tce_top    6_1 eco      not     not       not     not read  189       not read        Release 1.1
top-52-6                      tce_top    sign-off     +38.5   0.0       +9.7    798       not, 49   not read        Release 1.1
top-52-7                      tce_top    sign-off     +17.5   0.0       +9.5    523       not, 0    not read        Release 1.1
top-52-8                      tce_top    sign-off     +19.0   0.0       +9.6    737       not, 0    not read        Release 1.1
top-52-9                      tce_top    6_1 eco      -0.8    not read  +10.1   2,167     0         not read        Release 1.1
top-52-10                     tce_top    6_1 eco      +16.3   0.0       +10.1   1,222     0         not read        Release 1.1
top-52-11                     tce_top    6_1 eco      +15.5   0.0       +10.1   594       0         not read        Release 1.1
top-rows-1                    tce_top    6_1 eco      +13.5   0.0       +10.4   740       0         not read        Rows in the channels
top-rows-2                    tce_top    6_1 eco      -51.9   not read  +10.3   71        0         not read        Rows in the channels
top-rows-3                    tce_top    6_1 eco      -9.7    not read  +10.3   155       0         not read        Rows in the channels
top-rows-4                    tce_top    6_1 eco      +16.7   0.0       +10.3   288       0         not read        Rows in the channels
part-route-11                 tce_part   sign-off     +25.7   0.0       +9.6    1         0, 0      3,591 (59%)     Release 1.1
top-route-9                   tce_top    sign-off     +29.6   0.0       +9.4    437       0, 0      4,576 (90%)     Release 1.1
part-route-12                 tce_part   sign-off     +25.7   0.0       +9.6    1         0, 0      3,591 (59%)     Release 1.2
top-route-10                  tce_top    sign-off     +18.0   0.0       +9.2    288       0, 0      4,509 (90%)     Release 1.2
part-gate-1                   tce_part   6_1 eco      +17.6   0.0       +10.1   not read  0         not read        Release 1.3
top-gate-1                    tce_top    6_1 eco      +15.9   0.0       +10.4   not read  0         not read        Release 1.3
top-grid-1                    tce_top    6_1 eco      not     not       not     not read  not       not read        Release 1.3
top-grid-2                    tce_top    6_1 eco      +0.3    0.0       +10.4   not read  0         not read        Release 1.3
top-grid-3                    tce_top    6_1 eco      +15.3   0.0       not     not read  0         not read        Release 1.3
top-grid-4                    tce_top    6_1 eco      -4.8    not read  not     not read  0         not read        Release 1.3
top-grid-5                    tce_top    6_1 eco      +22.6   0.0       +10.1   not read  0         not read        Release 1.3
top-grid-6                    tce_top    6_1 eco      -1.2    not read  +10.1   not read  0         not read        Release 1.3
top-grid-7                    tce_top    6_1 eco      -6.4    not read  +10.1   not read  0         not read        Release 1.3
top-grid-8                    tce_top    6_1 eco      +11.1   0.0       not     not read  0         not read        Release 1.3
top-grid-9                    tce_top    6_1 eco      +20.9   0.0       +10.1   not read  0         not read        Release 1.3
top-grid-10                   tce_top    6_1 eco      -3.8    not read  +10.2   not read  0         not read        Release 1.3
top-grid-11                   tce_top    6_1 eco      +15.7   0.0       +10.4   not read  0         not read        Release 1.3
top-grid-12                   tce_top    6_1 eco      +14.3   0.0       +10.1   not read  0         not read        Release 1.3
part-route-13                 tce_part   sign-off     +19.8   0.0       +9.9    0         0, 0      3,623 (60%)     Release 1.3
top-route-11                  tce_top    sign-off     +14.2   0.0       +10.1   160       0, 0      4,416 (90%)     Release 1.3
part-gate-2                   tce_part   6_1 eco      +17.2   0.0       +10.1   not read  0         not read        Release 1.3
top-gate-2                    tce_top    6_1 eco      -7.3    not read  +10.1   not read  0         not read        Release 1.3
top-gate-3                    tce_top    sign-off     +5.7    0.0       +9.5    not read  not       not read        Release 1.3
part-gate-3                   tce_part   6_1 eco      +18.3   0.0       +10.3   not read  0         not read        Release 1.3
top-gate-4                    tce_top    6_1 eco      +2.4    0.0       +10.1   not read  0         not read        Release 1.3
part-gate-4                   tce_part   6_1 eco      +9.9    0.0       +10.1   not read  0         not read        Release 1.3
top-gate-5                    tce_top    6_1 eco      -16.9   not read  +10.0   not read  0         not read        Release 1.3
top-gate-6                    tce_top    6_1 eco      +26.0   0.0       +10.1   not read  0         not read        Release 1.3
top-gate-7                    tce_top    6_1 eco      +27.7   0.0       +10.1   not read  0         not read        Release 1.3
part-route-14                 tce_part   sign-off     +19.1   0.0       +9.1    0         0, 0      3,600 (60%)     Release 1.3
top-route-12                  tce_top    sign-off     +30.8   0.0       +9.8    155       0, 0      4,519 (90%)     Release 1.3
part-spare-1                  tce_part   6_1 eco      +17.6   0.0       +10.4   not read  0         not read        Release 1.4
top-spare-1                   tce_top    6_1 eco      +33.9   0.0       +10.4   not read  0         not read        Release 1.4
top-spare-2                   tce_top    sign-off ir  not     not       not     not read  not       not read        Release 1.4
top-spare-3                   tce_top    sign-off ir  not     not       not     not read  not       not read        Release 1.4
part-route-15                 tce_part   sign-off     +20.4   0.0       +10.2   0         0, 0      3,632 (60%)     Release 1.4
top-route-13                  tce_top    sign-off     +21.1   0.0       +9.6    136       0, 0      4,528           Release 1.4
top-eco-2                     tce_top    sign-off     -238.3  not read  +9.7    not read  not run   4,439           Release 1.5
top-eco-3                     tce_top    sign-off     -312.0  not read  +9.6    not read  not run   not read        Release 1.5
top-eco-4                     tce_top    sign-off     -244.8  not read  +9.6    not read  not run   not read        Release 1.5
top-eco-9                     tce_top    eco sta      -88.6   -137.2    not     not read  not run   not read        Release 1.5
top-eco-10                    tce_top    eco sta      -17.4   -49.9     not     not read  not run   not read        Release 1.5
top-eco-11                    tce_top    eco sta      -125.9  -598.8    not     not read  not run   not read        Release 1.5
top-eco-12                    tce_top    sign-off     +22.4   0.0       +9.6    not read  not run   not read        Release 1.5
top-eco-13                    tce_top    sign-off     +19.6   0.0       +9.6    not read  not run   not read        Release 1.5
top-eco-14                    tce_top    eco sta      -28.2   -172.7    not     not read  not run   not read        Release 1.5
part-route-16                 tce_part   sign-off     +20.4   0.0       +10.2   0         0, 0      3,632 (60%)     Release 1.5
top-eco-15                    tce_top    sign-off     +19.2   0.0       +9.6    136       0, 0      4,528           Release 1.5
top-route-14                  tce_top    sign-off     +21.1   0.0       +9.6    136       0, 0      4,528           Release 1.4
part-route-17                 tce_part   sign-off     +20.4   0.0       +10.2   0         0, 0      3,632 (60%)     Release 1.5
top-eco-16                    tce_top    sign-off     +19.2   0.0       +9.6    136       0, 0      4,528           Release 1.5
part-route-18                 tce_part   sign-off     +30.6   0.0       +9.7    0         0, 0      3,634 (60%)     Release 1.6
top-route-15                  tce_top    sign-off     +30.2   0.0       +10.1   not read  0, 0      4,519           Release 1.6
top-route-16                  tce_top    sign-off     +36.9   0.0       +10.5   240       0, 0      4,517           Release 1.6
top-route-17                  tce_top    sign-off     +18.5   0.0       +9.8    115       0, 0      4,488           Release 1.6
============================  =========  ===========  ======  ========  ======  ========  ========  ==============  ==============================
