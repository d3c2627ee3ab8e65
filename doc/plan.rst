Rubirizi-TCE plan
=================

Rubirizi-TCE is the sparse tile copy engine of one GPU shader core. It reads
tiles from L2 in 64-byte sectors, puts the out-of-order returns back in issue
order, expands 2:4 sparse data to dense form (or keeps it packed) in four
partitions, and writes 32 bytes a cycle per partition to shared memory. The
four partitions are hardened once and placed four times on the switched rail
VDDX. The rest of the engine, the top, is always on, on VDD. The kit is ASAP7,
the target clock 1.1 GHz at the slow corner (SS, 0.63 V, 100 C).

This document is the specification of the design's structure. The ports,
registers and their rules are in the Rubirizi-TCE interface document, which you
need to verify the block.

Levels
------

=========  ============  ====================  ================================
level      module        instances             memories
=========  ============  ====================  ================================
partition  ``tce_part``  ``u_part0`` to        2 x fakeregfile_128x64 (reorder
                         ``u_part3``           buffer), 4 x fakeregfile_64x64
                                               (staging buffer)
top        ``tce_top``   one                   none
=========  ============  ====================  ================================

The partition takes no parameter override, so its number arrives on
``part_id``, tied at the top. All four copies stand in orientation N.

``TRACKER_DEPTH`` sets the number of tags, tracker entries and reorder-buffer
entries in use. The requirements accept 96 to 192. A depth above 128 would need
more than the two 128-deep macros per partition that the macro count fixes, so
the design accepts 96 to 128. The tag width is the depth's log2, rounded up.

The depth was chosen at the first synthesis of the top, with the partitions as
black boxes, to come nearest the planned 16,000 cells:

=====  ======  ==========  ==========================
depth  cells   registers   full-rate round trip
=====  ======  ==========  ==========================
128    18,964  7,110       123 cycles
112    18,031  6,583       107 cycles
96     16,947  6,055       91 cycles
=====  ======  ==========  ==========================

The design uses 96. The tracker and its read select are the largest part of the
top, about 63 cells a tag.

Data flow
---------

A descriptor enters on the west edge and waits in a queue of four. The request
unit walks it sector by sector, metadata sectors ahead of the value sectors that
they cover, allocates tags in issue order and issues L2 reads on the north edge.
The tracker keeps each tag's sector context. Returns come back on the north edge
in any order. The top registers them once and passes each 128-bit quarter
straight down to the partition below it, which writes it into its slice of the
reorder buffer at the tag's address. The release logic keeps a valid bit per
tag and releases the oldest tag when it is valid and every partition has a
staging credit. The released tag and its context go to all four partitions in
the same cycle. Each partition reads its quarter, expands or repacks it,
permutes it into the swizzled layout and writes it through its staging buffer to
its shared-memory port on the south edge. Each written beat is reported north to
the barrier unit.

=================  =========  ==================================================================
unit               level      job
=================  =========  ==================================================================
``tce_req``        top        descriptor queue, sector walk, tag allocation, L2 request port
``tce_trk``        top        sector context of every tag, read one cycle ahead of the release
``tce_rob_ctl``    top        return registers, valid bits, head pointer, credits, release
``tce_bar``        top        16 barriers, expected and committed bytes, completion
``tce_ahb``        top        AHB-Lite slave on ``hclk``
``tce_regs``       top        registers on ``core_clk``, the core half of the handshake
``tce_pwr``        top        power sequencer: drain, clamp, partition reset, VDDX handshake
``tce_iso``        top        clamp banks on every partition output
``tce_pass``       top        the texture block's 256-bit passing bus, two stages
``tce_rob_slice``  partition  the partition's quarter of the reorder buffer
``tce_meta``       partition  metadata buffer for expansion
``tce_expand``     partition  2:4 expansion of FP8 and BF16, or pass-through
``tce_swz``        partition  swizzle, bank group, bank valids and strobes
``tce_stage``      partition  staging buffer, shared-memory port, credits and commits
``tce_mbist``      partition  March test of the partition's six macros
=================  =========  ==================================================================

Wrappers stand around every memory (``tce_ram_128x64``, ``tce_ram_64x64``),
clock gate (``tce_clkgate``), synchronizer (``tce_sync``) and clamp cell
(``tce_iso_and``, ``tce_iso_or``). The kit's behavioural model of the register
files has other ports than its abstract, so the project carries its own model of
each, with the abstract's pins.

Latency budget
--------------

The table counts clock edges after a return is on the L2 return port, with the
oldest tag returning, every credit available and ``smem_ready`` high.

====  ==========  ======================================================
edge  level       what is captured
====  ==========  ======================================================
1     top         return registers in the north band
2     both        reorder-buffer write in the partition, valid bit at the top
3     top         release registers, from the head's valid bit and the credits
4     partition   reorder-buffer read address, in the macro
5     partition   reorder-buffer read data
6     partition   metadata select
7     partition   expansion
8     partition   swizzle
9     partition   staging write, in the macro
10    partition   staging read address, in the macro
11    partition   shared-memory output registers
====  ==========  ======================================================

The write is on the port in the cycle after edge 11, 11 cycles after the return.
The requirements allow 13, so two edges remain for a repeater stage or a deeper
expansion. The release decision reads only the head's valid bit, because the
head's context is read from the tracker a cycle ahead.

A tag serves one request every round trip plus five cycles: one cycle on the
request port before the transfer, three edges from the return to the release and
two more before it is offered again. With 96 tags
the engine therefore keeps one sector a cycle up to a round trip of 91 cycles.

The staging credits close a loop from the release (edge 3) through the staging
write (edge 9) to the read that frees the entry and the credit's return to the
top, about ten cycles. The 64 entries cover that loop more than six times, so
credits never limit the rate while ``smem_ready`` is high, and they absorb 54
cycles of ``smem_ready`` low before the release stops.

Clocks, resets and modes
------------------------

=============  ==============  =================================  ===========
clock          port            ``func`` and ``vddx_off``          ``shift``
=============  ==============  =================================  ===========
``core_clk``   ``core_clk``    909 ps (1.1 GHz)                   10 ns
``hclk``       ``hclk``        1818 ps (550 MHz), asynchronous    10 ns
=============  ==============  =================================  ===========

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Paths between
the two clocks are bounded by ``set_max_delay -ignore_clock_latency`` of one
``core_clk`` period, with ``set_false_path -hold``. No clock groups are used.

=============  ============================================================================
mode           what is held by case analysis
=============  ============================================================================
``func``       ``scan_en`` = 0, ``scan_mode`` = 0
``vddx_off``   as ``func``, and the clamp enable at its clamping value
``shift``      ``scan_en`` = 1, ``scan_mode`` = 1, so the sequencer's outputs are forced
=============  ============================================================================

The partition has the modes ``func`` and ``shift``.

Every register has a synchronous reset where it needs one, because no ASAP7 scan
flop has an asynchronous reset. Every register that drives a partition output or
a top output has a reset, and every clock gate of a bank with a reset is held
open while its domain is in reset, so that a synchronous reset reaches gated
registers. The gated banks without a reset are the staging buffer's side
entries, the four pipeline output banks of the partition and the register
files (Clock gates). Their gates open only with the data that they hold, which
is safe because each is read only after it has been written. The
partitions' reset comes from the power sequencer. The passing bus has no reset.

``core_rst_n`` is synchronized by two stages in ``core_clk``, and by two in
``hclk`` for the register handshake. AHB-Lite releases ``hresetn``
synchronously to ``hclk``, so the slave takes it as an input timed like the
other AHB-Lite inputs, with no synchronizer, and takes an address phase at the
first edge at which it is high. The slave's out-of-reset flag crosses to
``core_clk`` by two stages.

The register handshake crosses a request toggle with the index, write flag
and write data to ``core_clk``, and an acknowledge toggle with the read data
back. Neither reset clears a register that crosses while the other side may
still read it, and each side's view of the other's reset is brought back
through two more stages:

- A core reset first leaves the acknowledge toggle and the read data as they
  are. The ``hclk`` half sees the reset through its synchronizer, answers
  ERROR and sets its request toggle to the acknowledge that it sees. Once the
  echo of that view is low, the core half clears the acknowledge and the read
  data, and the request toggle follows the acknowledge to 0. Clearing takes
  about 7 ``hclk`` and 5 ``core_clk`` edges, so the core reset lasts at least
  10 ``hclk`` cycles as well as 1,024 ``core_clk`` cycles.
- ``hresetn`` first leaves the request toggle and its data as they are. The
  core half sees the slave's flag fall, takes no request from then on and sets
  its acknowledge to the request toggle that it sees. The slave clears the
  toggle and its data at its seventh edge in reset, by when the core half has
  seen the flag fall even with the largest skew that the constraints allow
  between the crossing wires. A counted age, not the echo, decides this,
  because an echo can still be low from a reset that has just ended.
- After ``hresetn`` the slave sends its first request only once the echo of
  its flag is high, so the core half never meets a request before it knows
  that the slave is out of reset, whatever the skew between the wires. The
  first data phase after the release has a few wait states for it.
- ``hresetn`` may fall at any time, so it reaches none of the enables of the
  crossing registers. A request always leaves with the index and data of its
  own edge, and a request sent at the edge at which the reset begins is
  performed or dropped as a whole.

With both resets asserted from power-up every register of the handshake is
cleared, so none is unknown after reset. The argument holds for ``hclk`` no
faster than ``core_clk``, which the interface requires.

So neither side ever sees a toggle change that stands for no transfer, and a
transfer is never answered OKAY unless the core half has taken it.

The minimum reset lengths and what a reset of each domain alone does are given
in the interface document (Resets).

Clock gates
-----------

Every clock gate is a ``tce_clkgate``, a latch-based integrated clock gate whose
test enable is ``scan_en``, so that every gated register is clocked in the
``shift`` mode. The partition's gates stop the register files' clocks, and its
widest pipeline banks, in every cycle without work for them. A register file
draws 1.345 pJ at every rising and falling edge of ``rclk`` and of ``wclk``,
whatever ``ren_in`` and ``wen_in`` hold, which at 1.1 GHz is about 3.0 mW a clock
pin. Ungated, the 24 register files drew about 142 mW of the die's 225 mW in
release 1.2, in reset and idle cycles as much as in busy ones.

================================  =====  ======================================  ==============================
gate                              count  enable                                  clocks
================================  =====  ======================================  ==============================
register file read gate           6      the wrapper's ``rd_en``                 the macro's ``rclk``
register file write gate          6      the wrapper's ``wr_en``                 the macro's ``wclk``
reorder buffer output             1      ``read_valid``, the release registered  about 160 registers
metadata stage output             1      ``in_valid``                            about 190 registers
expansion output                  1      ``in_valid``                            about 280 registers
swizzle output                    1      ``in_valid``                            about 280 registers
staging buffer side entry         64     a write to the entry                    24 registers each
================================  =====  ======================================  ==============================

The counts are a partition's. The top's gates (tracker entries, request slots,
barrier counters and the reorder buffer's return registers) are unchanged since
release 1.2.

A register file's enables are the nets that drive its ``ren_in`` and
``wen_in``. In the reorder buffer they are ``rel_valid`` and ``ret_valid`` from
the top, each ORed with the memory test's enable. In the staging buffer they
are the buffer's own read and write enables, ORed likewise. The gate passes an
edge in exactly the cycles in which the macro acts on that port, and the macro
holds its output through a cycle without a read, so the gates change no value
at any register or port. The memory test drives the same enables and so opens
the gates for each of its reads and writes. After VDDX returns, the partition's registers are
unknown until the first edge of the 16-cycle partition reset, so a gate may
pass that edge and a register file may take one write of an unknown word, as
the ungated register files of release 1.2 could. Every entry is written again
before it is read. From the second edge the top sends no release or return and
the staging buffer is empty, so no register file is clocked until work
arrives. The pipeline output gates take the valid bit that travels with the
data, which is a register in every case.

A read and a write of one word in one cycle have no defined result behind the
wrapper. The two edges come from two gates and the macro's view has no check
between them, although the macro's model returns the old word. The design never
does it. The reorder buffer reads a tag only after its return was written in an
earlier cycle. The staging buffer's pointers meet only when it is empty, when
nothing is read, or full, when nothing is written, and the memory test reads
and writes in separate cycles. The window trace (``make power-windows``) counts
such cycles in each of the eleven bench runs and found none (Power). Review row
M1 is a mutant of the memory test that would do it.

The sign-off times every gate's enable against the rising edge at its clock pin
at SS and FF in every mode, as a clock gating check from the cell's view. The
register file gates are the kit's strongest (ICGx8DC), because a clock pin of a
register file loads 25 fF, on which the smallest gate's edge took 380 ps at SS in
a first layout. That gate needs its enable about 110 ps ahead of the edge at
SS, where the macro's own enable pins needed 50 ps, and ``ret_valid`` and
``rel_valid`` reach it within their budgets of 300 and 400 ps through one OR.
The worst checks at SS are 87.3 ps for a write gate, 211.0 ps for a read gate,
290.0 ps for a side entry gate and 455.2 ps for a data gate (part-route-14;
61.3, 160.2, 277.7 and 437.3 ps in release 1.3's first layout, part-route-13).
The data gates use the smallest gate (ICGx1) and drive a tree of their own.

The register file gates stay where placement put them, by their register
files and up to 21 um from the leaf buffer's net that clocks them. The tree
sizes that net's driver before the gates hang on it, and in release 1.3's first
layout (part-route-13) a BUFx6f drove the reorder buffer's gates, and the
flat clock report read a 62.46 ps edge at TT at ``u_part0``'s second read
gate, over the clock slew limit of 60 ps. The hook that hangs the gates now gives each
such driver the strongest clock buffer's size (BUFx16f; five drivers), and
the ECO stage holds every load of a clock net, not only register clock pins,
to the limit. The flat clock report then reads 45.34 ps at loads at TT
(part-route-14 with top-route-12, the same layouts as the trials part-gate-3
and top-gate-6). Moving the gates beside their leaf buffers
(part-gate-2) had also cured the edge, with more change to the partition's
placement.

Clock trees
-----------

``core_clk`` enters each level at the middle of its north edge. In the
partition the tree builder drives the registers and clock gates, with clock
wires estimated as M5, on which the tree runs. The twelve register
file gates are taken off the clock while the tree is built, because the builder
would give them a tree of their own, so that each register file would be
clocked a gate's delay after the registers. Each gate is then hung on the input
net of the leaf buffer nearest to it, among those that the clock port reaches
through buffers alone, so that the gate stands level with the leaf buffers and
its register file is clocked at about the registers' latency. The buffer that
drives such a net is given the strongest clock buffer's size, since the tree
sized it without the gates' load.

At the top the tree runs from the port at the north centre through the band to
the top's registers, the copies of the clamp register and the four partitions'
clock pins. The partitions' timing views give the insertion delay from each
pin to its registers, and the builder balances the top's registers against it.
``hclk`` enters on the west edge and clocks the AHB-Lite side at the band's
west end.

The project's clock report (``make clock-report``) measures both levels flat, on
the final netlists and the sign-off's parasitics (run top-route-12, partition
part-route-14, mode ``func``). Latencies are means over the registers. The slew
is held to 60 ps at TT, as the sign-off holds it, at register clock pins and at
every other load of the trees (clock gates, macros, the trees' own buffers).

============  ======  ==============  ==================  ========  ==============
clock         corner  top registers   partition           skew      clock slew at
                                      registers                     loads
============  ======  ==============  ==================  ========  ==============
``core_clk``  SS      376.5 ps        380.1 ps            33.5 ps   57.6 ps
``core_clk``  TT      266.1 ps        268.7 ps            28.3 ps   45.3 ps
``core_clk``  FF      203.5 ps        206.2 ps            25.7 ps   42.1 ps
``hclk``      SS      76.8 ps         none                0.8 ps    20.9 ps
``hclk``      TT      54.6 ps         none                0.8 ps    14.6 ps
``hclk``      FF      41.6 ps         none                0.9 ps    11.7 ps
============  ======  ==============  ==================  ========  ==============

The flat skew of ``core_clk`` is the spread over the top's and the partitions'
registers together. Within the partition alone the sign-off measures 25.9 ps,
and within the top alone, on the partitions' views, 20.6 ps (part-route-14,
top-route-12). The tree builder balances the top's registers against the
insertion delay of the partitions' views, which is shorter than the
partitions' own tree in the routed layout, so the ECO stage delays each
partition's clock pin by a stage until its registers are clocked no more than
18 ps before the top's mean. In top-route-12 the partitions' registers are reached
3.6 ps after the top's at SS on average, and the flat timing meets setup by
23.5 ps at SS (``make flat-timing``).

Switched domain
---------------

The board switches VDDX for the four partitions, so there is no power switch on
the die, and VDDX and VDD are at the same voltage, so there are no level
shifters. Clamps of library AND and OR cells sit in the top's always-on rows on
every partition output. The power sequencer drives them and the partition reset.
Its states, the board's acknowledge and the drained condition are in the
interface document (Power and the switched domain).

Floorplan
---------

The die is a 1.6:1 rectangle, wider than tall. The four partitions stand in one
row along the south edge, 0 to 3 from west to east, with channels between them.
Partition 0 stands against the west side of the core. An always-on band runs
along the north edge over the whole width, and an always-on strip of about 3 um
along the south edge below the partitions holds the shared-memory clamps and
port buffers. There is no column beside partition 0. The logic and the pins
that the plan first gave a west column are in the band's west end.

Inside a partition the two 128x64 macros sit along the north edge, below the
return pins, and the four 64x64 macros along the south edge, above the
shared-memory pins. The macros have every pin on their west edge, so each faces
the partition's logic. The descriptor queue, AHB-Lite slave, registers, power
sequencer and barrier unit have their pins on the band's west edge on M4, and
the request unit feeds them and the tracker, so these units take the band's
west end. At 52% a square micrometre of cells takes about 0.073 um of the
band's length. The named registers of the request unit, barrier unit,
registers, AHB-Lite slave and sequencer (644 um2 at scan-flop area) then take
about the first 47 um, and the tracker's 96 entries (1,086 um2) at least the
next 79 um, past the middle of the die, where the release logic stands. The
917 um2 of unnamed logic lengthens each of these spans, and no unit is held
in a region. The passing bus enters and leaves at the band's west and east
ends on M6, with its two stages at about one third and two thirds of the die
width. The 512 return bits cross the band on vertical layers, quarter ``q``
above partition ``q``.

Partitions route on M1 to M6 and the top on M1 to M7. The top's power grid is on
M8 and M9. A partition's grid ends on M6, with its supply pins there.

Derived sizes
~~~~~~~~~~~~~

The outline is derived from the synthesized netlists of both levels, with every
flop counted at the area of its scan twin. The partition's core holds its cells
and six macros at 54%. Its height was set for the first outline, which had a
west column: it is the height at which the band that a 1.6:1 die leaves above
the partitions, with the column, holds the top's logic (less the clamps of the
shared-memory ports) at 38%. That gives 55.30 x 113.40 um, the shape in which
the partition is signed off, and the partition keeps it.

The top is built around four partitions of that shape. With the column they
make a die of 240.19 x 150.12 um, whose band and column hold the top's logic at
38%. Without it the band is as high, to the nearest row, as a 1.6:1 die needs
to hold the top's logic at 52%, and the die is 1.6 times as wide as it is
high. That gives a band of 26.46 um at 52.0% and a die of 232.42 x 145.26 um
(33,761 um2), within the specification's goal of 34,100 um2. The die is
0.43 um wider than the row of partitions, and that width stays in the core
east of partition 3, where it holds no rows.

Each channel keeps a row piece of 2.16 um at every height of the core, 0.43 um
from each partition and with a tap at each end, so that the top has a row at
every height. A soft blockage keeps logic out of the channels, while repair
and the clock tree may place buffers there on nets between the band and the
south strip, and legalization may move a cell there (in top-rows-4, 53 buffers,
3 flops and a clock gate). One M5 pair of VDD and VSS runs down the middle of each channel
and joins the pieces' rails to those of the band and the strip, so the M5
pairs stand eleven to a partition pitch, 5.300 um apart. Eleven such steps
are 0.02 um short of the partition pitch of 58.32 um, so the pairs of the
second and third channels stand 0.02 and 0.04 um east of their channels'
middles.

The bump grid keeps its place over the partitions, with its first column
11.23 um east of partition 0's west side as in the released outline, because
the drop over the partitions was judged with the bumps there. Centred on the
new die, the columns would stand 3.9 um further east over the partitions, and
the flat drop analysis of that shift put VSS at 2.44% at the south-east macro
of partition 3, over the 2.4% at peak. The five columns then stand from
12.10 um, the two rows over the partitions at 35.91 um and 85.91 um, and the
band's row at 135.91 um.

The figures are those of the synthesis of the frozen RTL.

===================================  ==================  ====================
figure                               partition           top
===================================  ==================  ====================
cells                                8,673               17,293
flops                                3,423               6,081
cell area with scan flops            1,775 um2           3,309 um2
macro area                           1,498 um2           four partitions
outline                              55.30 x 113.40 um   232.42 x 145.26 um
utilization at the outline           53.8%               52.0% in the band
===================================  ==================  ====================

=========================  ==========  ===================================================
region of the top          size        sized by
=========================  ==========  ===================================================
north band                 26.46 um    the top's logic at 52% in a 1.6:1 die
west column                none        its logic and pins are in the band
channels                   3.02 um     the mesh, a row piece at every height, few cells
south strip                3.24 um     1,512 clamps and their port buffers, 12 rows
=========================  ==========  ===================================================

The outline script derives this outline by default (``OUTLINE_WEST=band``).
With ``OUTLINE_WEST=column`` it derives the outline of release 1.0 with the
column, whose band is 31.32 um tall at 38%.

The first estimate of the plan, 24,000 cells a partition, was three times the
synthesized figure. The staging buffer keeps each entry's placement in 24 bits
of flops and expands it into bank valids, strobes and rows only at the port,
which saves 3,584 flops a partition, and the partition's datapath is narrower
than the estimate assumed. The die is therefore about 85% of the plan's first
274 x 171 um. The partition is not padded to reach the estimate.

The four 64x64 macros of a partition stand two stacked in each south corner
rather than four in a row, which keeps the rows between the corners whole
(32 um) instead of cutting them into short pieces between macros. A short
piece still gets a tap at each end, since the flow uses the kit's tap cell
as the end cap, as the 2.16 um pieces in the top's channels do. Every macro pin is on the macro's
west edge, so a macro against the partition's west side is mirrored (MY) and
one against the east side keeps R0.

Horizontal tracks of the band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The band is the top's only path from west to east for horizontal wires, and it
has M2, M4 and M6 for them. Beside the column, at the 52% setting, the band was
22.95 um tall (partitions of 53.57 x 117.45 um), and the outline's rounding left
the band and column at 50.6%. In the best run there (outline52-a1) global
routing overflowed by 2,718 tracks. At its worst cut 907 nets crossed for
1,257 free tracks, about 940 of them usable after the router's layer
adjustment. Without the column the band is 26.46 um tall. The table counts its
tracks as the band-cut count does, as the band's height over each layer's
pitch, before the grid and the adjustment take their share:

=====  =====  ==============  ==============
layer  pitch  band 22.95 um   band 26.46 um
=====  =====  ==============  ==============
M2     36 nm  637             735
M4     48 nm  478             551
M6     64 nm  358             413
total         1,473           1,699
=====  =====  ==============  ==============

The band gains 15% of tracks, but it also takes the column's cells, which had
no need of them. After global routing in outline52-a1 the band held 3,699 um2
of cells and the column 504 um2, taps left out. Together they now fill the
band, so the supply is about 0.40 tracks per um2 of the band's cells, as in
outline52-a1, and the west ports' 307 nets enter the band on M4 rather than
the column. What decides is the count of nets at the worst cut, which cell
area does not set, because the passing bus, the scan chains and the tracker's
buses cross the band whatever its height. In run outline52-a3 the worst cut
had 936 nets for 1,452 free tracks (907 for 1,257 in outline52-a1), global
routing ended 73 tracks over the router's adjusted capacity with free tracks
at every gcell edge, and the top routed with no marker. The flow derives this
outline by default.

The band's grid keeps its M8 straps of VSS and VDD every 3.2 um and every
stack from the M2 rails to the M5 straps. Its stacks from M5 to M8 had two rows
of cuts until release 1.3, so that each M6 pad of a stack took fewer of the
tracks that cross the band, and have four since (Power). Run outline52-a3 had thinned the band's
grid further, with its M8 straps 6.4 um apart and every other rail stack
removed, and routed, but the band's logic draws about 12.5 mW in 6,104 um2
instead of about 8,400 um2, and on that grid the top's drop read VDD 1.86%
and VSS 2.33% in the band against the top's 1.6%. M8 carries the band's
current sideways from its bumps, and the rail stacks carry it down to the
cells. With the straps every 3.2 um and every rail stack the drop reads VDD
1.34% and VSS 1.47%, and the band still routes with no marker. The trials are
in the run record of the top at 52%.

Most of the band's horizontal demand is set by the logic that crosses it, and
at the worst cut, 57 um from the west side, about half the nets belong to the
barrier unit, where it meets the request unit and the tracker. The scan
chains had added to it. The flops of each clock domain are split from west to
east into as many columns of equal count as the domain has chains (about
33 um each for the seven ``core_clk`` chains, and the whole AHB slave for the
``hclk`` chain), and each chain took its column by height alone, so most of
its links crossed the column's width on horizontal layers. Each chain now
runs up and down stripes of 2 um within its column, on the vertical layers,
which were less than a third used. A flop that legalization moves into a
channel (three in top-rows-4) costs its chain a link down the channel and
back. As before, a chain that would end on a synchronizer's first stage
swaps that flop with the last one before it that is not such a stage, and the sign-off's crossing check
reads every chain end. That took the global route's demand
from 457,475 to 358,349 tracks on the same floorplan. The rows in the channels
record gives the figures of each layout.

West edge
~~~~~~~~~

The west ports sit on the band's west edge, 0.5 um clear of each end, on M4
from south to north in the order of the table, and the passing bus's inputs on
M6. The outline script counts the ports against the tracks of their layer and
stops if they do not fit.

=================================================  =====  =====  ======
ports                                              layer  pins   tracks
=================================================  =====  =====  ======
``scan_*`` (32 in, 32 out, enable, mode)           M4     66
``pwr_vddx_en``, ``pwr_vddx_good``                 M4     2
``core_rst_n``, ``hresetn``, ``hclk``              M4     3
``ahb_*``                                          M4     114
``bar_valid``, ``bar_id``, ``bar_error``           M4     6
``desc_*``                                         M4     116
all on M4                                          M4     307    531
``pass_in_data``, ``pass_in_valid``                M6     257    398
=================================================  =====  =====  ======

Power
-----

Peak power is BF16 expansion of random data at the full read rate. The
sign-off counts each register file's view, 1.345 pJ at every edge of an
enabled clock pin, and adds 2.0 mW for each 128x64 macro and 1.4 mW for each
64x64. The sign-off measures it
on a window of the bench's workload run, from the L2 request of the first
sector of tile 3 to that of tile 21, over which the bench measures the read
rate. That is 1,367.591 to 3,723.719 ns of the run, 2,592 cycles in which every
register file port is enabled in every cycle. Release 1.2 took the mean over
the whole run instead, which holds 1,024 cycles of core reset and the power-up
ahead of the first descriptor.

Idle power is measured in the same way on the ``crossing`` run, from the end of
its power-up to its first descriptor, 969.449 to 4,224.578 ns (3,581 cycles).
Both clocks run, VDDX is on, no descriptor is held and only the AHB-Lite side
has traffic (``make power-idle``). The window trace (``make power-windows``)
derives both windows from the RTL's runs of the bench, whose cycles the final
netlists repeat. The sign-off's simulation of the workload ends at 4,219.578 ns,
as the trace does.

Static drop is linear in current, so 3% at 1.25 times peak power is 2.4% at
peak. That is shared as 1.6% at the top and 0.8% in a partition. Bumps stand on
a 50 um grid, VDDX and VSS over the partitions and VDD and VSS elsewhere, and
they are the sources of the IR-drop analysis.

At the top the partitions are hardened blocks whose timing views hold no power,
so the top's analysis would put almost no current on VDDX. Each partition's peak
power, measured by the partition's power analysis on the same window, is
therefore entered as the partition's draw in the top's power settings
(53.967 mW, the layout of run part-route-15), and the top's VDDX current must equal the four
partitions' sum. For idle power the partition's idle figure is entered instead.

Over the partitions the top's M8 carries VDDX and VSS alone, and dense M7
straps join each partition's M6 pins to it. The top's drop analysis draws a
partition's current at the middle of each of its M6 pin rows, so the rows
carry it sideways, and they are 0.416 um wide every 2.7 um (42 a net). With
half as many rows of 0.288 um the top's VDDX read 1.95%. M9 follows the bumps: in each
50 um bump column the five straps under a pad carry the pad's net, and between
pads VSS has six straps, VDDX three and VDD three, which cross the partitions to
feed the south strip (1.65 mW at peak). Over the partitions VDDX and VSS pads alternate
along each row and column, two rows centred on the partitions, and in the band
VDD has the first, middle and last pads and VSS the two between, so VDDX has
five pads, VSS seven and VDD three. Long straps must stand 1 um apart
on M8 and M9 whatever their width, so a narrower strap gives its net less of a
layer. The flow's notes give the widths and pitches (Top).

Measured on the full-rate window, release 1.2's top read VDD 1.66% in the
south strip, against the top's 1.6%, where its whole-run mean had read 1.37%
(run rel12-top-peak). Its flat drop held (VDD 1.66%, VDDX 2.16% and VSS 2.32%
at peak, 2.08%, 2.70% and 2.89% at 1.25 times peak, run rel12-flat-peak). The
strip's clamps and port buffers draw 1.65 mW at peak, and VDD reaches them
only over the M9 straps that cross the partitions from the band, 115 um long,
two in each bump column, so those straps alone dropped about 0.9%. The cells
then draw their current from the strip's M8 straps through the M5 to M8 stacks,
whose two rows of cuts added about 0.3% at the strip's densest spots on VDD and
on VSS. Release 1.3 gives VDD a third strap between pads, taken from VDDX, and
gives every M5 to M8 stack four rows of cuts. With the gated partitions the
windowed drop then read VDD 1.38%, VDDX 1.54% and VSS 1.52% (run top-grid-12),
against 1.86%, 1.52% and 1.61% on release 1.2's grid (run top-gate-1), and
1.38%, 1.53% and 1.52% in release 1.3's release run (top-route-12), and 1.32%,
1.53% and 1.51% in release 1.4's, with the spares (top-route-13).

Test
----

Full scan, with chains by clock domain, balanced within a level, none longer than
about 1,000 flops (the floorplan check fails a chain of more than 1,100) and none
ending on a synchronizer's first stage. The partition's six chains hold about
570 flops each, the top's seven ``core_clk`` chains about 860 and its ``hclk``
chain 57. Each partition
has six chains, brought to top scan ports through the clamps. The top has seven
``core_clk`` chains and one ``hclk`` chain. Clock gates take their test enable
from ``scan_en``. Memory BIST covers all 24 macros, started and read through the
``BIST`` register.

The project's scan shift check (``make scan-part``, ``make scan-top``) shifts
zeros, ones and a random pattern through every chain of the final netlists,
with random bits in the sequencer's chain. On the routed layouts of this pass
all 6 chains of the partition and all 32 of the top pass.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a change of
function after tape-out can be made in metal alone. The spares stand in
clusters, and every cluster holds the same mix. Its kinds are taken from the
cells that the design's own logic uses most in the final netlists of release
1.3, so that a patch maps onto the same functions that synthesis chose:

=====================  =====  ======================================================
cell                   count  use in a patch
=====================  =====  ======================================================
``SDFHx1``             2      a new register, the scan flop that the design uses
``INVx1``              2      inversions, and a delay on a short hold path
``BUFx2``              1      a repeater on a long patch wire
``NAND2x1``            2      decodes and enables
``NOR2x1``             2      decodes and enables
``AND2x2``             1      the design's most used two-input gate
``AOI21x1``            1      a set or hold term with an enable
``OAI22x1``            1      a two-way select (the design has no mux cell)
``XOR2x2``             1      a compare or a toggle
``TIELOx1``            1      ties the inputs of the cluster
``TIEHIx1``            1      ties the inputs of the cluster
=====================  =====  ======================================================

Every spare is RVT, the flavour of every flop and of most of the logic. A
spare cannot later be swapped to LVT without changing the base layers, so a
patch on a path with little slack must be placed with that in mind.

The partition holds 12 clusters (180 cells, 1.5% of its placed cells) and the
top 33 (465 cells, 1.5%). Each partition instance carries its own 12, so the
die holds 1,185 spares, 132 of them flops. Flops are over a third of the
design's cells, but a fix mostly changes the logic in front of registers, so a
cluster holds two flops to ten gates. A register wider than a few bits needs
the flops of several clusters, and its fix is better made as a change of the
base layers. The sites follow the floorplan:

- in a partition, a grid of two columns by five rows over the logic between
  the west and east macro stacks, and one cluster in each stack's gap between
  the staging and reorder-buffer macros;
- in the top's band, two rows of nine, clear of the two lowest rows that hold
  the partitions' clamps;
- in the south strip, six clusters inside the strip's fence, beside the
  isolation clamps and port buffers, with the gates of the mix and no flop;
- in each channel between partitions, three clusters at a quarter, a half and
  three quarters of its height, with the gates of the mix and no flop.

The strip and the channels hold no spare flops. A clocked flop in a channel
takes a clock leaf buffer into the middle of the channel, where VDD comes only
along the channel's rails from the band and the strip, and flops in the strip
pull a branch of the tree down a channel. In the first build of release 1.4,
with flops in both, a leaf buffer in the middle of channel 1 dropped VDD by
2.29%, and in the second, with flops in the strip alone, a branch buffer there
dropped it by 1.70%, against the limit of 1.6% (sign-off of those builds).
The design has no register in the strip and two in the channels (release
1.3), so the tree reaches there for hardly any of its own sinks.

The pitch keeps every placed cell within about 25 um of the centre of a whole
cluster. A patch net of 25 um on M2 to M4 adds about 5 fF, which costs 32 to 34
ps at SS at the output of an x1 inverter, NAND2, NOR2 or OAI22 and about 15 ps
at an AND2x2 or BUFx2, so a spare NAND2x1 put in series 25 um away adds about
95 ps. A patch therefore suits logic with a clock period of slack, such as
the register block's control, and not the one-cycle paths of the release and
barrier logic. The region check (``make check-regions``) reports the largest
such distance for each level on the base layout, and fails above 25 um.

The partition's spares are on its VDD pin, which is VDDX at the top, so they
serve a fix inside the switched domain. The top's spares in the band, the strip
and the channels are on VDD, so an always-on fix, such as one beside the
isolation clamps in the strip, has always-on cells near it. A net from VDDX may
enter an always-on spare only through a clamp. A fix that changes the polarity
of a clamped signal replaces its clamp with a spare NAND2 or NOR2 of the
signal and the clamp enable, so that the clamped value stays defined, and the
power intent's isolation rules follow the change.

Each cluster has one ``TIELOx1`` and one ``TIEHIx1``. The low tie drives the
inputs of the inverters, the buffer, the NOR2, XOR2 and AOI21 gates and the
data, scan-in and scan-enable pins of the flops. The high tie drives the inputs
of the NAND2, AND2 and OAI22 gates. Outputs are left open. The gates, the ties
and the tie nets are dont-touch, so that design repair and the timing ECO
neither resize nor remove them. The flops are left free, because a dont-touch
flop stops the clock tree builder. The region check fails if a cluster has
lost a cell or holds another size. An ECO detaches from a tie net only the pins
that it uses, and the rest of the cluster stays tied and dont-touch. The
region check's distance is a figure of the base layout, and an ECO lists the
spares that it used.

The spare flops are clocked by ``core_clk`` from the start, as sinks of the
ungated tree that the tree builder balances. Each loads its tied 0 at the first
edge, so that no always-on flop stays unknown in the four-state simulation
through power-off and power-on, and an ECO that uses a flop moves no clock pin.
Their clock pins cost about 0.9 uW a flop at TT. A fix in the ``hclk`` domain
moves a spare flop's clock pin to a leaf of the ``hclk`` tree.

Spare flops are not in the scan chains. A flop that an ECO uses is either
stitched into a chain of its own clock by metal, between the two linked flops
of that chain nearest to it and never behind a synchronizer's first stage, or
listed as unscanned with the reason.

The flow inserts the spares in a stage of its own after global placement
(``3_3_place_spares``), before design repair and the clock tree. The stage
lays each cluster out row by row around its site, and detailed placement then
legalizes it with the rest of the cells, within the rows, taps and halos of the
floorplan. The strip's clusters join the strip's fence. The stage reads only the
floorplan's macros and partitions, so it is the same at every run.

Functional ECO
--------------

A change of function after tape-out is made in metal alone, on the spare cells
of the released layout. Release 1.5 was made this way. Release 1.6 carries its
change in the sources and lays the top out again, so the ECO's patch,
configuration and scripts run at release 1.5's commit (0b87d1c, tag ``v1.5``)
alone and are outside the build and CI. The method is kept below as it ran.

The frozen RTL and scripts stay as they are, so that
``make route-top`` rebuilds the base layout, and the change is a patch in
``eco/`` that make applies to a copy of the sources (``build/eco/tree``),
together with its test and interface text. The ECO has its own sign-off
configuration, ``signoff/tce_top_eco.toml``, written by
``scripts/eco_config.py`` from the top's and from ``eco/signoff.toml``. It
holds the same limits, names the copy's design description and the
synthesized new RTL as ``files.synth``, plants the old logic as a
``[[fault]]`` and keeps a ``[frozen]`` table against the base layout: the
ports, pins, pin order, outline, base layers and clock tree, and the wires
and vias of V7, M8, V8 and M9, which the ECO leaves alone. The ECO routes on
M2 to M7. Its M1 shapes stay as in the base (``make eco-masks``), but each of
its new V1 vias puts an M1 enclosure on a cell pin, which the frozen check
counts as a change of M1, so M1 is not in that list.

The patch is found by search where the search meets timing, and given by hand
where it does not, and the whole is proved. ``make eco-func`` synthesizes the
patched RTL as the base was synthesized, and ``scripts/eco_patch.py`` then
compares every register's data input, every output and every block input of
the base's final netlist with the new netlist, by simulation on random values
and then by proof with a SAT solver, with the registers as free inputs. The
rewires in ``eco/held_start.rewire`` are made first, each a pin of a base cell
moved to a small function of base nets and the new register. The script then
finds the points that still differ, and for each it rewires one pin of a base
cell near the point, or a group of pins that one net feeds, to a net of the new
netlist, taking the choice that needs the fewest new cells and after which
every point that the pin reaches equals the new netlist. The new cells are
built back to nets that the base already has, each proved equal. Synthesis
maps that patch onto the spare kinds, within the timing budgets that the
base's timing gives its ports, and the script places each cell on the nearest
free spare of its kind and proves the patched netlist equal to the new one at
every point. ``eco_spares.tcl`` then rewires the spares on the routed base,
routes only the changed nets and fails if a cell was added, removed, moved or
resized.

The rewires are given because the search alone missed setup. It takes its
logic from the new netlist's own nets, and for ``desc_ready`` it rebuilt the
whole busy term behind the engine-idle and decode signals on six x1 spares,
which missed setup at SS by 238 to 312 ps (runs, Release 1.5). The given
rewires keep every late signal on the base's own gates: the old start term (a
start write with the engine idle) stays in the base's busy-next gate, which
still feeds ``busy_q``, the walk and ``desc_ready`` as before, and the held
start joins each changed register's cone at a gate near its end, by one or two
spares, at an input whose signal arrives early. ``desc_ready``'s gate takes
``!start`` at its decode input, ``busy_q`` and the walk take the held start
that the idle engine now takes, and the done, fail and seen bits take their
new clear terms at their existing clear gates. The search then finds the rest:
the new register's next state and ``BIST.busy``'s read bit.

In release 1.5 the new flop (``held_q``) was listed as unscanned, not
stitched into a chain; from release 1.6 it is an ordinary scan flop.
A stitch by metal is possible (a spare flop's scan pins sit on its tie net),
but it changes a chain's length and puts a new hop of unknown hold margin in
shift mode, and that release did not try it. ``make scan-top`` counts spare
flops that an ECO has taken with their scan pins still tied apart, and passes
only with the listed number (0 from release 1.6, 1 in release 1.5's ECO).

RTL freeze
----------

The RTL is frozen at commit dc5f84e. After it, a change under ``rtl/`` needs a
reason from a report, a review or a failing test, given in its commit message.
Release 1.3 changed the partition's RTL after freeze for a reason from the
sign-off's power report. Release 1.2's partition drew 36.3 of its 49.7 mW
idle, and 36.6 of its 53.9 mW at peak, in its register files' clock pins,
which were clocked in every cycle whatever their enables held (runs
rel12-part-idle and rel12-part-peak). The register files' wrappers and four
pipeline banks gained clock gates (Clock gates). No port changed its
behaviour. A gated pipeline bank keeps its last value in a cycle without
valid data, in which it used to load data that nothing read.

The testbench covers 99.1% of the RTL's lines and 98.6% of its branches at the
top (run top-route-3), and CI holds coverage to 90% of each.
