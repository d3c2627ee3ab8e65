Top placement
=============

The top was placed twice on the views of the placed partition. Run top-placed-1
used the partition before its staging skid register, and top-placed-2 the
partition and outline after it (die 233.3 x 145.8 um). Neither run repairs
timing, so the slacks are those of the synthesized netlist after timing-driven
global placement, with ideal clocks.

In the first trial placement the 1,512 clamps of the shared-memory ports were
pulled along their common enable toward the middle of the die and the worst
slack was -897 ps. A fence that holds the clamps in the south strip and a
placement blockage over the partition row brought it to -38 ps, the figure of
top-placed-1.

The worst paths of top-placed-2::

    u_part3/ret_valid (tce_part)          676.70  714.48  -37.78 (VIOLATED)
    u_req.ready_q$_SDFF_PP0_/D            849.97  879.19  -29.22 (VIOLATED)
    u_part2/ret_valid (tce_part)          681.58  704.29  -22.70 (VIOLATED)
    u_pwr.lost_q$_SDFF_PP0_/D             848.46  864.47  -16.01 (VIOLATED)

The path into ``ret_valid`` is the stray-return check, a select of the tag's
pending bit from the return registers, which must reach the partitions' macro
write enables in the same cycle against the partition's 300 ps input budget.
The worst slack is within the 5% of the period (45 ps) that the placed RTL must
meet. Timing repair, which runs after the clock tree, is expected to close it,
and the partition's input budget for ``ret_`` can be revisited with the routed
partition.

==============  ===============  ================
figure          top-placed-1     top-placed-2
==============  ===============  ================
WNS             -37.9 ps         -37.8 ps
TNS             -51.7 ps         -135.7 ps
hold (fast)     -8.2 ps          -9.4 ps
design area     27,337 um2       28,690 um2
==============  ===============  ================

The top's flow checks do not pass yet. In the modes ``func`` and ``vddx_off``
the place-and-route tool's own check counts the first stages of the five
synchronizers of asynchronous inputs as unconstrained endpoints, although their
paths are bounded by ``set_max_delay`` and the sign-off command's early run finds
them constrained. In ``shift`` the partitions' ``scan_out`` pins have no timing
arcs, because the partition's views are written in the functional mode.
