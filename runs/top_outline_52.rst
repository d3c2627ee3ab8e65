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
placement. A fourth attempt, outline52-a3, removed the west column and kept
the signed-off partition, and it routed with no marker.

Counting the band's crossings
-----------------------------

``scripts/band_cuts.py`` reads a placed DEF of the top and counts, at vertical
cuts every 5 um, the nets that reach the band and have pins on both sides of
the cut. It names each net by the units of its named cells, or of the nearest
named cells through unnamed logic (marked there with ``~``). At each cut it
also counts the band's horizontal tracks on M2, M4 and M6, less those that the
grid's straps and via pads take within 2.5 um of the cut, widened by the
layer's spacing. For the worst cut it also lists the crossings by unit, each
net counted once for every unit that it joins. Its track figures come before the router's layer adjustment
of 0.25, so about three quarters of them can be used::

    python3 scripts/band_cuts.py --def build/tce_top/3_3_place_gp.def \
      --outline build/flow/outline.tcl --lef build/tce_part/routed/tce_part.lef

Attempts
--------

==========================  ============  ===============  =====================  =====================  =====================  =======================
figure                      top-route-6   outline52-a0     outline52-a1           outline52-a2           outline52-a2b          outline52-a3
==========================  ============  ===============  =====================  =====================  =====================  =======================
band and column             38%           52%              52%                    52%                    52%                    52.0%, band alone
change                      none          none             band grid thinned      placement by data      as a2 with the         no west column, band
                                                                                  flow in regions        regions taken off      26.46 um, grid of a1
                                                                                                         after global
                                                                                                         placement
worst setup after the tree  not judged    not judged       not judged             not judged             -269.6 ps (SS)         -47.8 ps (SS)
overflow, tracks (M2, M4,   0 short       4,781 (1,402,    2,718 (671, 936,       787,062                384,618 (123,317,      73 (9, 21, 43), no edge
M6)                                       1,859, 1,506)    1,104)                                        114,125, 116,194)      short of tracks
tightest gcell area         under 100%    120%, 3.1% of    113%, 2.7% of the die                         3,864%, 35.7% of the   102%, 0.0% of the die
                                          the die over     over 100%                                     die over 100%          over 100%
                                          100%
worst cut                   none          80.9 um, 933     35.9 um, 907 nets                             115.9 um, 2,809 nets   95.9 um, 936 nets
                                          nets                                                           (placed)               (placed)
free tracks at a strap      none          1,137 (M2 510,   1,257 (M2 510, M4                             1,258                  1,452 of 1,699 (M2
column (of 1,473)                         M4 351, M6 276)  414, M6 333)                                                         588, M4 479, M6 385)
==========================  ============  ===============  =====================  =====================  =====================  =======================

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

outline52-a3, no west column
  The partitions keep the shape in which they are signed off (55.296 x
  113.40 um), partition 0 stands against the core's west side, and the band
  takes the column's logic and pins (``make OUTLINE_WEST=band``). The outline
  script gives a die of 232.416 x 145.26 um (33,761 um2, 1.600) and a band of
  26.46 um, which holds the top's logic at 52.0%. The 52% setting of the
  earlier attempts had left their band and column at 50.6% after rounding.
  The die is 0.432 um wider than the row of partitions, and that width stays
  in the core east of partition 3. The bumps keep their place over the
  partitions (first column at 12.096 um). The band's west edge has 531 M4
  tracks for the 307 west ports and 398 M6 tracks for the passing bus's 257
  inputs. The band's grid is that of outline52-a1, except that the south strip
  keeps all of its rail stacks. VDD and VSS each keep 1,054 of the band's
  2,107 rail stacks.

  Global routing ended 73 tracks over the router's adjusted capacity (M2 9,
  M4 21, M6 43), with free tracks at every gcell edge, where outline52-a1 had
  2,718. The worst cut lies at 95.9 um, with 936 nets for 1,452 free tracks,
  against 907 for 1,257 in outline52-a1, so the band's extra height gave the
  crossings the margin that the router needed. All 73 edges are horizontal.
  Forty of them lie between 90 and 110 um, over the reorder control's
  per-tag vectors, the head of the tracker and the release logic, and 34 lie
  in the band's rows below 121 um, where the partitions' report clamps stand
  and the release context runs down to the partitions. Detailed routing
  ended with no marker, and the ECO stage with none after one round.

  The first pass of this run failed in the final report, after a clean
  route: the supply check found 1,053 pieces cut off from VDD (PSM-0069),
  because the step that removes every other rail stack had left each stack's
  M3 fill patch floating. ``pdn_split.tcl`` now removes the patches with their
  stacks, and the check passes on the grid. The figures here are those of the
  second pass. The first pass had 103 tracks over the adjusted capacity and a
  worst setup of -26.3 ps after the tree.

====================================  ================  ================
figure                                outline52-a1      outline52-a3
====================================  ================  ================
die (um)                              233.28 x 145.80   232.42 x 145.26
band (um), column (um)                22.95, 8.21       26.46, none
band tracks (M2, M4, M6)              1,473             1,699
overflow after the first global       2,718             73
route (tracks)
worst cut, nets and free tracks       907, 1,257        936, 1,452
worst setup after the tree (SS)       not judged        -47.8 ps
setup after global route's repair     -126.6 ps         -1.6 ps
router markers after the ECO          not routed        0
setup, slow, final report             not routed        +9.9 ps
hold, fast, final report              not routed        +9.7 ps
flat setup and hold, SS               not routed        -8.9 ps, +32.5 ps
flat setup and hold, FF               not routed        +168.7 ps, +9.9 ps
====================================  ================  ================

The tree's own repair reached -6.7 ps. The step after it that moves the strip's
buffers and legalizes the cells left -47.8 ps (TNS -14.5 ns), which global
routing's repair brought back to -1.6 ps. The flat timing (``make
flat-timing``, on parasitics that the sign-off command extracted with
``--only parasitics``) misses by 8.88 ps in the modes ``func`` and
``vddx_off`` at SS, on one path::

    Startpoint: l2_ret_tag[2] (input port clocked by core_clk)
    Endpoint: u_rob.tag_awaited$_SDFF_PP0_
                                     -8.88   slack (VIOLATED)

The return tag's pins stand on the north edge west of the first return
quarter (x 20.2 um for bit 2), and its lookup among the pending bits ends in a
register at 92.6 um, with the reorder control's vectors. Read flat, the mean
clock arrival that the port budgets count from includes the partitions'
registers and lies 14.2 ps later than the top's alone, which every input path
loses against the flow's own report.

Crossings at the worst cut
--------------------------

``band_cuts.py`` gives the worst cut of outline52-a3 by unit as the reorder
control 437, the tracker 235, the barrier unit 179, the passing bus's ports 149
and stages 109, the request unit 74, the partitions 45, 57, 41 and 31 and the
clamps 29. For the table below, a count made once for this record names each
net by its registers, through up to six levels of unnamed logic, and counts it
once, in the first category of the table that it touches. It covers the
placed worst cut of outline52-a3 (95.9 um), the middle of the barrier unit's
counters (50.9 um), and outline52-a1's worst cut on that run's global-routing
database:

=========================================  ==========  ==========  ==============
nets crossing                              a3, 95.9    a3, 50.9    a1, 35.9
=========================================  ==========  ==========  ==============
scan chain links (QN to SI)                270         185         218
passing bus                                258         258         258
barrier unit                               74          214         242
reorder control, per-tag vectors           169         11          18
tracker entries                            55          14          13
return data                                38          12          73
request unit                               6           53          43
partition pins and clamps                  37          75          98
other                                      29          48          10
all                                        936         870         973
=========================================  ==========  ==========  ==============

The scan chains are the largest share after the passing bus, and they are not
in the RTL. Each chain is stitched up and down its own column of the die,
about 33 um wide, so one link can span the whole column. Stitched in columns a
few micrometres wide, the links would cross a cut a few tens of times. That
is a change of ``scan_stitch.tcl``, which was not tried here.

The RTL behind the other crossings, with the places of outline52-a3:

barrier unit (``tce_bar``)
  Sixteen barriers each hold a 20-bit expected and a 20-bit committed count,
  640 flops at 39 to 86 um. Every barrier's next value comes from two shared
  20-bit sums (the descriptor's bytes added to the selected expected count,
  and the beat's bytes added to the selected committed count), and three
  16-way selects of 20 bits gather the counts back. The placer lays these out
  by bit, so a cut through the counters crosses the selects, the sums and
  every barrier's enable and gated clock: 214 nets at 50.9 um, 370 that touch
  the unit. One 20-bit count per barrier of the bytes still owed, with its own
  adder and a compare with the beat's bytes, would keep each barrier local and
  leave only the descriptor's 18 bits of bytes, the beat's 8 bits, the three
  16-bit one-hot hits and the 16 armed bits to cross the unit, about 90 nets.
  It completes on the same condition modulo 2^20, halves the counters and
  removes the selects, for 16 small adders and compares. The commit reports
  of the partitions are 36 nets from the clamps above each partition, and at
  most 15 of them cross any cut (none at the worst cut), so counting commits
  beside each partition would save at most about 10 nets at a cut.

reorder control (``tce_rob_ctl``)
  The pending, returned and failed bits of 96 tags, 288 flops at 69 to
  122 um, are written through three 96-way decodes (the request's tag from
  the request unit at 77 to 100 um, the captured return tag at 89 to 114 um,
  and the head at 111 to 116 um) and read by the stray-return lookup, whose
  tag comes from the port pins west of 23 um, and by two 96-way selects at
  the release logic (111 to 122 um). At the worst cut 169 nets belong to them
  and 350 touch them. Keeping each group of eight tags together, with the tag
  decoded in two parts (eight lines for its low bits and one line a group)
  and both selects taken by group first, would leave about 84 nets to cross
  the block. Synthesis flattens the hierarchy, so the grouping would have to
  be held through it to count.

tracker (``tce_trk``)
  Its 96 entries of 30 bits stand at 87 to 226 um. The request unit writes
  them over 38 nets from west of 45 um, and a 96-way select of 30 bits reads
  the entry behind the head into a register at 106 to 166 um. At the worst
  cut 55 nets belong to it and 234 touch it.

The picture ``doc/images/tce_top_outline52_band.png`` shows outline52-a3 after
global routing.

Adopted
-------

Three different attempts at 52% beside the column are recorded: the grid of
top-route-6, the band's grid thinned, and placement by data flow (twice). The
best of them, outline52-a1, overflowed by 2,718 tracks, limited by the nets
that must cross the band's middle on three horizontal layers. The attempt
owed, outline52-a3, gives the column's area to the band, and it routed with
no marker and met setup and hold in the flow's final report. Its flat timing
missed by 8.88 ps at SS on one return-tag input, and its thinned band grid
failed the drop (VDD 1.86%, VSS 2.33% in top-52-3).

The flow now derives this outline by default. The return's control pins
stand above the reorder control's tag compare, the ECO repairs the top's
setup to 15 ps, and the band keeps its M8 straps every 3.2 um and every rail
stack, with two cut rows in its stacks from M5 to M8 (the release record of
1.1). Release 1.1's run (top-route-9) met the die-area goal (33,761 um2
against 34,100), the drop (VDD 1.35%, VDDX 1.48%, VSS 1.47%) and every slack
in sign-off, and the flat timing at +23.7 ps. Global routing ended 1,002
tracks over the adjusted capacity, 570 gcell edges short of tracks and 0.1% of
the die over 100% (tightest 103%), and detailed routing left no marker.

The crossing buses were examined in the RTL (Crossings at the worst cut), and
no RTL was changed. The scan chains' stitch is the cheapest margin left.
