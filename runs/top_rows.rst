Rows in the channels and the band's global route
================================================

The top of release 1.1 (top-route-9) had rows only in the south strip and in
the band, and none at the 422 heights of the partitions between them. The
sign-off's placement check sizes its grid by the count of rows and stopped on
that gap without a verdict, so the top could not pass under the release bars.
The same run's global route ended 437 tracks over the adjusted capacity on 411
gcell edges, all of them with free tracks, and the tightest area stood at
103%. Four layouts followed, each routed through the ECO stage with
``make route-top`` at four threads; each was judged by its global route and
the flow's final report, and the first and the last also by the sign-off's
placement, grid and drop checks.

Rows at every height
--------------------

The row halo of 2 um removed every row piece in the 3.02 um channels. At
0.432 um each channel keeps a piece of 2.16 um at every height, with the kit's
tap at each end (2,748 end caps against 216 before). The east strip, 0.432 um
wide, keeps none, and partition 0 stands against the core's west side. The
channel blockage stops one tap width inside each piece, since the placement
check reads a tap on a blocked site as a cell outside the rows. The M5 pairs
now stand eleven to a partition pitch (5.300 um instead of 5.4), placed so
that one pair runs down the middle of each channel. It joins every piece's
rails to the rails of the band and the strip, and its VSS strap to the M8 VSS
straps over the partitions.

On top-rows-1 the sign-off's own check read the placement::

    PASS  placement    4 of 4 items passed, 17 s
    legal pass check_placement: clean
    taps pass 12.42 um (at most 30), from FILLER_0_1146 at (62.748, 1.08) to a tap
    PASS  grid         9 of 9 items passed, 84 s
    drop/VDD pass 1.5577 % (at most 1.6), 10.9 mV at output1569 (28.404, 1.89)
    drop/VDDX pass 1.4811 % (at most 1.6), 10.4 mV at u_part1 (86.832, 60.848)
    drop/VSS pass 1.4976 % (at most 1.6), 10.5 mV at hold17823 (92.178, 3.78)

The tool row of the placement check and its stand-in, ``make check-legal``,
were removed. The VDD drop rose from 1.35% because global-route repair put
1,381 hold buffers into the south strip, ahead of the shared-memory port
buffers, while the partitions were clocked 55 to 57 ps before the top's
registers (the ECO aligns them later). That run's global route also ended
worse, at 740 tracks over (tightest 106%), so the band's congestion was read.

The band's congestion
---------------------

Every edge over the adjusted capacity in top-route-9 was horizontal: 387
tracks in the band, 50 in its lowest gcell row above the partitions, none in
the strip. By layer M6 had 228, M4 160 and M2 49. Along the band, x 52 to 68 um
held 190 of them and x 136 to 156 um about 110. ``scripts/band_cuts.py``
counts 1,010 nets across the worst cut (56.9 um) for 1,354 free tracks on M2,
M4 and M6 at an M5 strap column, where the rail stacks take 147 M4 and 52 M6
tracks. At that cut the barrier unit's nets were about 470 of 995
(top-rows-1). The 1,002 tracks quoted for release 1.1 were the router's last
congestion iteration, which also counted 570 vertical edges of no capacity
over the partitions: three clamp-enable nets drawn straight across
partitions 0 to 2, 190 gcells each, which the last iteration moved into the
channels.

The scan stitch was the cause that the layout could change. Each chain took a
column of the die, about 33 um wide, sorted by height alone, so most of its
links crossed the column's width on the band's horizontal layers. At the
worst cut 150 nets with a scan input crossed it, 75 of them only because of
that input (top-rows-1). The chains now run up and down stripes of 2 um
within their columns, so their links run on M3, M5 and M7, which were 29%,
19% and 14% used. The partition keeps its order.

Layouts
-------

===========  ===============================  =========  =======  ==========  ===========  =======
run          change                           demand     over     tightest    setup SS     hold FF
===========  ===============================  =========  =======  ==========  ===========  =======
top-route-9  release 1.1                      450,939    437      103%        +29.6 (so)   +9.4
top-rows-1   rows at every height, M5 5.300   457,475    740      106%        +13.5        +10.4
top-rows-2   scan chains in 2 um stripes      358,349    71       96%         -51.9        +10.3
top-rows-3   clamp-enable decode fenced       381,712    155      98%         -9.7         +10.3
top-rows-4   soft channel blockage            381,476    288      99%         +16.7        +10.3
===========  ===============================  =========  =======  ==========  ===========  =======

Demand is the global route's total in tracks, over is the tracks over the
adjusted capacity at its end (GRT-9010), and slacks in ps are the ECO
stage's report after its last round (so: the sign-off's, for top-route-9). Every
run ended with 0 router markers. Top-rows-2 cut the demand on M2 from 79,989
to 53,346 tracks, on M4 from 130,440 to 110,327 and on M6 from 95,900 to
82,290.

Top-rows-2 missed setup on the shared-memory outputs (-60.7 ps in the flow's
final report). Global placement had put each partition's clamp-enable NOR
over the partition, next to its clamps; legalization moved it back to the
band, and the buffers that repair had given its input net stood 25 um away at
the channel. The eight gates that drive only fenced cells (each partition's
NOR and inverter) are now fenced with the clamps (top-rows-3). The register's
net to them then crossed 113 um with buffers only at its ends (-0.35 ps on
smem2 outputs). With the channel blockage soft, global placement still keeps
logic out of the channels, and legalization may place repair and tree buffers
there (top-rows-4): 57 cells, of them 16 clock buffers, 37 repair buffers,
3 flops and a clock gate, all on VDD. The ECO then ended clean, at +16.7 ps (+12.3 ps in the
flow's final report, on ``u_rob.tag_awaited``), and 32 hold buffers stood in
the strip.

The sign-off's placement, grid, drop and slack checks on top-rows-4 passed
(``--only placement,grid,ir,slack,clocks``): drop VDD 1.37%, VDDX 1.48%,
VSS 1.47%, and all 54 slack items. Release 1.2's run rebuilt this layout from
a clean checkout; its figures are in the release record.

What was not done: the band's rail stacks, which take a quarter of M4 at each
strap column, were kept, since the VSS drop follows them (release 1.1's band
grid trials). No region was given to the barrier unit.
