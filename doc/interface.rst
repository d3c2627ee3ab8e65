Rubirizi-TCE interface
======================

Rubirizi-TCE copies sparse and dense tiles from L2 into shared memory. You give it
tile descriptors on the west edge. It reads the tile from L2 in 64-byte sectors,
puts the returns back in issue order, expands or repacks each sector in its four
partitions and writes the result to eight shared-memory banks per partition. A
barrier unit reports when all bytes of a group of descriptors have been written.

This document gives every port and register of ``tce_top`` and of the hardened
partition ``tce_part``, with enough detail to verify the block from its pins.
Times are in ``core_clk`` cycles unless stated otherwise. A transfer on a
valid/ready port happens at a rising edge of its clock where both are high.

Sizes used below
----------------

========================  =======  ==================================================
name                      value    meaning
========================  =======  ==================================================
``TRACKER_DEPTH``         96       tags, tracker entries and reorder-buffer entries in use
tag width                 7        log2 of ``TRACKER_DEPTH``, rounded up
sector                    64 B     one L2 read, one tracker entry
quarter                   16 B     the part of a sector that one partition takes
row                       128 B    one shared-memory row, 32 banks of 4 bytes
bank group                8 banks  32 bytes, one partition port's width
staging depth             64       entries of the staging buffer in each partition
barriers                  16       ``bar_id`` 0 to 15
========================  =======  ==================================================

The reorder-buffer macros are 128 deep, so entries 96 to 127 are not used, and a
return whose tag is 96 or more is stray.

Normal operation
----------------

Descriptors
~~~~~~~~~~~

A descriptor is transferred on ``desc_valid`` and ``desc_ready``. Once
``desc_valid`` is high, the descriptor must stay unchanged until it is taken. The engine
holds up to four accepted descriptors in its queue and walks them one at a time,
in order of acceptance.

=====================  =====  ==========================================================
port                   width  meaning
=====================  =====  ==========================================================
``desc_valid``         1      a descriptor is offered
``desc_ready``         1      output; the engine takes it at this edge
``desc_src``           34     sector address of the first value sector
``desc_meta``          34     sector address of the first metadata sector (modes 1, 2)
``desc_len``           16     value bytes minus one (1 to 65,536 bytes)
``desc_mode``          2      0 dense copy, 1 2:4 expansion, 2 packed, 3 taken as 0
``desc_fmt``           1      0 FP8, 1 BF16 (modes 1 and 2)
``desc_swz``           2      swizzle of the value rows: 0 none, 1 32B, 2 64B, 3 128B
``desc_row``           10     shared-memory row of the first value sector
``desc_meta_row``      10     shared-memory row of the first metadata sector
``desc_bar``           4      barrier that counts this descriptor's bytes
``desc_bar_last``      1      this descriptor is the last of its barrier's current use
=====================  =====  ==========================================================

The tile has ``S = desc_len[15:6] + 1`` value sectors. In dense mode the last
value sector holds ``desc_len[5:0] + 1`` valid bytes. In modes 1 and 2
``desc_len[5:0]`` is ignored and every sector is whole.

``desc_ready`` is low while the queue is full, while the core reset or the
partition reset is asserted, while the partitions are not powered and clamped
open (power state ``ON``), during memory BIST, and from the cycle after a
power-off request is registered.

Sector walk
~~~~~~~~~~~

The request unit walks the descriptor at the head of the queue and issues one
L2 read a cycle. In dense mode it reads value sectors 0 to ``S - 1``. In modes 1
and 2 each metadata sector comes directly ahead of the value sectors that it
covers. A metadata sector covers ``K`` value sectors, with ``K = 8`` for BF16
and ``K = 4`` for FP8, so the order is::

    M0, V0 .. V(K-1), M1, VK .. V(2K-1), ...

The last metadata sector covers the remaining ``S mod K`` value sectors when
``S`` is not a multiple of ``K``. The tile reads ``S + ceil(S / K)`` sectors in
modes 1 and 2. A 2:4 BF16 128x64 tile has ``S = 128`` and reads 144 sectors.

Value sector ``k`` is read from address ``desc_src + k`` and metadata sector
``m`` from ``desc_meta + m``, both modulo 2^34.

L2 requests
~~~~~~~~~~~

===================  =====  ==========================================================
port                 width  meaning
===================  =====  ==========================================================
``l2_req_valid``     1      output; a read of one sector is offered
``l2_req_ready``     1      input; the L2 takes it at this edge
``l2_req_addr``      34     output; sector address (byte address divided by 64)
``l2_req_tag``       7      output; tag of the request
===================  =====  ==========================================================

Once ``l2_req_valid`` is high, the request and its tag stay unchanged until the
transfer. Behind the request on the port, one more request can wait in the
request unit, so while ``l2_req_ready`` is low the walk can finish a short
descriptor and take the next one from the queue before any of the first one's
requests is transferred. Up to seven accepted descriptors can then have no
request transferred: four in the queue, one in the walk, and two of one sector
each whose requests wait, one on the port and one behind it. Tags are allocated in order 0, 1, 2, ... modulo ``TRACKER_DEPTH``, so
the tags of consecutive requests differ by one. A tag is free again once its
sector has been released from the reorder buffer.

L2 returns
~~~~~~~~~~

===================  =====  ==========================================================
port                 width  meaning
===================  =====  ==========================================================
``l2_ret_valid``     1      a sector returns in this cycle; there is no ready
``l2_ret_tag``       7      tag of the request that it answers
``l2_ret_data``      512    sector data, byte ``i`` at bits ``[8i+7:8i]``
``l2_ret_error``     1      the L2 could not read the sector; data is not used
===================  =====  ==========================================================

Returns may come in any order, at most one a cycle. The return of a request must
not come earlier than the cycle after the request's transfer edge. The L2's
longest round trip is 512 cycles from transfer to return. Quarter ``q`` of the
data (bits ``[128q+127:128q]``) goes to partition ``q``.

A return whose tag is awaiting a return is always taken as that request's
return, so the L2 must never answer a request twice. A return whose tag is not
awaiting a return (never requested, already returned, or already released) is
dropped. It writes nothing, and sets ``ERROR.stray`` whatever ``l2_ret_error``
holds, and it counts in neither ``L2ERR`` nor ``ERROR.l2``.

Full rate
~~~~~~~~~

The round trip ``R`` of a request is the cycle of its return on the port less
the cycle of its transfer edge (at least 1). A tag is first offered on the
request port one cycle before its transfer when the port is ready, is released
three edges after its return, and can be offered again two cycles after that,
so one tag serves one request every ``R + 5`` cycles. The engine sustains one
sector a cycle while every round trip is at most ``TRACKER_DEPTH - 5`` = 91
cycles. Longer round trips lower the rate to ``TRACKER_DEPTH`` sectors every
``R + 5`` cycles.

Reorder and release
~~~~~~~~~~~~~~~~~~~

The top keeps one valid bit per tag, a head pointer and a staging credit count
for each partition. In every cycle in which the head tag's valid bit is set and
every partition has a credit, the head sector is released to all four
partitions, its valid bit is cleared and the head advances. Sectors are released
strictly in tag order, which is request order.

A return and a release of the same tag never fall in one cycle. The valid bit is
set at the edge after the return is registered, and the release reads the valid
bit as a register.

Expansion, packing and layout
-----------------------------

Every released sector becomes one write on each of the four shared-memory ports
in the same cycle. Quarter ``q`` of the sector is handled by partition ``q`` and
written by port ``smem<q>_``. Chunks are the 16-byte units of a row. Chunk ``c``
(0 to 7) is banks ``4c`` to ``4c + 3`` and lies in bank group ``c >> 1``.

Where sectors land
~~~~~~~~~~~~~~~~~~

=============================  ============================  =========  ============  ============
sector                         row                           bytes out  chunks        swizzle mask
=============================  ============================  =========  ============  ============
value ``k``, mode 1 (expand)   ``desc_row + k``              128        ``2q, 2q+1``  ``W``
value ``k``, modes 0 and 2     ``desc_row + (k >> 1)``       64         ``4h + q``    ``W``
metadata ``m``, modes 1 and 2  ``desc_meta_row + (m >> 1)``  64         ``4h + q``    7
=============================  ============================  =========  ============  ============

Here ``h`` is ``k & 1`` (or ``m & 1``), rows are modulo 1024, and ``W`` is 0, 1,
3 or 7 for ``desc_swz`` 0 to 3. A chunk ``c`` of row ``r`` is written at chunk
``c ^ (r & mask)``. Metadata always uses the 128-byte pattern, which is its own
layout: a column of chunks read over eight consecutive rows hits eight different
chunks.

Because the same mask applies to all four quarters of a sector, the four ports
never write one bank in one cycle. Two ports can select the same group with
disjoint bank valids (for example ports 0 and 1 in packed mode without swizzle).
Each port writes within one group, since its two chunks in mode 1 differ only
in bit 0 and its one chunk in the other modes stays in one group.

2:4 expansion
~~~~~~~~~~~~~

In mode 1 each value sector holds the two kept elements of each group of four
dense elements. Partition ``q`` takes compressed bytes ``16q`` to ``16q + 15``
and writes dense bytes ``32q`` to ``32q + 31`` of the row (before the swizzle).

========  ==============  ================  =========================================
format    element bytes   groups a quarter  index bits per value sector and quarter
========  ==============  ================  =========================================
FP8       1               8                 32
BF16      2               4                 16
========  ==============  ================  =========================================

Group ``g`` of the quarter has kept elements ``a = e[2g]`` and ``b = e[2g+1]``
(element ``e[i]`` at quarter bytes ``i * size`` onwards, little-endian) and a
four-bit index ``x``. Its dense output elements ``d[4g]`` to ``d[4g+3]`` are::

    d[4g + j] = b   if j == x[3:2]
              = a   else if j == x[1:0]
              = 0   otherwise

A well-formed index has ``x[1:0] < x[3:2]``. Where the two are equal, ``b``
wins.

In mode 2 the value and metadata sectors are written unchanged, 16 bytes a port.
In mode 0 the value sectors are written unchanged and there is no metadata.

Metadata sector format
~~~~~~~~~~~~~~~~~~~~~~

The metadata sector format is defined by quarter, so that every partition finds
its indices in its own quarter. Quarter ``q`` of metadata sector ``m`` holds the
indices of the groups that partition ``q`` expands, for each of the ``K`` value
sectors ``s = 0 .. K-1`` that the sector covers (value sector ``mK + s``).
Bits are numbered within the 128-bit quarter, bit ``8i + n`` being bit ``n`` of
quarter byte ``i``.

=======  ======================================  ==========================
format   index of group ``g``, value sector s    fields
=======  ======================================  ==========================
BF16     bits ``16s + 4g`` to ``16s + 4g + 3``   ``s`` 0 to 7, ``g`` 0 to 3
FP8      bits ``32s + 4g`` to ``32s + 4g + 3``   ``s`` 0 to 3, ``g`` 0 to 7
=======  ======================================  ==========================

Within a field, bits 1:0 are the position of ``a`` and bits 3:2 the position of
``b``. The metadata's layout in shared memory is the sector's quarters as given
here, placed by the metadata row of the table above.

Shared-memory ports
~~~~~~~~~~~~~~~~~~~

Each partition ``p`` has one write port ``smem<p>_`` below it, and one ready
serves all four.

=====================  =====  ==============================================================
port                   width  meaning
=====================  =====  ==============================================================
``smem<p>_valid``      8      output; bank ``b`` of the selected group is written
``smem<p>_group``      2      output; bank group, so bank ``8 * group + b`` of the row
``smem<p>_row``        80     output; row of bank ``b`` in bits ``[10b+9:10b]``
``smem<p>_data``       256    output; data of bank ``b`` in bits ``[32b+31:32b]``
``smem<p>_strb``       32     output; byte strobes, ``[4b+j]`` for byte ``j`` of bank ``b``
``smem_ready``         1      input; every port's write is taken at this edge
=====================  =====  ==============================================================

A beat is written at an edge where ``smem_ready`` is high. A beat is presented
until then, unchanged. All four ports present the four quarters of one sector in
the same cycles, so they advance together. A beat whose sector has no valid byte
on a port (an L2 error, or the tail of a short dense sector) shows no valid bank
on that port and still waits for ``smem_ready``. Banks without a valid carry row,
data and strobes of 0. Bytes without a strobe carry 0. The engine drives the same
row on every valid bank of a port. The shared memory must accept any set of
disjoint banks in one cycle.

In dense mode the strobes of the last sector mark its ``desc_len[5:0] + 1``
leading bytes. A bank is valid when any of its strobes is set.

Return to write latency
~~~~~~~~~~~~~~~~~~~~~~~

When a return is for the oldest tag not yet released, no earlier beat waits in
the partitions, every partition has a credit and ``smem_ready`` is high from the
return until its beats are written, its beats are on the shared-memory ports 11
cycles after the return is on the L2 return port. The specification's limit is
13.

Barriers
--------

=================  =====  ==========================================================
port               width  meaning
=================  =====  ==========================================================
``bar_valid``      1      output; one-cycle pulse, a barrier has completed
``bar_id``         4      output; which barrier
``bar_error``      1      output; some sector of this use returned an L2 error
=================  =====  ==========================================================

Each barrier ``b`` holds an expected byte count, a committed byte count (both 20
bits, modulo 2^20), an armed bit and an error bit.

When a descriptor leaves the queue to be walked, its shared-memory byte count is
added to ``expected[desc_bar]``, and if ``desc_bar_last`` is set the barrier is
armed. The byte count is ``desc_len + 1`` in mode 0, ``64 S + 64 ceil(S / K)``
in mode 2 and ``128 S + 64 ceil(S / K)`` in mode 1.

Each beat written to shared memory commits the bytes of its strobes on each of
the four ports, and an L2 error sector commits the bytes that it would have
written. The four ports' bytes of one beat are added to ``committed[b]`` of the
sector's barrier in one cycle. When the barrier is armed and the new committed
count equals the expected count, ``bar_valid`` pulses with that ``bar_id``, and
the expected and committed counts, the armed bit and the error bit are cleared.
``bar_valid`` is high in the cycle after the second edge that follows the edge
at which the beat was taken, and the barrier's counts, armed bit and error bit
are clear one edge later (``ARMED`` reads 1 in the completion cycle).

The compare uses the expected count and the armed bit as they stand before the
edge, so an addition or an arming in the cycle of a commit counts from the next
cycle on.

A descriptor whose barrier is armed and not complete waits at the head of the
queue, and the descriptors behind it wait too. It leaves the queue at the earliest
in the cycle after the completion. A barrier can therefore take the bytes of its
next use only once its current use has completed, and a descriptor never adds to
a barrier in the cycle in which it completes.

Software keeps each use of a barrier below 2^20 bytes.

Errors
------

An L2 return with ``l2_ret_error`` set is released in order like any other. Its
beats show no valid bank and no strobe, it commits its bytes, the barrier's
error bit is set, and ``L2ERR`` counts it. In mode 1 an error on a metadata
sector leaves the previous indices for the value sectors that it covers, as
given under the partition ports. They are still written, and the barrier
reports the error.

Passing bus
-----------

=====================  =====  =============================================
port                   width  meaning
=====================  =====  =============================================
``pass_in_valid``      1      valid of the texture block's bus
``pass_in_data``       256    data
``pass_out_valid``     1      the same, two ``core_clk`` cycles later
``pass_out_data``      256    the same, two ``core_clk`` cycles later
=====================  =====  =============================================

The bus has two register stages and no reset. It flows in the modes ``func``
and ``vddx_off`` and through every reset of the engine, with VDDX on or off.
Both stages are scan flops on the top's chains 24 to 30, so while ``scan_en`` is
1 they shift with those chains and ``pass_out_data`` carries chain data. Its
outputs are unknown until two cycles of ``core_clk`` after its inputs are known.

Registers
---------

The registers are reached over a 32-bit AHB-Lite slave on ``hclk``. Only word
accesses are defined (``ahb_hsize`` 2). A byte or halfword write writes the whole
word with the bus data, and a read returns the whole word. Addresses are taken
from ``ahb_haddr[11:0]``. Unused addresses read 0, ignore writes and answer
OKAY. Bits that the table does not list read 0 and ignore writes.

===========  ===========  ======  ============================================================
offset       name         access  fields
===========  ===========  ======  ============================================================
0x000        ``ID``       RO      ``[31:16]`` 0x7CE0, ``[15:0]`` ``TRACKER_DEPTH``
0x004        ``CTRL``     RW      ``[0]`` ``vddx_on``, reset 1: the wanted power state
0x008        ``STATUS``   RO      ``[2:0]`` power state, ``[3]`` idle, ``[15:8]`` tags in use
0x00C        ``ERROR``    RW1C    ``[0]`` ``vddx_lost``, ``[1]`` ``l2``, ``[2]`` ``stray``
0x010        ``L2ERR``    RO      ``[15:0]`` L2 error returns, saturating
0x014        ``BIST``     RW      ``[0]`` start (write 1, reads 0), ``[1]`` busy, ``[2]`` done,
                                  ``[7:4]`` fail of partitions 0 to 3
0x018        ``ARMED``    RO      ``[15:0]`` armed bit of each barrier
0x01C        ``SECTORS``  RO      ``[31:0]`` sectors released, modulo 2^32
===========  ===========  ======  ============================================================

``STATUS.idle`` is the drained condition of the power-off sequence.
``STATUS`` tags in use counts tags from their allocation until they can be
allocated again, one cycle before they can be offered. While ``l2_req_ready`` is
low the request unit allocates one more tag for the request that waits behind
the one on the port, so with a request on the port, one waiting behind it and
none transferred the count is 2. Power state codes are 0 ``OFF_WAIT``, 1 ``OFF``, 2 ``UP_WAIT``, 3 ``UP_RESET``, 4 ``ON``,
5 ``DRAIN``, 6 ``DOWN_WAIT``, 7 ``LOST``.

A write of 1 to an ``ERROR`` bit in the same cycle in which the hardware sets it
leaves the bit set.

A write of 1 to ``BIST.start`` in power state ``ON``, while no test runs and no
start is held, is a start. With the engine idle (``STATUS.idle``) the test is
started at the edge that registers the write. With the engine busy the start
is held, so that you can write it without first stopping the descriptor
source. Either way ``BIST.busy`` is set, ``desc_ready`` falls, and
``BIST.done`` and the fail bits are cleared at that edge. A descriptor
transferred at the same edge is accepted. A held start keeps ``BIST.busy`` at
1 and ``desc_ready`` low, the descriptors already accepted finish, and the test
is started at the edge that ends the first cycle in which the engine is idle
with the power state ``ON``. ``BIST.busy`` then stays 1 until the test ends, as for a start taken
at once. If the power state leaves ``ON`` while a start is held, for example
after a power-off request, the start is dropped at the edge that ends the
first cycle in another power state:
``BIST.busy`` falls, ``BIST.done`` stays 0, and no test runs. A write of 1 to
``BIST.start`` in any other power state, while a test runs or while a start is
held, is ignored. No L2 request of a descriptor accepted at or after the edge
at which the test is started is offered until the test has ended.

AHB-Lite port
~~~~~~~~~~~~~

===================  =====  ==================================================
port                 width  meaning
===================  =====  ==================================================
``ahb_hsel``         1      slave select
``ahb_haddr``        32     address
``ahb_htrans``       2      transfer type; NONSEQ and SEQ start a transfer
``ahb_hwrite``       1      write
``ahb_hsize``        3      size
``ahb_hburst``       3      burst; not used
``ahb_hprot``        4      protection; not used
``ahb_hmastlock``    1      locked transfer; not used
``ahb_hwdata``       32     write data, in the data phase
``ahb_hready``       1      input; the previous transfer has ended
``ahb_hreadyout``    1      output; this slave's transfer ends
``ahb_hrdata``       32     output; read data
``ahb_hresp``        1      output; 1 ERROR, 0 OKAY
===================  =====  ==================================================

``hclk`` may have any phase and any frequency up to that of ``core_clk``.
Every register access crosses to ``core_clk`` by a handshake and back, so the
data phase has wait states (about 3 ``hclk`` and 3 ``core_clk`` cycles). While
the core side is in reset, every transfer gets the two-cycle ERROR response and
writes nothing. The core side registers a write at one ``core_clk`` edge. An AHB
write and a hardware update of the same register field in that cycle resolve as
the register table says.

Power and the switched domain
-----------------------------

The partitions are on VDDX, which the board switches. The top is on VDD.

=====================  =====  ================================================================
port                   width  meaning
=====================  =====  ================================================================
``pwr_vddx_en``        1      output; the engine wants VDDX on
``pwr_vddx_good``      1      input, asynchronous; the board's acknowledge for this engine
=====================  =====  ================================================================

The board's side of the handshake is an acknowledge for each engine. After
``pwr_vddx_en`` falls, ``pwr_vddx_good`` falls within 512 ``core_clk`` cycles,
whether or not the rail is actually switched off (other engines may keep it on).
After ``pwr_vddx_en`` rises, ``pwr_vddx_good`` rises once VDDX is on and stable.
The board never removes VDDX while ``pwr_vddx_good`` is high, and keeps it on
for at least five ``core_clk`` cycles after lowering it: two for the
synchronizer, one for a first stage that resolves late, one for the clamp
register and one for the clamps' delay. A fall of ``pwr_vddx_good`` while
``pwr_vddx_en`` is high is a loss of the rail.

=============  ============  =======  ========  ================================================
state          clamps        reset    en        leaves when
=============  ============  =======  ========  ================================================
``OFF_WAIT``   clamped       on       0         synchronized good is low: to ``OFF``
``OFF``        clamped       on       0         ``CTRL.vddx_on`` is 1: to ``UP_WAIT``
``UP_WAIT``    clamped       on       1         synchronized good is high: to ``UP_RESET``
``UP_RESET``   clamped       on       1         after 16 cycles: to ``ON``
``ON``         open          off      1         ``CTRL.vddx_on`` is 0: to ``DRAIN``
``DRAIN``      open          off      1         idle: to ``DOWN_WAIT``
``DOWN_WAIT``  clamped       on       0         synchronized good is low: to ``OFF``
``LOST``       clamped       on       0         core reset only
=============  ============  =======  ========  ================================================

The sequencer resets to ``OFF_WAIT``. With ``CTRL.vddx_on`` at its reset value
of 1 it then powers up without software. Power-on is taken only from ``OFF``.
The sequencer reads ``CTRL.vddx_on`` only in ``OFF`` and ``ON``, so a 0 written
during power-up counts only if it still stands when ``ON`` is reached. A
power-on request during power-off (``CTRL.vddx_on`` written back to 1) lets the
power-off finish, and the engine then powers up again.

The engine is idle (drained) when the descriptor queue and the sector walk are
empty, no tag is in use, every partition holds all 64 staging credits, and every
released sector's commit has been counted by the barrier unit. The clamps are
asserted only then.

A power-off request (``CTRL.vddx_on`` written to 0) refuses descriptors from the
cycle after it is registered on the core side. A descriptor transferred at that
edge or earlier is accepted and drained.

If synchronized ``pwr_vddx_good`` falls in ``UP_RESET``, ``ON`` or ``DRAIN``,
the clamps and the partition reset are asserted in the next cycle, ``pwr_vddx_en``
falls and the sequencer enters ``LOST``, and ``ERROR.vddx_lost`` is set one
cycle later. There it
refuses descriptors and offers no new L2 request. A request already offered when
the sequencer enters ``LOST`` stays offered until it is transferred, as the
request port's rule requires. Sectors in flight are lost and
their barriers do not complete. Only a core reset leaves ``LOST``.

While the clamps are asserted every partition output reads 0 at the top, except
the partition's ``BIST`` fail bit, which reads 1. The shared-memory ports are
idle, no commit or credit arrives, and a clamped partition reports a failed
memory test. A test that the clamps end reads ``BIST.done`` 1 and every fail
bit 1 until the next start, also once the partitions are powered again.

Resets
------

All registers have synchronous resets. ``core_rst_n`` is synchronized in
``core_clk``: it takes effect at the third ``core_clk`` edge after it falls, and
the reset ends at the third edge after it rises. AHB-Lite releases ``hresetn``
synchronously to ``hclk``, and the slave takes it without a synchronizer: the
reset takes effect at the first ``hclk`` edge at which ``hresetn`` is low, and
the slave takes an address phase at the first ``hclk`` edge at which
``hresetn`` is high. The slave sends a register request to the core side only
once its own release has crossed to ``core_clk`` through two stages and that
side's view has come back through two ``hclk`` stages, so a transfer taken at
the first edge at which ``hresetn`` is high ends (``ahb_hreadyout`` high at an
edge) at the seventh ``hclk`` edge after that edge at the earliest.
``hresetn`` may fall at any time.

==============================  ===============================  ==================================
reset                           minimum length                   covers
==============================  ===============================  ==================================
``core_rst_n``                  1,024 ``core_clk`` cycles and    the L2's longest round trip (512),
                                10 ``hclk`` cycles               the board's acknowledge (512) and
                                                                 the register handshake
``hresetn``                     16 ``hclk`` cycles               the register handshake round trip
partition reset (sequencer)     16 ``core_clk`` cycles           the partition's pipeline
==============================  ===============================  ==================================

``core_rst_n`` alone resets the whole ``core_clk`` domain: the queue, walker,
tracker, reorder control, barriers, registers and the sequencer. The sequencer's
reset state drives ``pwr_vddx_en`` low, asserts the clamps and the partition
reset, so a core reset power-cycles the partitions, and ``pwr_vddx_good`` is
current when the reset ends. Returns that arrive during the reset are dropped
(the minimum length lets all of them arrive). While the core side is in reset,
``desc_ready`` and ``l2_req_valid`` are low, ``bar_valid`` is low, and AHB-Lite
answers ERROR until the release of ``core_rst_n`` has passed its ``hclk``
synchronizer, two or three ``hclk`` edges after it rises. The passing bus keeps
flowing.

``hresetn`` alone resets the AHB-Lite slave. The core half of the register
handshake learns of it through a synchronizer and drops a request that it has
not taken. A register write whose data phase ``hresetn`` cuts is either
performed or lost; the order is free. Core
registers keep their values. During ``hresetn`` ``ahb_hreadyout`` is high and
no transfer is taken.

The partition reset is asserted by the sequencer in every state but ``ON`` and
``DRAIN``. It clears the partition's pipeline and staging buffer, and the top
then counts 64 credits for each partition again.

In the first cycle after any reset ends, the ports behind it take transfers as in
normal operation.

Test
----

=================  =====  ==============================================================
port               width  meaning
=================  =====  ==============================================================
``scan_en``        1      shift enable, also the test enable of every clock gate
``scan_mode``      1      test mode; forces the sequencer's outputs, gates ``scan_out``
``scan_in``        32     chain inputs
``scan_out``       32     chain outputs, 0 while ``scan_mode`` is 0
=================  =====  ==============================================================

Chains 0 to 23 are the partitions' (six for each, partition ``p`` on chains
``6p`` to ``6p + 5``), chains 24 to 30 the top's ``core_clk`` registers and chain
31 its ``hclk`` registers. While ``scan_mode`` is 1 the clamps are open,
``pwr_vddx_en`` is high and the partition reset follows the synchronized
``core_rst_n``. The synchronizer's flops are on a chain, so during shift the
partition reset carries shifted bits, which does no harm because every scan flop
takes its scan input while ``scan_en`` is 1. Scan needs VDDX on.

Partition ports
---------------

``tce_part`` is placed four times. Its partition number comes on ``part_id``.

=====================  =====  ===  ========================================================
port                   width  dir  meaning
=====================  =====  ===  ========================================================
``core_clk``           1      in   clock
``rst_n``              1      in   partition reset from the sequencer, synchronous, low
``part_id``            2      in   partition number, tied at the top
``ret_valid``          1      in   write the reorder-buffer entry ``ret_tag``
``ret_tag``            7      in   reorder-buffer address
``ret_data``           128    in   this partition's quarter
``rel_valid``          1      in   release of one sector
``rel_tag``            7      in   its reorder-buffer address
``rel_err``            1      in   the sector returned an L2 error
``rel_ctx``            30     in   the sector's context (below)
``smem_ready``         1      in   the common shared-memory ready
``smem_valid`` ...     378    out  the shared-memory port, as ``smem<p>_`` above
``cmt_valid``          1      out  a beat was written (or consumed) at the last edge
``cmt_bar``            4      out  its barrier
``cmt_bytes``          6      out  its committed bytes on this port, 0 to 32
``cmt_err``            1      out  it was an L2 error sector
``crd_valid``          1      out  one staging credit returns
``bist_start``         1      in   start a March test of the six macros
``bist_done``          1      out  the test has ended
``bist_fail``          1      out  some macro failed
``scan_en``            1      in   shift enable
``scan_mode``          1      in   test mode
``scan_in``            6      in   chain inputs
``scan_out``           6      out  chain outputs
=====================  =====  ===  ========================================================

The release context ``rel_ctx``:

=========  =====  ==================================================================
bits       name   meaning
=========  =====  ==================================================================
[0]        kind   1 metadata sector, 0 value sector
[1]        fmt    0 FP8, 1 BF16
[3:2]      mode   0 dense, 1 expand, 2 packed
[5:4]      swz    swizzle of value rows
[15:6]     row    shared-memory row
[16]       half   chunk half ``h`` in modes 0 and 2 and for metadata
[19:17]    slot   value sector's place ``s`` within its metadata sector (mode 1)
[23:20]    bar    barrier
[29:24]    last   valid bytes of the sector minus one (63 but for a short dense sector)
=========  =====  ==================================================================

A beat of one sector leaves every partition in the same cycle. A staging entry
is freed, and ``crd_valid`` pulses, when it is read from the staging macro into
the port's holding stages, so up to 67 sectors can be inside a partition: 64
staged, one in the macro's output, one in a skid register behind it and one on
the port. ``cmt_valid`` pulses in
the cycle after a beat was taken by ``smem_ready``, and ``cmt_bar``,
``cmt_bytes`` and ``cmt_err`` read 0 while it is low. While no beat is on the
port every ``smem_`` output is 0. A beat with no valid bank shows its computed
group.

``bist_start`` is a one-cycle pulse. ``bist_done`` rises when the test ends and
stays high until the next start or reset, and ``bist_fail`` is cleared at the
start. The top sends no return or release while a test runs.

Memory test
~~~~~~~~~~~

The test is March C- over word addresses 0 to 127, with the six macros tested
side by side. Its elements are, in order: ascending write 0; ascending read 0,
write 1; ascending read 1, write 0; descending read 0, write 1; descending read
1, write 0; descending read 0. A read and the write of the same word take two
cycles, and an element with only reads or only writes takes one cycle a word.
Data are all zeros or all ones in every bit of a word. The 64x64 staging macros
take part at addresses 0 to 63 only, in the same cycles as the reorder-buffer
macros, so the test is as long for both macro sizes.

=====================  ========  =================  ======
element                 words    cycles a word      cycles
=====================  ========  =================  ======
up write 0              128      1                  128
up read 0, write 1      128      2                  256
up read 1, write 0      128      2                  256
down read 0, write 1    128      2                  256
down read 1, write 0    128      2                  256
down read 0             128      1                  128
last compare            \-       \-                 2
total                                               1,282
=====================  ========  =================  ======

``bist_done`` is first read high 1,282 cycles after the edge that samples
``bist_start`` high, and ``bist_fail`` is final in the same cycle. At the top,
``BIST.busy`` is set and ``desc_ready`` falls at the edge that takes the start,
the start reaches the partitions one cycle later, and the test ends when the
last partition's ``bist_done`` rises, so with the engine idle ``desc_ready``
stays low for exactly 1,284 cycles. A held start is taken at the edge that
ends the first cycle in which the engine is idle, and ``desc_ready``, low since
the edge that held the start, rises 1,284 cycles after the edge that takes it.
``bist_start`` is sent once for each test that is started, and never for a
held start that is dropped.

Only mode 1 metadata sectors are loaded into the metadata buffer, which keeps
the loaded quarter's 128 bits, and each value sector reads them in its own
format. In mode 1 a metadata sector that returned an L2 error is not loaded into
the metadata buffer, so the value sectors that it covers use the previous indices.
The partition reset clears the buffer, so until the first metadata sector is
loaded after it every index is 0.
