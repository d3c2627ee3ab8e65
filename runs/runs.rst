Runs
====

Each row is one layout run that decided something. Slacks are in ps at the slow
corner (SS, 5% OCV, 3% setup uncertainty), hold at the fast corner, all with
ideal clocks and placement parasitics unless the stage says otherwise. Overflow
and DRC count are given once global and detailed routing have run.

============================  =========  ===========  ======  =======  ======  ========  =====  ==============  ==============================
run                           level      stage        WNS     TNS      hold    overflow  DRC    area (um2)      record
============================  =========  ===========  ======  =======  ======  ========  =====  ==============  ==============================
part-placed-1                 tce_part   3_3 place    -78.0   -323.2   -18.9   not run   not    3,420 (56%)     Staging read on smem_ready
part-placed-2                 tce_part   3_3 place    +12.8   0.0      -18.9   not run   not    3,419 (56%)     Staging read on smem_ready
top-placed-1                  tce_top    3_3 place    -37.9   -51.7    -8.2    not run   not    27,337 (86%)    Top placement
top-placed-2                  tce_top    3_3 place    -37.8   -135.7   -9.4    not run   not    28,690 (86%)    Top placement
============================  =========  ===========  ======  =======  ======  ========  =====  ==============  ==============================
