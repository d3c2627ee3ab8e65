Runs
====

Each row is one layout run that decided something. Slacks are in ps at the slow
corner (SS, 5% OCV, 3% setup uncertainty), hold at the fast corner, all with
ideal clocks and placement parasitics unless the stage says otherwise. Overflow
and DRC count are given once global and detailed routing have run. From the
clock tree on, clocks are propagated. A global-route row is timed on the global
routes, and a sign-off row gives the sign-off command's figures on the extracted
layout, with the router's own marker count after the sign-off count.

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
============================  =========  ===========  ======  ========  ======  ========  ========  ==============  ==============================
