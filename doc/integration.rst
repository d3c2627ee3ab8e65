Rubirizi-TCE integration notes
==============================

Rubirizi-TCE is the sparse tile copy engine of one GPU shader core. It reads
FP8 and BF16 tiles from L2 in 64-byte sectors, puts the returns back in request
order, expands 2:4 sparse data or keeps it packed, and writes 32 bytes a cycle
per partition into shared memory. You place it as one hard block, ``tce_top``,
which contains four copies of the hardened partition ``tce_part`` (``u_part0``
to ``u_part3`` from west to east, all in orientation N). The top is always on,
on VDD. The partitions are on VDDX, which the board switches off for dense-only
work. The kit is ASAP7, and the block is timed for ``core_clk`` at 1.1 GHz at
the slow corner (SS, 0.63 V, 100 C) and for ``hclk`` at 550 MHz.

The ports, registers and their rules are specified in the Rubirizi-TCE
interface document, and the structure in the plan. These notes give the
figures of release 1.6, whose record run laid out the partition as
part-route-18 and the top as top-route-17 (see Release 1.6). Both levels are
signed off, and every project check of ``make signoff`` passes.

Pins and edges
--------------

The die is a 1.6:1 rectangle of 232.416 x 145.26 um (33,761 um2), wider than
tall. The four partitions, each 55.296 x 113.40 um, stand in one row along the
south edge, partition 0 against the west side of the core and the others
3.024 um apart. An always-on band 26.46 um tall runs along the north edge, and
a strip 3.24 um tall below the partitions holds the shared-memory clamps and
port buffers (the plan, Floorplan). The band and the strip hold all of the
top's logic, and there is no column beside partition 0. These are the figures
of the release outline, with the band at 52% starting utilization, as laid
out in top-route-17. Each 3.024 um channel holds a row piece with a tap at
each end at every height and a few buffers on the top's VDD.
The pin placement finds the partitions' pins by query and stands the return
quarters and the shared-memory ports straight above and below them, so every
group below keeps its edge and layer on a new outline while its coordinates
move with it.

================================================================  =====  ================================================  =====
ports                                                             pins   edge and place                                    layer
================================================================  =====  ================================================  =====
``l2_ret_data``                                                   512    north, quarter q above partition q                M5
``l2_req_*``                                                      43     north, west of the first return quarter           M5
``l2_ret_valid``, ``l2_ret_tag``, ``l2_ret_error``                9      north, between return quarters 0 and 1            M5
``core_clk``                                                      1      north, at the centre                              M7
``smem<p>_*``                                                     1,512  south, below the port of partition p              M5
``smem_ready``                                                    1      south, in the channel between partitions 1 and 2  M5
``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``             66     west end of the band                              M4
``pwr_vddx_en``, ``pwr_vddx_good``                                2      west end of the band                              M4
``core_rst_n``, ``hresetn``, ``hclk``                             3      west end of the band                              M4
``ahb_*``                                                         114    west end of the band                              M4
``bar_*``                                                         6      west end of the band                              M4
``desc_*``                                                        116    west end of the band                              M4
``pass_in_*``                                                     257    west end of the band                              M6
``pass_out_*``                                                    257    east end of the band                              M6
================================================================  =====  ================================================  =====

The west groups are spread over the height of the band in the order of the
table, from south to north, on 307 of the edge's 531 M4 tracks. The passing bus spans the height of the
band at both ends. The supply pins of VDD, VDDX and VSS are the top's M9
straps. The top's signals route on M2 to M7, and its grid uses M1, M2, M5 and
M7 to M9, so keep your own wires off the block's area.

Inside the block each partition has its ports to the top on its north edge on
M5, with ``core_clk`` at the centre, and its shared-memory port and
``smem_ready`` on its south edge on M5. Its signals route on M1 to M6, and its
grid ends on M6, whose straps are its supply pins.

Port timing
~~~~~~~~~~~

Each figure is the time that the outside of the block may take, given as the
maximum input or output delay against the mean clock arrival at the top's
registers. Minimum delays are 0. The constraints take every input as driven by a
``BUFx2_ASAP7_75t_R`` and every output as driving 4 fF. The sign-off holds
every port register's clock within 45.45 ps of that mean in ``func`` and
``vddx_off``, and the farthest (a return data register of ``u_rob``) is 8.4
ps late at SS in top-route-17.

========================================  ==========  ==================  ==================
ports                                     clock       input (ps)          output (ps)
========================================  ==========  ==================  ==================
``l2_ret_*``                              core_clk    500                 none
``l2_req_*``                              core_clk    450                 450
``desc_*``                                core_clk    360                 360
``bar_*``                                 core_clk    none                360
``smem<p>_*``, ``smem_ready``             core_clk    410                 410
``pass_in_*``, ``pass_out_*``             core_clk    450                 450
``ahb_*``                                 hclk        820                 820
``scan_in``, ``scan_out`` 0 to 30         core_clk    40% of the period   40% of the period
``scan_in``, ``scan_out`` 31              hclk        40% of the period   40% of the period
========================================  ==========  ==================  ==================

``core_rst_n`` and ``pwr_vddx_good`` are asynchronous. Their wires from the
port to the first synchronizer stage are bounded to 909 ps, and hold is not
checked on them. AHB-Lite releases ``hresetn`` synchronously to ``hclk``, so it
has the AHB-Lite budget of 820 ps and drives the slave's registers without a
synchronizer. The path from the sequencer's register to
``pwr_vddx_en`` is bounded to 909 ps in the same way, because the board samples
it on its own time. Inside the block every path between ``hclk`` and
``core_clk`` is bounded by one ``core_clk`` period, with hold cut, and no clock
groups are declared.

Against these budgets, the flat timing of both final netlists (``make
flat-timing`` on top-route-17 and part-route-18) leaves +7.8 ps of setup on
the paths from the inputs and +54.1 ps on those to the outputs at SS in
``func``. Hold on the same paths is +10.1 ps and +20.3 ps at FF.

Supplies and bumps
------------------

=======  ===============================================  ===================  ===========================================
supply   feeds                                            switched             grid at the top
=======  ===============================================  ===================  ===========================================
VDD      every cell of the top, the clamps and the        never                M8 and M9 over the band, M8 over the
         passing bus included                                                  south strip, and two M9 straps a bump
                                                                               column across the partitions to the
                                                                               strip
VDDX     the four partitions                              by the board         M8 and M9 over the partitions' row, dense
                                                                               M7 over each partition to its M6 pins
VSS      both levels                                      never                M8 and M9 over the whole die
=======  ===============================================  ===================  ===========================================

There is no power switch on the die, because the board switches VDDX, and
there are no level shifters, because VDD and VDDX are at the same voltage. The
partition's own supply pin is named VDD, and the top joins it to VDDX. The
clamps are library AND and OR cells in the top's always-on rows, on every
partition output. The strap widths and pitches are in the layout flow notes
(Power grid, and Top).

The top's IR-drop analysis takes its sources from bumps on a 50 um grid of
five columns and three rows. The columns stand at x 12.096 um (11.232 um east
of partition 0's west side) and every 50 um east of it, to 212.096 um. Two
rows stand over the partitions, at y 35.91 and 85.91 um, and one in the band,
at y 135.91 um. Over the partitions VDDX and VSS
alternate along each row and column, starting with VDDX at the south-west
bump. In the band's row the first, middle and last bumps are VDD and the two
between VSS, so VDDX has five bumps, VSS seven and VDD three. The top's
M9 straps follow this plan: in each bump column the five straps under the
16 um pad carry the pad's net. Each bump feeds every M9 strap under its pad,
at its centre row and 6 um above and below. ``make bumps`` writes these
sources from the grid and prints every bump with its position and net, and
``make signoff`` fails when the sources no longer match the grid or a pad
covers a strap of another net. Your package must put its bumps at these
positions, or the top's IR analysis must be run again on yours.

Peak power is BF16 expansion of random data at the full read rate, measured
on a window of the bench's workload run (1,367.591 to 3,723.719 ns, the 2,592
cycles over which the bench measures the read rate). Idle power is measured
on the ``crossing`` run after its power-up (969.449 to 4,224.578 ns, 3,581
cycles), with both clocks running, VDDX on and no descriptor held. The power
of the register files rests on their Liberty, 1.345 pJ at every edge of an
enabled clock pin, with 2.0 mW added for each 128x64 register file and 1.4 mW
for each 64x64, so every power and IR-drop figure is an estimate. Budget these
draws:

=============================================  ==============  =====================================
draw                                           figure          source
=============================================  ==============  =====================================
one partition at peak, on VDDX                 54.16 mW        partition sign-off, part-route-18
one partition idle, on VDDX                    12.44 mW        ``make power-idle``, part-route-18
whole engine at peak, at TT                    229.0 mW        top sign-off, top-route-17
whole engine idle, at TT                       56.7 mW         ``make power-idle``, top-route-17
=============================================  ==============  =====================================

Each register file's read and write clocks stop in every cycle in which its
port is not enabled, so the engine draws about a quarter of its peak with no
work. At peak every port is enabled in every cycle, and the gates save
nothing there. The top's timing views of the partitions hold no power, so the
top's analysis enters the partition's peak, measured on the same window, as
its draw (54.16 mW). The specification allows a static drop of 3% at 1.25
times peak power, which is 2.4% at peak, divided into 1.6% at the top and 0.8%
in a partition. Each level's sign-off measures its own drop, and ``make
flat-ir`` solves the whole die flat, with every rail fed at its bumps. The
drops at peak power in the release run are:

=======  =================================  ==================  ======================================
rail     partition, sign-off                top, sign-off       whole die, ``make flat-ir``
         (part-route-18)                    (top-route-17)      (top-route-17)
=======  =================================  ==================  ======================================
VDD      none                               1.33%               1.33% (1.66% at 1.25 x peak)
VDDX     0.64% (on the partition's VDD)     1.53%               1.93% (2.42% at 1.25 x peak)
VSS      0.63%                              1.52%               2.33% (2.91% at 1.25 x peak)
limit    0.8%                               1.6%                2.4% (3% at 1.25 x peak)
=======  =================================  ==================  ======================================

Release 1.2 had signed off its drop on the mean power over the whole workload
run. On the window its top read VDD 1.66% in the south strip, over the top's
1.6%, while its flat drop held. Release 1.3's grid gives VDD a third M9 strap
across the partitions and four cut rows in every M5 to M8 stack.

In the flat run the worst points are a reorder-buffer read gate in the
north-west corner of ``u_part0`` on VDDX and a staging register file in the
south-east corner of ``u_part3`` on VSS.

Clocks
------

=============  ======================  =======================  ===========  ===========
clock          port                    ``func``, ``vddx_off``   ``shift``    registers
=============  ======================  =======================  ===========  ===========
``core_clk``   north centre, M7        909 ps (1.1 GHz)         10 ns        both levels
``hclk``       west, M4                1818 ps (550 MHz)        10 ns        AHB-Lite side
                                       asynchronous to core
=============  ======================  =======================  ===========  ===========

Setup uncertainty is 3% of each period (27.3 ps and 54.6 ps), 300 ps in
``shift``, and hold uncertainty is 8 ps. On-chip variation is derated by 5%
early and late. ``hclk`` may have any phase and any frequency up to that of
``core_clk``.

The latencies below are means over the registers from the clock port, measured
flat on the final netlists with the sign-off's parasitics by ``make
clock-report`` in the record run (top-route-17 and part-route-18). The skew is
the spread over the top's and the partitions' registers together. The slew is
the worst at a register's clock pin, and then at any load of a clock net, the
register file gates' clock pins included.

============  ======  ==============  ==================  ======  ==================
clock         corner  top registers   partition           skew    clock slew,
                                      registers                   registers, loads
============  ======  ==============  ==================  ======  ==================
``core_clk``  SS      343 ps          349 ps              34 ps   44 ps, 72 ps
``core_clk``  TT      238 ps          247 ps              34 ps   32 ps, 59 ps
``core_clk``  FF      180 ps          190 ps              35 ps   29 ps, 54 ps
``hclk``      SS      80 ps           none                1 ps    20 ps, 22 ps
``hclk``      TT      57 ps           none                1 ps    15 ps, 15 ps
``hclk``      FF      43 ps           none                1 ps    12 ps, 12 ps
============  ======  ==============  ==================  ======  ==================

Take the top registers' figures as the block's insertion delay when you
balance your tree to its clock ports, because the port budgets count from the
mean arrival at the top's registers. The ECO stage of the top delays the
partitions' clock pins by buffer stages, so that the partitions' registers are
clocked within about 20 ps of the top's. In top-route-17 the partitions' mean
lies 6 to 10 ps after the top's over the three corners. The clock slew is held to 60 ps at TT only, and
is met there at every load. The buffers that drive the register file gates'
nets have the strongest clock buffer's size, since release 1.3's first layout
read 62.46 ps at one gate's clock pin. The top's tree
changes with every new layout, so take these figures again from ``make
clock-report`` once the top is laid out anew.

Modes
~~~~~

The top's constraints have three modes, set by case analysis:

==============  ===========  =============  ==============================================================
mode            ``scan_en``  ``scan_mode``  also held
==============  ===========  =============  ==============================================================
``func``        0            0              nothing
``vddx_off``    0            0              the sequencer's clamp register ``u_pwr.clamp_q`` (five copies)
                                            at 1, its clamping value, with each copy's ``QN`` at 0
``shift``       1            1              nothing, and ``scan_mode`` forces the sequencer's outputs
==============  ===========  =============  ==============================================================

``vddx_off`` times the top with every partition output clamped, so no path
from a partition whose rail is down is timed, while the passing bus and the
rest of the top are timed as in ``func``. The partition's constraints have
``func`` and ``shift``. Its timing views leave ``scan_en`` and ``scan_mode``
free, so one view of each corner serves every mode of the top, which holds
these pins at its own ports.

In the repository one constraints file of each level serves all of its modes,
chosen by the environment variable ``SIGNOFF_MODE``. It reads the sign-off
command's own Tcl file, which places each port budget against the mean clock
arrival of the layout's registers.

Power sequence
--------------

The power sequencer (``tce_pwr``) drains the engine, clamps the partitions,
holds their reset and asks the board for VDDX. Its handshake with the board has
two ports:

=====================  =========  ==================================================================
port                   direction  meaning
=====================  =========  ==================================================================
``pwr_vddx_en``        output     the engine wants VDDX on
``pwr_vddx_good``      input      the board's acknowledge for this engine, asynchronous, synchronized
                                  by two stages in ``core_clk``
=====================  =========  ==================================================================

The acknowledge belongs to each engine, not to the rail. After
``pwr_vddx_en`` falls, your board logic must lower ``pwr_vddx_good`` within
512 ``core_clk`` cycles, whether or not the rail is switched off, because
other engines may keep it on. After ``pwr_vddx_en`` rises, it raises
``pwr_vddx_good`` once VDDX is on and stable. VDDX must never be removed while
any engine's ``pwr_vddx_good`` is high, and must stay on for at least five
``core_clk`` cycles after the last of them falls, because the clamps close
about three edges after the fall (two synchronizer stages and the clamp
register), one more when the first stage resolves late, and the clamps then
need their own delay. A fall of ``pwr_vddx_good`` while
``pwr_vddx_en`` is high is taken as a loss of the rail.

Software powers the partitions down by writing 0 to ``CTRL.vddx_on`` (offset
0x004), and the engine goes through these steps:

====  =============  ============================================  ==========================================
step  state          what happens                                  the state ends when
====  =============  ============================================  ==========================================
1     ``ON``         normal operation, until software writes 0 to  one edge after the write is registered on
                     ``CTRL.vddx_on``                              the core side, when ``CTRL.vddx_on`` reads
                                                                   0; descriptors are refused from the cycle
                                                                   after the registering edge
2     ``DRAIN``      clamps open, the partitions finish the        the engine is drained (``STATUS.idle``)
                     accepted work
3     ``DOWN_WAIT``  clamps and partition reset asserted and       the synchronized ``pwr_vddx_good`` is low,
                     ``pwr_vddx_en`` low, all in the same cycle    which the board gives within 512 cycles
4     ``OFF``        partitions clamped and in reset, VDDX may be  software writes 1 to ``CTRL.vddx_on``
                     off
====  =============  ============================================  ==========================================

The engine is drained when the descriptor queue and the sector walk are empty,
no tag is in use, every partition holds all 64 staging credits, and every
released sector's commit has been counted by the barrier unit. The L2 must
therefore answer every request and ``smem_ready`` must let the staged beats
out before the clamps are asserted.

Power-on is taken only from ``OFF``:

====  ============  ===========================================  ==========================================
step  state         what happens                                 the state ends when
====  ============  ===========================================  ==========================================
1     ``UP_WAIT``   ``pwr_vddx_en`` high, clamps and partition   the synchronized ``pwr_vddx_good`` is high
                    reset still asserted
2     ``UP_RESET``  the partitions are held in reset with VDDX   after 16 ``core_clk`` cycles
                    on
3     ``ON``        clamps open and partition reset released in  software writes 0 to ``CTRL.vddx_on``
                    the same cycle
====  ============  ===========================================  ==========================================

The sequencer resets to ``OFF_WAIT``, with the clamps and the partition reset
asserted and ``pwr_vddx_en`` low, and waits there for the synchronized
acknowledge to be low. ``CTRL.vddx_on`` resets to 1, so the engine then powers
up without software. The sequencer reads ``CTRL.vddx_on`` only in ``OFF`` and
``ON``, so a 0 written during power-up counts only if it still stands when
``ON`` is reached. A write of 1 during power-off lets the power-off finish,
and the engine then powers up again. ``STATUS[2:0]`` (offset 0x008) reads the
state as 0 ``OFF_WAIT``, 1 ``OFF``, 2 ``UP_WAIT``, 3 ``UP_RESET``, 4 ``ON``,
5 ``DRAIN``, 6 ``DOWN_WAIT`` and 7 ``LOST``.

If the synchronized acknowledge falls in ``UP_RESET``, ``ON`` or ``DRAIN``,
the clamps and the partition reset are asserted in the next cycle,
``pwr_vddx_en`` falls and the sequencer enters ``LOST``, and
``ERROR.vddx_lost`` is set one cycle later. In ``LOST`` no new L2 request is
offered. Sectors in flight are lost and their barriers do not complete. Only
a core reset leaves ``LOST``.

While VDDX is off the top keeps running on VDD. Every partition output is
clamped to 0 at the top, except each partition's BIST fail, which is clamped
to 1, and the passing bus of the texture block flows as usual. The
details are in the interface document (Power and the switched domain).

Resets
------

=================================  ========================  ===============================================
reset                              minimum length            covers
=================================  ========================  ===============================================
``core_rst_n``, active low         1,024 ``core_clk``        the L2's longest round trip (512 cycles), the
                                   cycles and 10 ``hclk``    board's acknowledge (512 cycles) and the
                                   cycles                    register handshake
``hresetn``, active low            16 ``hclk`` cycles        the round trip of the register handshake
partition reset, from the          16 ``core_clk`` cycles    the partition's pipeline
sequencer
=================================  ========================  ===============================================

``core_rst_n`` is asynchronous. It is synchronized by two stages in
``core_clk``, and again in ``hclk`` for the register handshake, and the reset
takes effect at the third ``core_clk`` edge after it falls and ends at the
third edge after it rises. AHB-Lite asserts ``hresetn`` at any time and
releases it synchronously to ``hclk``, and the slave takes it without a
synchronizer: its reset takes effect at the first ``hclk`` edge at which
``hresetn`` is low, and the slave takes an address phase at the first edge at
which ``hresetn`` is high. Its data phase has wait states until the core side
has seen the release. The registers have synchronous resets, so both clocks
must run while a reset is asserted. With a slow ``hclk`` the core reset must
last 10 ``hclk`` cycles, so that the handshake clears before it ends.

A core reset alone resets the whole ``core_clk`` domain and power-cycles the
partitions, since the sequencer's reset state lowers ``pwr_vddx_en``. Its
minimum length lets the board's acknowledge fall before it ends. While it is
asserted, ``desc_ready``, ``l2_req_valid`` and ``bar_valid`` are low, AHB-Lite
transfers get the ERROR response until the release has passed the ``hclk``
synchronizer (two or three ``hclk`` edges after ``core_rst_n`` rises), and
returns from the L2 are dropped. ``hresetn`` alone resets the AHB-Lite slave,
and ``ahb_hreadyout`` stays high during it. Neither reset clears a register
of the handshake that the other side may still read, so a transfer never ends
OKAY without being performed. The passing bus has no reset and flows
through every reset. In the first cycle after any reset ends, the ports behind
it take transfers as in normal operation.

Scan and test
-------------

The block has full scan, with 32 chains on ``scan_in[31:0]`` and
``scan_out[31:0]``:

===========  ============  ==========================================  ===================
chains       clock         registers                                   flops per chain
===========  ============  ==========================================  ===================
0 to 23      ``core_clk``  partition p on chains 6p to 6p + 5          570 or 571
24 to 30     ``core_clk``  the top                                     861
31           ``hclk``      the top's AHB-Lite side                     64
===========  ============  ==========================================  ===================

The chains of a clock domain differ by at most one flop. Shift at 10 ns
(100 MHz) on both clocks with ``scan_en`` and ``scan_mode`` at 1. The
constraints give the tester 40% of the period on each side of a chain, which is
4,000 ps at 10 ns. ``scan_en`` is also the test enable of every clock gate.

``scan_mode`` is the test mode. While it is 1 the clamps are open,
``pwr_vddx_en`` is high and the partition reset follows the synchronized
``core_rst_n``, so scan needs VDDX on. While it is 0 every ``scan_out`` reads
0. The scan flops have only an inverting output, so each stage inverts, and a
chain with an odd number of flops returns the complement of what was shifted
in. Take each chain's length and polarity from the final netlist.

``make scan-top`` shifts zeros, ones and a random pattern through all 32
chains of the top's final netlist, with random bits in the sequencer's chain,
and ``make scan-part`` does the same for the partition's six. Both passed on
the layouts of top-route-17 and part-route-18 in the record run. Each top
chain runs up and down 2 um stripes of its column of the die, so its order
follows the layout.

Memory BIST
~~~~~~~~~~~

Each partition has a March test of its six register files, so the block tests
all 24. You start and read it over AHB-Lite through the ``BIST`` register at
offset 0x014:

======  ==========  ==============================================================
bits    field       meaning
======  ==========  ==============================================================
[0]     start       write 1 to start, reads 0
[1]     busy        the test is running
[2]     done        the test has ended, cleared at the next start
[7:4]   fail        partitions 0 to 3, 1 where a register file failed
======  ==========  ==============================================================

To run it:

1. Check that ``STATUS[2:0]`` reads 4 (``ON``). A start in any other power
   state is ignored, and one written while the engine is busy is held until
   it is idle (interface, Registers).
2. Write 1 to ``BIST[0]``.
3. Read ``BIST`` until ``busy`` is 0 and ``done`` is 1.
4. Read the four ``fail`` bits. A partition passed when its bit is 0.

``desc_ready`` stays low while the test runs. A descriptor taken at the edge
that registers the start is accepted, and none of its L2 requests is offered
until the test has ended. Clamping the partitions ends a test, and a clamped
partition's fail bit reads 1. A test that the clamps end reads ``done`` 1 and
every ``fail`` bit 1 until the next start, also after the partitions are
powered again, so repeat such a test. The registers take word accesses only, and each
access has wait states of about 3 ``hclk`` and 3 ``core_clk`` cycles, because
it crosses to ``core_clk`` and back.

Hand-off files
--------------

``make handoff`` writes the views of both levels from their routed layouts
into ``build/handoff/``:

====================================  =======================  =======================  ==================
view                                  ``tce_top``              ``tce_part``             corners or modes
====================================  =======================  =======================  ==================
GDS                                   merged, partitions and   the partition alone      none
                                      kit cells included
LEF abstract                          yes                      yes                      none
Liberty timing view                   yes                      yes                      SS, TT, FF
netlist with physical cells (taps     yes                      yes                      none
and fill), for LVS
netlist without physical cells, for   yes                      yes                      none
simulation and timing
SPEF                                  yes                      yes                      SS, TT, FF
SDC                                   yes                      yes                      each mode of the
                                                                                        level
UPF (``constraints/tce_top.upf``)     yes                      none                     none
static IR-drop map                    VDD, VDDX and VSS        VDD and VSS              one map a rail
spare cell report                     ``reports/spares.tsv``   in the same file         none
====================================  =======================  =======================  ==================

The folder also holds a manifest that lists every file with its checksum.
Check the files against it after you copy them.

The timing of every path through a register file rests on the kit's typical
model alone, with its delays derated by 10% early and late and its setup and
hold checks made 10% longer, so those figures are estimates. The
kit has one set of RC rules, which serves the slow and the fast corner alike.
The views come from the layouts of release 1.6's record run (top-route-17
and part-route-18), which the README names in its Status.

Spare cells
-----------

Both levels carry spare cells in their base layers for a fix in metal alone
(plan, Spare cells). The spare report lists each by level, instance, cell,
place, orientation, supply and use (tie cell, free, or used by an ECO; none
is used in release 1.6): 180 in each partition, on VDDX at the die, and
465 at the top, on VDD. Their inputs are tied and their outputs open, and the
spare flops are clocked by ``core_clk`` and stay off the scan chains. A
partition's rows stand for each of its four instances. A net from VDDX may
enter an always-on spare only through a clamp.

Release 1.6
-----------

Release 1.6 changes no port, pin, clock, supply or register. It mends four
faults of function that release 1.5 showed at its ports, and the notes above
state the mended behaviour:

- The AHB-Lite slave takes ``hresetn`` without a synchronizer, so it takes an
  address phase at the first ``hclk`` edge at which ``hresetn`` is high, and
  ``hresetn`` is now timed as an AHB-Lite input (820 ps) rather than as an
  asynchronous one. The first data phase after the release has wait states
  until the core side has seen it. Release 1.5 answered transfers at the
  first two edges OKAY without performing them.
- ``core_rst_n`` must also last 10 ``hclk`` cycles, which matters only with a
  slow ``hclk``.
- No reset clears a register of the register handshake that the other side
  may still read. Release 1.5 could end a read OKAY with data 0, or a write
  OKAY unperformed, when a core reset fell while the answer crossed back.
- In ``LOST`` the request waiting behind the one on the L2 port is no longer
  offered.
- The fail bits of a memory test that the clamps end read 1 until the next
  start, also after power returns.

The memory test start that release 1.5 held while the engine is busy is now
part of the sources and the layout, and the register files' setup and hold
checks are derated by 10% in the partition's timing views. Both levels are
laid out again (the partition because its constraints changed), and every
spare cell is free.

Open items
----------

No item of either level's sign-off is open, the pending list is empty, and
every project check of ``make signoff`` passes in the release run.

Two mutants survive the testbench in the release run's sign-off, although
both levels pass the sign-off's mutant check, and neither changes a top
output in any cycle (design review, Mutants that no port shows):

=========================  =====  ==========================================================
file                       line   change that no test catches
=========================  =====  ==========================================================
``rtl/part/tce_mbist.sv``  55     ``!has_read`` held at 1 in the BIST's write enable
``rtl/top/tce_trk.sv``     38     the reset term of a tracker entry's clock enable held at 0
=========================  =====  ==========================================================

The first is the partition's (part-route-18) and the second the top's
(top-route-17). The slacks of both levels in the record run are in the README
(Targets and results).

Some checks are not made by the sign-off, or only in part:

- DRC runs on a sample of the die's windows (72 of 360 at the top in
  top-route-17, 36 of 72 in part-route-18).
- The kit has no LVS deck, so the GDS's metal and vias are traced to the
  cells' pins with no device extracted, and the top does not look inside the
  partitions.
- The kit has no antenna rules.
- Equivalence of the netlists with the RTL is proved with ``scan_en`` and
  ``scan_mode`` at 0 only.
- No mode holds ``scan_mode`` at 1 with ``scan_en`` at 0, so a capture cycle
  in test mode is not timed.
- The clock slew limit is held at TT only.
