Design review
=============

The plan was reviewed before the design work started, by reading it against the
requirements and working concrete cases through it. Each row gives the failing
case as it was found in the plan, the fix that the plan now carries, and the test
or run that shows the fix. Bench runs are named by their ``+test`` argument.

First review
------------

====  ========  ==============================================================  ==============================================================  ================================
id    severity  failing case                                                    fix                                                             covered by
====  ========  ==============================================================  ==============================================================  ================================
R1    serious   A 13 um north band held 3,510 um2 where about 3,240 um2 of      The north band and a west column hold the top's logic at 52%.   floorplan script, utilization
                top cells had to go (92%). The tracker's 3,200 scan flops       The channels and the south strip are sized by their wiring      by region in the floorplan check
                alone were 128% of the west half's share at 52%.                and clamps. The outline is derived again from synthesis.
R2    serious   With partition 0 flush on the west edge, more than 500 west     A west column of at most 10 um beside partition 0 takes the     pin placement script, pin sides
                pins had only the band's 13 um of M4 and M6 tracks (473).       AHB-Lite, descriptor, barrier, scan, power and reset pins on    in the floorplan check
                                                                                M4. The passing bus uses the band's ends on M6.
R3    serious   BF16 row 6 needs metadata bytes 48 to 55, held only by          The metadata sector format is defined by quarter, so each       ``golden``, ``modes``
                partition 3. With row-major indices three quarters of the       partition's indices and its metadata layout come from its own
                value sectors could not be expanded.                            quarter (interface, Metadata sector format).
R4    serious   In shift the clamp-enable and ``pwr_vddx_en`` flops take        ``scan_mode`` forces the clamps open, ``pwr_vddx_en`` high and  scan shift simulation with
                shifted bits, so the clamps zero the partitions' ``scan_out``   the partition reset from ``core_rst_n``. Mode ``shift`` holds   random bits in the sequencer's
                every other cycle and the VDDX request toggles.                 them by case analysis.                                          chain
R5    serious   In packed mode without swizzle ports 0 and 1 both write group   Valids are per bank. The four quarters of one sector never      ``modes``, ``stalls`` (bank
                0 each cycle, so a group-arbitrated shared memory halves the    write one bank, and the shared memory accepts any set of        disjointness check)
                packed rate.                                                    disjoint banks.
R6    serious   With one ready per port, a stall of port 0 left it a sector     One ``smem_ready`` serves all four ports, so the partitions     ``stalls``
                behind, and under the 128B swizzle ports 0 and 1 then wrote     advance in lockstep.
                the same banks on different rows. Commits of one cycle could
                belong to two barriers.
R7    serious   Power-off ended with ``pwr_vddx_en`` low. A power-on 60         Power-off ends when the synchronized power good falls.          ``power``
                cycles later saw a stale power good, released the clamps, and   Power-on is taken only from ``OFF``. Power good falling while
                the rail then collapsed under live traffic.                     on clamps at the third ``core_clk`` edge after the fall (the
                                                                                fourth if the synchronizer's first stage resolves late) and
                                                                                flags an error.
R8    serious   Barrier 5 covered two descriptors with a gap. It completed      A barrier is armed by the descriptor marked last for it, and    ``barriers``
                when the first tile committed, and again after the second.      completes when armed and committed equals expected.
R9    serious   After power-on a register bank behind a closed clock gate,      Every register that drives a partition or top output has a      ``resets``, four-state
                and output registers without reset, stayed unknown through      reset, clock-gate enables are forced open in reset, and         power-off and power-on
                the partition reset and reached the shared-memory ports.        ``scan_out`` is gated by ``scan_mode``.                         simulation of the netlist
R10   minor     The latency table mixed stages and edges, and two readings      The table counts clock edges. The write is at the port 11       ``latency``
                counted 12 cycles.                                              cycles after the return, with two spare.                        (``return_to_write_cycles``)
R11   minor     A tag is held about five cycles longer than the round trip,     The interface states the bound as the depth less the tag        ``workload``
                so 128 tags reach full rate only up to about 123 cycles. A      hold (123 cycles), the tag width is rounded up, and the depth   (``read_bytes_per_kcycle``)
                depth of 96 has no whole log2.                                  is narrowed to 96 to 128.
R12   minor     ``hresetn`` alone reset the request toggle but not the core     Each half of the handshake sees the other's synchronized        ``resets``
                side, which then saw a mismatch and wrote a register with no    reset. ``hresetn`` has a minimum length that covers the
                AHB transfer.                                                   handshake. AHB-Lite answers ERROR while the core is in reset.
====  ========  ==============================================================  ==============================================================  ================================

Second review
-------------

====  ========  ==============================================================  ==============================================================  ================================
id    severity  failing case                                                    fix                                                             covered by
====  ========  ==============================================================  ==============================================================  ================================
S1    serious   Engine 0 lowers ``pwr_vddx_en`` while engine 1 keeps the rail   ``pwr_vddx_good`` is an acknowledge for each engine. It falls   ``power`` (board keeps the rail
                on. Power good never falls, so engine 0 never reaches ``OFF``   within 512 cycles of this engine's ``pwr_vddx_en`` falling,     on)
                and can never power on again.                                   whether or not the rail is switched.
S2    serious   Descriptor B of a barrier's next use adds its bytes while the   Bytes are added and the barrier armed when a descriptor         ``barriers``
                current use is armed and in flight, so the current use never    leaves the queue. A descriptor whose barrier is armed and
                completes and the next completes early.                         incomplete waits at the head of the queue.
S3    serious   Power-off with a descriptor waiting in the queue behind         Drained means: queue and walk empty, no tag in use, every       ``power`` (power-off behind
                ``l2_req_ready`` low clamped the partitions before its tile     credit back and every released sector's commit counted. The     ``l2_req_ready`` low)
                was read. A commit still on its way north was clamped too.      clamps are asserted only then.
S4    serious   A core reset during power-off ended while a stale power good    The sequencer's reset state drives ``pwr_vddx_en`` low, and     ``resets`` (core reset during
                was still high, so the sequencer released the clamps before     the core reset's minimum length (1,024 cycles) covers the       power-off with a slow
                the rail went off.                                              board's acknowledge (512 cycles), so power good is current      acknowledge)
                                                                                when the reset ends.
S5    serious   The top's IR-drop analysis had no current for the four          Each partition's peak power, from its own sign-off on the       top sign-off ``ir`` (open until
                partitions, so VDDX carried almost nothing at the top.          BF16 workload, is entered as the partition's draw in the        the partition is routed)
                                                                                top's power settings, and the top's VDDX current is checked
                                                                                against the four partitions' sum.
S6    serious   After an unexpected loss of VDDX the plan had no exit. A        The sequencer enters ``LOST``: descriptors refused, no L2       ``power`` (power good falls
                power-off waited for lost sectors to drain and never ended.     request, clamps and partition reset asserted. Only a core       while on)
                                                                                reset leaves it.
====  ========  ==============================================================  ==============================================================  ================================

Changes from the first full pass
--------------------------------

The first layout of both levels to GDS and its sign-off (runs top-route-1 and
top-route-2) called for these changes to the plan. Each row gives the report
line or figure that showed the case.

====  ========  ==============================================================  ==============================================================  ================================
id    severity  failing case                                                    fix                                                             covered by
====  ========  ==============================================================  ==============================================================  ================================
L1    serious   At 52% the band was 22.95 um tall, and 1,276 nets had to cross  The west column is given to the band, beside partitions of      global route of the top (no
                it on 1,128 horizontal tracks (GRT-1285, overflow 6,589, 22     the signed-off shape, so the band is 26.46 um tall at 52%, and  gcell edge without a free
                shorts after routing).                                          the band's stacks from M5 to M8 keep two rows of cuts (review   track), top ``routing``,
                                                                                of the outline without the west column). Three earlier          top ``goals``
                                                                                attempts missed at global route (4,781, 2,718 and 384,618
                                                                                tracks over). The crossing buses in the RTL were not
                                                                                changed.
L2    serious   The stray-return check selected the pending bit of the          The lookup is made a cycle ahead from the port's tag, in the    top ``slack``, bench ``errors``
                captured tag through a 96-way select into the partitions'       pending bits' next value, by a decoded AND-OR in two steps,
                ``ret_valid`` (-173.8 ps).                                      and registered, so ``ret_valid`` is an AND of two registers.
                                                                                The latency stays 11 cycles.
L3    serious   One clamp register drove all 1,512 shared-memory clamps along   The sequencer keeps a copy of the clamp register for each       top ``slack``, bench ``power``
                the 240 um strip (-264 ps to ``smem3_data``).                   partition's shared-memory clamps, standing above them, with
                                                                                the same next state.
L4    serious   The M8 and M9 mesh carried VDD over the partitions, and the     Over the partitions M8 carries VDDX and VSS alone, with dense   top ``ir``,
                west column's VDD had no strap above M5 (VDDX 5.91%, then       M7 over each partition, and M9 follows the bumps, with two VDD  ``make flat-ir``
                VDD 9.50%).                                                     straps a bump column for the south strip. VDD takes the VDDX
                                                                                straps' part over the band and the west column.
L5    minor     A return-data clock gate of 128 registers was clocked 160 ps    Each quarter has four gates of 32 registers.                    top ``slack``
                before them, and its enable from the port missed its gating
                check (-42 ps).
====  ========  ==============================================================  ==============================================================  ================================

Review of the outline without the west column
---------------------------------------------

The third attempt at 52% gives the west column's logic and pins to the band,
keeps the signed-off partition and thins the band's grid. That change of the
plan was reviewed as the plan was, by a reviewer who had no part in it and
read the requirements and the changed plan, before it was laid out.

====  ========  ==============================================================  ==============================================================  ================================
id    severity  failing case                                                    fix                                                             covered by
====  ========  ==============================================================  ==============================================================  ================================
O1    serious   Centred on the narrower die, the bumps and the M9 pattern       The bump columns keep their places over the partitions: the     outline report (first bump
                moved 3.9 um east over the partitions. The grid study had       first stands 11.232 um into partition 0, and the outline        12.096 um), top ``ir``,
                measured that move (VSS 2.37% to 2.44% flat), and partition     script stops if a pad leaves the die.                           ``make flat-ir``, ``make bumps``
                3 lost a VSS strap beyond the core's edge.
O2    serious   The band gains 14% of horizontal tracks, but it now also        The plan states the measured result, not a prediction. The      global route of outline52-a3
                holds the column's cells. Tracks per um2 of the band's cells    outline without the column was adopted only once it routed      (73 tracks over, each edge
                (0.396) equal those of outline52-a1, which overflowed.          (outline52-a3).                                                 with free tracks), top
                                                                                                                                                ``routing``
O3    minor     The band's drop on the thinned grid was left until after        Measured on the routed layout by the sign-off and the flat      top ``ir``, ``make flat-ir``
                routing. The band's current density rises 1.4 times, and a      analysis.
                hand estimate put VSS at 1.3 to 1.7% against 1.6%.
O4    minor     Thinning the south strip's rail stacks gains no tracks and      Every other rail stack is removed only in the band; the strip   top ``ir`` (strip cells)
                costs drop where the worst top VSS cell already stood (1.62%).  keeps them. Its M5 to M8 stacks keep two cut rows, since the
                                                                                grid builder takes one setting a grid.
O5    minor     The outline accepted 52.7% with the signed-off partition,       The die is 0.432 um wider (232.416 x 145.26 um), which gives    outline report, floorplan check
                where one more x step gives 52.04%.                             52.0% with the same partition.
O6    minor     "The tracker and request unit take the west half" cannot hold   The plan gives each unit's span from its area at 52%.           ``scripts/band_cuts.py`` by unit
                once the column's units are also drawn to the west end.
====  ========  ==============================================================  ==============================================================  ================================

Review of the rows in the channels
----------------------------------

The plan's channels with a row piece at every height, the M5 pairs at a
partition's pitch and the scan chains in stripes were reviewed before the
release run, by reading the plan alone against the requirements.

====  ========  ==============================================================  ==============================================================  ================================
id    severity  failing case                                                    fix                                                             covered by
====  ========  ==============================================================  ==============================================================  ================================
C1    major     The plan said that row pieces shorter than 14 um get no taps,   The statement was wrong for this flow, which uses the kit's     top ``placement`` (taps within
                so each 2.16 um channel piece would have none, and a channel    tap cell as the end cap, so every piece has a tap at each end   12.42 um), 2,748 end caps in
                cell would break the 30 um rule along its wells.                (2,748 in all). The plan now gives the macros' real reason.     the tap step's log
C2    minor     Eleven pairs at 5.300 um are 0.02 um short of the partition     No fix. The pairs stand 0.02 and 0.04 um east of the middles    top ``grid``, top ``ir``,
                pitch, so the second and third channels' pairs stand off        of the second and third channels, still 1.1 um inside their     router markers 0
                their middles, and a strap off the M5 tracks costs a track.     row pieces, and the plan says so.
C3    minor     The stripe order ignores where a chain ends, flops outside the  The stitch already moves a synchronizer's first stage off a     top ``crossings``,
                band cost long links, and the plan did not define a column.     chain's end. The plan defines the columns and gives the cost    ``make scan-top``
                                                                                of the three flops in the channels (top-rows-4).
====  ========  ==============================================================  ==============================================================  ================================

Mutants that no port shows
--------------------------

Two mutants of the sign-off's default draw survive every bench run, and
neither changes a top output in any cycle. Each was simulated beside the
unmutated design on the same inputs, over all eleven bench runs from a start of
zeros and of ones, with every top output compared at both edges of both
clocks. No output differed. The rows give what each mutant changes inside and
why no port can show it.

====  ========  ==============================================================  ==============================================================  ================================
id    severity  failing case                                                    reason for no fix                                               covered by
====  ========  ==============================================================  ==============================================================  ================================
M1    none      Partition mutant 90 holds ``!has_read`` at 1 in the memory      The register file returns the old word when one word is read    side-by-side simulation of the
                test's write enable. Each read cycle of the four elements       and written in one cycle, and a stuck bit reads as its stuck    eleven runs (``registers``: the
                that read and write also writes its word, with the value that   value whatever was written. Every compare, ``bist_done``,       write enable differed in 13,824
                the next cycle writes.                                          ``bist_fail`` and the test's 1,282 cycles stay as they were.    cycles, 27 tests of 512 reads)
M2    none      Top mutant 95 holds the core reset term at 0 in the enable of   An entry is read only into the head register, when the head     side-by-side simulation of the
                tracker entry 51, so the entry keeps its context through a      moves onto it. A stale entry gets there only while its tag      eleven runs, also in four states
                core reset.                                                     waits for allocation, and the allocation writes the register    (``power``: head register
                                                                                before the tag can return, so ``rel_ctx`` never takes the       unknown in 15 cycles after the
                                                                                stale value. The reset clear keeps the head register, an        core reset, none unmutated)
                                                                                always-on flop, known in a four-state simulation.
====  ========  ==============================================================  ==============================================================  ================================

Review of the clock gates
-------------------------

The clock gating of release 1.3 was reviewed before the release run, by reading
the plan's changed sections against the requirements alone: the resets in
Clocks, resets and modes, Clock gates, the first paragraph of Clock trees and
the first four paragraphs of Power. Cell figures were recomputed from the kit's
Liberty files at SS. The fixes and the runs that cover each row were added
afterwards.

====  ========  ==============================================================  ==============================================================  ================================
id    severity  failing case                                                    fix                                                             covered by
====  ========  ==============================================================  ==============================================================  ================================
G1    major     At SS the ICGx8DC needs a rising enable 107 to 125 ps before    No change. The partition's constraints budget ``ret_*`` at 300  partition ``timing`` and top
                its clock edge, where the macro's ``ren_in`` and ``wen_in``     ps and ``rel_*`` at 400 ps, which the top meets, and the        ``timing`` at SS, flat timing
                need 50 ps, and its clock pin leads the macro's by its own      sign-off times each gate's enable as a clock gating check. The  (part-route-13, top-route-11)
                delay. Each enable must therefore arrive about 130 ps earlier   worst checks at SS are 61.3 ps for a write gate (``ret_valid``
                than in release 1.2, and ``ret_valid`` and ``rel_valid`` come   through its OR), 160.2 ps for a read gate, 277.7 ps for a side
                from the top.                                                   entry gate and 437.3 ps for a data gate. The plan now says so.
G2    major     The plan counts 2.0 and 1.4 mW a macro and also 1.345 pJ an     The plan now says that the sign-off counts both: the view's     partition ``power`` by group
                edge, which with every port enabled is 5.92 mW a macro. The     energy at every clock edge, and the specification's 2.0 or 1.4  (macro 46.2 mW at peak, of
                partition's draw of 54.057 mW then holds more than the          mW added to each macro. Release 1.2's partition drew 46.2 of    which 9.6 mW added)
                specification's count.                                          its 53.9 mW at peak in its macros by that count.
G3    minor     The drop readings in the plan were taken on release 1.2's       Measured again on the window. The top's VDD read 1.66% against  top ``ir`` (rel12-top-peak,
                whole-run mean, which holds 1,024 cycles of core reset, so the  1.6% on release 1.2's layout, a finding of that release. The    top-grid-12, top-route-11),
                windowed peak may be higher and take a rail past 1.6%.          grid now gives VDD a third M9 strap and four rows of cuts in    ``make flat-ir``
                                                                                every M5 to M8 stack (Power).
G4    minor     In the first cycle after VDDX returns no partition register     The plan now says that a register file may take a write at      ``make gl-power`` (no unknown
                has seen a reset edge, so the staging pointers and the          the first edge of the partition reset, into an entry that is    at a block output or always-on
                memory test's enable are unknown, and a gate can pass the       written again before it is read, as the ungated macros of       flop through power-off and
                first edge and write a random word.                             release 1.2 could. No enable is ANDed with the reset.           power-on)
G5    minor     Review row M1 has no fix only because the model returns the     No change in this release, in which the bench and the models    window trace (``make
                old word when one word is read and written in one cycle, which  stay as in release 1.2. The window trace counts such cycles in  power-windows``, no such cycle
                the wrapper no longer guarantees. A memory test with mutant     all eleven runs and found none, and the README lists mutant 90  in any run)
                90's fault would pass every bench run.                          as a weakness.
G6    minor     The idle window is bounded only by the power-up and the first   The window trace now ends an idle stretch where the memory      ``make power-windows``, idle
                descriptor, and the memory test, started over AHB-Lite, would   test runs (``BIST`` busy), and the crossing run's window holds  power by group (register files
                open every register file gate for 1,282 cycles.                 no test. The idle power confirms it: the partition's register   10.4 mW, 9.6 mW of it the
                                                                                files draw 10.4 mW there, 9.6 mW of it the added count.         added count)
====  ========  ==============================================================  ==============================================================  ================================

Review of the spare cells
-------------------------

The plan's section Spare cells was reviewed by reading it against the
requirements and the rest of the plan. The flow scripts, the RTL and the run
reports were not read, and nothing was laid out for the review. Cell figures
come from the kit's RVT Liberty files at SS (0.63 V, 100 C), TT and FF, with an
input slew of 40 ps where a delay is given, and from its LEF. The state of an
unclocked SDFHx1 was read from the kit's Verilog model, and its treatment in
timing from OpenSTA's setup check on a netlist of one tied spare. The fixes
and the runs that cover each row were added afterwards. The rows are numbered
SC, since the second review's rows are S1 to S6.

====  ========  ==============================================================  ==============================================================  ================================
id    severity  failing case                                                    fix                                                             covered by
====  ========  ==============================================================  ==============================================================  ================================
SC1   major     Each cluster holds one flop in 14 cells (7%), where flops are   Each band and partition cluster now holds two SDFHx1, so a      check-regions on part-route-15
                39% of the partition's cells (3,423 of 8,673) and 35% of the    partition has 24 spare flops and the top 36; the strip's and    and top-route-13: 24 and 36
                top's. A partition has 12 spare flops in all. A fix that adds   channels' clusters hold none, since clocking them broke the     spare flops
                a byte-wide register in the middle of a partition takes 8 of    VDD drop limit (plan, Spare cells). Four were not taken: a fix
                them, from three grid rows and both stack gaps up to about 35   mostly changes the logic in front of registers, and a register
                um away, and leaves 4 for every later fix. At the top, one      wider than a few bits is better made in the base layers, as
                more bit in the committed count of each of the 16 barriers      the plan now says.
                needs 16 of the band's 18 flops.
SC2   major     A used flop takes its clock from the nearest leaf net, gated    Taken. The spare stage connects every spare flop's clock to     clocks and slack of both levels
                or not. In a partition about 2,446 of the 3,423 flops (64 side  ``core_clk`` before the tree is built, so each is a sink of     and the flat clock report (top-
                entries of 24 and the 910 of the four pipeline banks) are       the ungated tree, balanced with the rest, and an ECO moves no   route-13)
                behind clock gates, so the nearest leaf is most often gated. A  clock pin. An hclk fix moves a spare flop's clock pin to the
                sticky error bit added in ``tce_stage`` and hung on a side      ``hclk`` tree, as the plan says.
                entry's leaf is clocked only when that entry is written, and
                never sees its reset, since the side entries' gates are not
                held open in reset. Its stub of up to 25 um and its pin put
                about 5.5 fF on a net sized without them, about one ICGx8DC
                clock pin (5.94 fF at TT), the load that took a leaf's edge to
                62.46 ps at TT in part-route-13.
SC3   major     The top's 33 spare flops are always-on flops with their clock   Taken, as in SC2: each spare flop loads its tied 0 at the       make gl-power on the release
                tied low. In the kit's model of SDFHx1 (a UDP without an        first edge. The power simulation's list of always-on flops      layouts, which also loses the
                initial value) a flop that never sees a rising clock edge       also had to learn that a flop with an open output lists no      partitions' tie cells with VDDX
                stays unknown, so the four-state simulation of the final        output pin.
                netlist through power-off and power-on shows 33 unknown
                always-on flops from start to end, which the requirements'
                done criterion forbids. OpenSTA's setup check also lists each
                spare's CLK as an unclocked register pin, 12 in a partition
                and 33 at the top.
SC4   minor     The plan puts a 25 um patch net at 5 fF and a few picoseconds   The plan now gives the cost from the Liberty and says that      open
                at SS. By the kit's SS Liberty, 5 fF more adds 32 to 34 ps at   spares suit paths with a period of slack, not the one-cycle
                the output of an INVx1, NAND2x1, NOR2x1 or OAI22x1, 15 ps at    release and barrier paths. Spare gates stay x1 in RVT, and no
                an AND2x2 or BUFx2 and 39 ps at the QN of SDFHx1. A spare       faster cluster was added near the release logic: open.
                NAND2x1 put in series 25 um from the logic adds about 95 ps
                (62 ps of its own into 6 fF and 33 ps on an x1 driver), four
                times the flat timing's setup margin of 23.5 ps at SS. In RVT
                it takes 62 ps where SLVT takes 43 ps, and the one-cycle paths
                of release and barrier counting have no faster spare.
SC5   minor     The plan puts always-on spares beside the clamps but gives no   Taken as a rule in the plan: a net from VDDX enters an always-  rule only, no ECO has used it
                rule for a net from VDDX. A fix that inverts a partition's      on spare only through a clamp, and a polarity change replaces
                commit report to ``tce_bar`` with a band INVx1 after its AND    the clamp with a NAND2 or NOR2 of the signal and the clamp
                clamp makes the clamped value 1, so with VDDX off the barrier   enable, with the power intent updated.
                unit counts a commit in every cycle, and the four-state
                simulation, which sees no unknown, passes. Put ahead of the
                clamp, the INVx1 is an always-on cell whose input floats while
                VDDX is off.
SC6   minor     A used flop becomes the last flop of the chain nearest to it,   Taken as a rule in the plan: a used flop joins a chain of its   rule only, no ECO has used it
                which can break two rules of Test. A fix in ``tce_ahb`` at the  own clock between the two linked flops nearest to it, never
                band's west end, where ``core_clk`` chains also run, can put    behind a synchronizer's first stage.
                an ``hclk`` flop on a ``core_clk`` chain. A fix that adds a
                synchronizer from two spares ends a chain on the
                synchronizer's first stage if that flop is the one stitched
                last.
SC7   minor     The region check measures distance to a whole cluster, but the  Taken in part. The plan says that the distance is a figure of   open for the check; release
                plan does not say what a used spare counts as. After an ECO     the base layout, that an ECO lists the spares that it used and  1.5's trials list their spares
                uses a cell of a strip cluster, the strip cells beside it are   detaches only the pins that it uses. The check does not yet     (runs/release_1_5.rst)
                about 39 um (six clusters along 232 um) from the next whole     measure distance kind by kind to unused spares.
                cluster, and the channels' clusters stand at least 28 um above
                the strip, so the ECO fails the 25 um limit that it keeps. If
                used cells count as present, the check reports clusters whose
                useful cells are gone. Nor does the plan say how an ECO frees
                a used spare's inputs from its dont-touch tie net.
====  ========  ==============================================================  ==============================================================  ================================

Review of the register handshake of release 1.6
-----------------------------------------------

Release 1.6 changed the resets of the register handshake (plan, Clocks, resets
and modes). The change was reviewed by reading the plan's section, the
interface's AHB-Lite port and Resets and the RTL of both halves against the
requirements, and by a random simulation of the two halves outside the
repository: random path delays of 1 to 909 ps on every crossing wire, a first
synchronizer stage that may take a change one edge late, an AHB-Lite master,
and checks that every OKAY was performed once with the right data, that no
access is phantom or repeated, and that every ERROR takes two cycles. It ran
about 1,900 seeds of 20 resets each, over clock ratios of 1:1 to 1:4 and slow
``hclk``. The rows below were found on the first two versions of the change
(a1352d9 and 20cd6e1); the fixes and the runs that cover each row were added
afterwards. On the fixed RTL the same simulation ran 150 random seeds, 60
seeds of the HS1 case, 60 of the HS3 case and 3 of the HS2 case with the new
minimum length, and none failed.

====  ========  ==============================================================  ==============================================================  ================================
id    severity  failing case                                                    fix                                                             covered by
====  ========  ==============================================================  ==============================================================  ================================
HS1   serious   ``hclk`` 930 ps, ``core_clk`` 910 ps. The slave's flag reaches  The slave sends a request only once the echo of its flag is     the review's simulation on the
                its synchronizer after 905 ps, the first request toggle after   high, so the core half has seen it first, whatever the skew.    fixed RTL: 0 of 60 seeds fail
                1 ps, both within the 909 ps bound. The flag's first stage      The first data phase after ``hresetn`` has a few wait states.   (4 of 60 of 20cd6e1 failed)
                resolves late, so the core half sees the request while it
                still takes the slave for reset and drops it, and the slave
                answers OKAY unperformed.
HS2   major     ``hclk`` at 5 MHz or slower. A core reset of 1,024 cycles ends  The core reset's minimum length is also 10 ``hclk`` cycles      the review's simulation at
                before the handshake has cleared (about 7 ``hclk`` and 5        (interface, Resets).                                            ``hclk`` of 200 ns: no fault with
                ``core_clk`` edges), so the core half repeats the last                                                                          core resets of 2,300 cycles, two
                request twice: a write that no transfer asked for.                                                                              phantom accesses with 1,024
HS3   major     ``hresetn`` falls again 2 to 5 edges after a release. The       The slave clears its crossing registers at its seventh edge in  the review's simulation on the
                slave's clear read an echo still low from the last reset and    reset, counted, not by the echo.                                fixed RTL: gaps of 1 to 12 edges,
                cleared its index and data while the core half was taking a                                                                     0 of 60 fail (gaps 2 to 5: 11 of
                request, so the core half read ``ID`` for ``L2ERR`` and then                                                                    12 of 20cd6e1 failed)
                made a phantom access.
HS4   minor     ``hresetn`` falls within the setup window of a data phase's     ``hresetn`` reaches none of the enables of the crossing         reasoning only; no simulation
                edge. The request toggle sees it high and the write data's      registers, so a request always leaves with its own data. A      models a metastable reset
                enable sees it low, so the core half writes this transfer's     request sent at the reset's first edge is performed or
                register with the last write's data.                            dropped whole, as the interface allows.
HS5   minor     Four-state start with ``hresetn`` alone: the toggles stayed     Already fixed by the clear of 20cd6e1, kept in the counted      ``make gl-reset-top`` and
                unknown and so did every request (a1352d9 only).                clear.                                                          ``make gl-power``
====  ========  ==============================================================  ==============================================================  ================================

No bench run covers HS1 or HS4, because both need wire delays or a metastable
reset that the zero-delay simulation of the bench does not have. The review's
simulation is not part of the repository.
