Top at the specification's 52%
==============================

The top was laid out again at the specification's starting utilization of 52%
in the band and column, with the netlists frozen at RTL freeze. The outline
script then gives a die of 233.28 x 145.80 um (34,012 um2, 1.600), partitions
of 53.568 x 117.45 um (6,291.6 um2, 53.6%), a band of 22.95 um and a column of
8.21 um. The partition was routed in that shape and its views written. The top
was taken to global routing three times, and each run was judged there. None
reached a route without overflow, so the top stays at 38% for this pass and
the die area is listed in the sign-off's pending list. Placement by data flow
was tried twice, the second time with the regions taken off after global
placement.

Counting the band's crossings
-----------------------------

``scripts/band_cuts.py`` reads a placed DEF of the top and counts, at vertical
cuts every 5 um, the nets that reach the band and have pins on both sides of
the cut. It names each net by the units of its named cells, or of the nearest
named cells through unnamed logic (marked there with ``~``). At each cut it
also counts the band's horizontal tracks on M2, M4 and M6, less those that the
grid's straps and via pads take within 2.5 um of the cut, widened by the
layer's spacing. Its track figures come before the router's layer adjustment
of 0.25, so about three quarters of them can be used::

    python3 scripts/band_cuts.py --def build/tce_top/3_3_place_gp.def \
      --outline build/flow/outline.tcl --lef build/tce_part/routed/tce_part.lef

Attempts
--------

==========================  ============  ===============  =====================  =====================  =====================
figure                      top-route-6   outline52-a0     outline52-a1           outline52-a2           outline52-a2b
==========================  ============  ===============  =====================  =====================  =====================
band and column             38%           52%              52%                    52%                    52%
change                      none          none             band grid thinned      placement by data      as a2 with the
                                                                                  flow in regions        regions taken off
                                                                                                         after global
                                                                                                         placement
worst setup after the tree  not judged    not judged       not judged             not judged             -269.6 ps (SS)
overflow, tracks (M2, M4,   0 short       4,781 (1,402,    2,718 (671, 936,       787,062                384,618 (123,317,
M6)                                       1,859, 1,506)    1,104)                                        114,125, 116,194)
tightest gcell area         under 100%    120%, 3.1% of    113%, 2.7% of the die                         3,864%, 35.7% of the
                                          the die over     over 100%                                     die over 100%
                                          100%
worst cut                   none          80.9 um, 933     35.9 um, 907 nets                             115.9 um, 2,809 nets
                                          nets                                                           (placed)
free tracks at a strap      none          1,137 (M2 510,   1,257 (M2 510, M4                             1,258
column (of 1,473)                         M4 351, M6 276)  414, M6 333)
==========================  ============  ===============  =====================  =====================  =====================

The runs outline52-a0 and outline52-a1 were judged at global routing
(stage ``5_1_grt``, four threads). The partition of this shape reached GDS in
the same pass with a worst setup slack of +25.3 ps at the slow corner in the
flow's own final report and no router marker; it was not signed off.

outline52-a0, the grid of top-route-6
  Every M5 strap column of the band holds an M4 pad on every other rail, from
  the stacks that join the rails to the straps, and an M6 pad of the M8
  strap's width at each of the band's M8 straps. At such a column the grid
  takes 127 of 478 M4 tracks and 82 of 358 M6 tracks, and every net that
  crosses the band passes every column. At the worst cut (80.9 um) 933 nets
  cross for 1,137 free tracks, which is about 850 after the adjustment. By
  unit the crossings there were the reorder control 371, the tracker 278, the
  barrier unit 167, the passing bus 257 and the request unit 76 (a net counts
  for every unit it joins).

outline52-a1, band grid thinned
  The band's M8 straps stand 6.4 um apart instead of 3.2 (the band's logic
  draws about 13 mW), the stacks from M5 to M8 keep two rows of cuts instead
  of four, and a step after the grid removes every other stack from the rails
  to the M5 straps, so each rail is fed at every other strap of its net and
  each column keeps half of its M4 pads. The free tracks at a strap column
  rose from 1,137 to 1,257 and the overflow fell from 4,781 to 2,718 tracks.
  The worst cut moved to 35.9 um, where 907 nets cross: the barrier unit 398,
  the passing bus 256, the request unit 167 and partition 0's nets 71. The
  placer had spread the tracker from 60 to 220 um and put both stages of the
  passing bus at the east end, so the units' crossings add up at the cuts
  where they overlap.

outline52-a2, placement by data flow
  The band is given slices in the order of the data flow: the request unit
  and the return-tag lookup at the west end, the tracker's entries, the
  passing bus's first stage, the release logic, the second stage and the
  barrier unit, each slice as wide as its cells need, with each quarter's
  return registers in the band's lowest rows over its partition. The placer
  keeps every other cell out of a region, so the unnamed logic joins the
  slice of most of its neighbours. The run failed, and not on the crossings.
  The regions covered the band but for six rows under the north edge, so the
  cells that join no region (the tree's and repair's buffers, about 2,400 hold
  buffers among them) had only those rows, the column and the channels. Hold
  repair found no room, detailed placement failed 78,426 sites short
  (DPL-0036), and global routing of the overlapping cells overflowed by
  787,062 tracks. The idea is therefore not measured. A second try needs the
  regions to leave a share of each slice free, or to give the tree's and
  repair's buffers to the region of their loads.

outline52-a2b, placement by data flow with room left
  The same slices steer global placement only. The step after global
  placement takes every cell out of its slice and removes the regions, so the
  tree, repair and legalization use the whole band. The placed band was cut
  as planned, but the slices cost timing: global placement's timing-driven
  passes ended with a worst slack of -460 ps, and the tree's repair ended at
  -269.6 ps at the slow corner (total -205 ns) after inserting 25,220 buffers
  and 1,248 hold buffers. The band then held 94.9% of its free sites, and
  detailed placement after global routing failed 12,467 sites short
  (DPL-0036). The crossings grew, not fell: at the middle cut (115.9 um)
  2,809 nets cross for 1,258 free tracks, among them the tracker's 551 and
  the passing bus's 448, because the tracker's entries stand on both sides of
  the first passing stage and every entry's nets reach the request unit and
  the release logic. Global routing overflowed by 384,618 tracks. Slicing
  the band by units therefore lengthens the paths that the free placement
  keeps short, and it is not a way to 52%.

The picture ``doc/images/tce_top_outline52_grid.png`` shows outline52-a1
after global routing.

What is open
------------

Three different attempts at 52% are recorded: the grid of top-route-6, the
band's grid thinned, and placement by data flow (twice, the second with room
for the tree and repair). The best is outline52-a1, with 2,718 tracks of
overflow and 2.7% of the die over the router's capacity, and what limits it
is the count of nets that must cross the band's middle (907 at its worst cut
against about 940 usable tracks) on three horizontal layers in a band of
22.95 um. The top therefore stays at 38%, as a pending item. The crossing
buses themselves (the barrier unit's commit and completion nets and the
reorder control's per-entry vectors) were not examined in the RTL, and an RTL
change is the remaining way to 52%.
