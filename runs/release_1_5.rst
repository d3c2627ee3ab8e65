Release 1.5
===========

Release 1.5 makes one change of function at the top in metal alone, on release
1.4's layout: a memory test started while the engine is busy is held, not
dropped. The ECO takes 20 of the top's spare cells, adds, removes, moves and
resizes no cell, and leaves the partition, M1, M8, M9 and every layer below
M1 as in release 1.4. It is signed off: in a clean clone at 33d9ff1 ``make
signoff SIGNOFF_ARGS=--record TOP_CONFIG=tce_top_eco`` gave SIGNOFF PASS on
both levels with every project check passing, and so did ``signoff run
--release`` on both levels at 964f7bc, with the pending list empty (The run).
On a replaced machine a clean clone built and signed off both releases
again, with the same figures: release 1.5 passed under the release bars at
0b87d1c, whose frozen check also holds V7 (Repeat on a replaced machine).

The change
----------

Software that wants to run the memory test reads ``STATUS.idle`` and then
writes ``BIST.start``. A descriptor that arrived between that read and that
write left the engine busy, so the start was ignored, and only a read of
``BIST.busy`` showed it. The register block now holds such a start in one added
register until the engine is idle, and drops it if the power state leaves ON
(interface, Registers and Memory test, in the patched copy). The frozen RTL
and testbench stay as in release 1.4. The change is ``eco/held_start.patch``,
which make applies to a copy of the sources in ``build/eco/tree``: the RTL of
``tce_regs`` and one line of ``tce_top``, the interface text, a new testbench
run ``bist`` and a held start in the gate-level BIST bench.

The new run was written from the interface text alone. It checks a start held
behind descriptors and then taken at the engine's first idle edge, with
``desc_ready`` low for 1,284 cycles from that edge, a held start dropped at a
power-off request with ``BIST.done`` left 0, starts ignored in DRAIN,
DOWN_WAIT, OFF and UP_WAIT, and a start ignored while a test runs or a start
is held. On release 1.4's RTL it fails with 19 failures, among them::

    BENCH FAIL [2182000] start behind one descriptor: desc_ready fell 0 times while
    the start was written (cycles 2384 to 2401) and reads 1, expected one fall
    BENCH FAIL [6362000] BIST with the start held before a power-off request reads
    00000004, expected 00000002 under mask ffffffff

On the new RTL all twelve runs pass in Verilator and in the simulator's four
states. ``make ci-eco`` runs the ECO's configuration on the patched copy with
the lock, design, bench, coverage and mutant checks, and all pass: 99.15% of
lines and 98.63% of branches covered, mutants 30 of 30 and 19 of 20, with
mutant 95 of release 1.3 the one survivor and no new one.
Two cases of the ``registers`` run tested the old behaviour (a start while
busy ignored), and the patch changes them to the new one. The gate-level BIST
bench gained a start held behind a descriptor, which fails on release 1.3's
final netlist, whose start logic release 1.4 keeps.
``tests/faults/release_1_4_start.patch`` plants release 1.4's start logic in
the copy as a ``[[fault]]`` of the ECO's configuration, to be failed by the
bench.

The method
----------

``make eco-func`` builds the ECO on the base layout (plan, Functional ECO;
flow notes, Functional ECO). ``make route-top TOP_CONFIG=tce_top_eco`` runs
the same steps after it has built the base from the committed sources:

===============  ======================================================================
step             result
===============  ======================================================================
copy and patch   build/eco/tree and its design description
synthesis        the patched RTL, as the base was synthesized
                 (build/eco/tce_top/synth.v, files.synth)
find             the points whose next state changed, proved one by one; the rewires
                 given in ``eco/held_start.rewire``, proved with their points; and
                 the search's rewires for the points still changed
                 (scripts/eco_patch.py find)
budgets          arrival and required times of the patch's ports from the base at the
                 slow corner (eco_budget.tcl)
mapping          the patch onto the spare kinds, within those budgets
place            each patch cell on the nearest free spare of its kind, and a proof
                 that the patched netlist equals the new one at all 8,402 points
layout           the spares rewired on the routed base and the changed nets routed
                 again (eco_spares.tcl), then extraction and GDS
===============  ======================================================================

The given rewires are the method's answer to the setup miss of the first
trials. Each moves a pin of a base cell to a small function of base nets and
of the new register, and the search then finds the new logic of the one point
left, ``BIST.busy``'s read bit. In release 1.5:

- ``desc_ready``'s last gate takes ``!start`` (a start written or held) at its
  decode input, and its busy input keeps the base's busy-next term, whose
  engine-idle and clamp signals stay on the base's own gates.
- ``busy_q`` and ``walk_enable`` take the held start that the idle engine now
  takes, ``busy_q`` after the base's busy-next inverter and the walk at its
  gate's power-state input.
- ``start_q`` takes a start with the engine idle; the done and fail bits clear
  at a start with no start held; the seen bits keep their clear gate, which
  takes the held start taken beside the reset.
- The new register's data input is a start, out of reset, with the engine not
  idle.

The rewires name release 1.4's cells and nets. A clean clone rebuilds that
netlist byte for byte (the base's ``6_final.v`` and final DEF of a clean clone
at b00803b equal release 1.4's), and any other base stops the find step or
fails the proof.

Trials
------

Trials top-eco-1 to -5 and -9 to -12 ran on the layout of a second build of
release 1.4, whose repair buffers and their net names differ from release
1.4's; top-eco-13 to -15 ran on release 1.4's own layout. The trials are
numbered by their build logs. Setup is the sign-off's at SS over every
endpoint, or, marked "flow", the worst of the changed registers by the flow's
own extraction, which read 266 ps where the sign-off read 245 ps on top-eco-4.

==========  ========================================  ==========  ============  ============================
trial       patch                                     spares      setup SS      outcome
==========  ========================================  ==========  ============  ============================
top-eco-1   whole cones back to matched nets,         76          not laid out  76 cells over 15 clusters
            synthesized onto the spare kinds
top-eco-2   one pin a point, synthesis with all       36 in 6     -238 ps       10 x1 gates from the decode
            kinds, then the spare kinds without AND2  clusters                  to ready_q
top-eco-3   as top-eco-2, mapping within the port     32          -312 ps       a late engine-idle input at
            budgets                                                             the head of the chain
top-eco-4   as top-eco-3, and groups of pins that     31          -245 ps       as top-eco-3
            one net feeds
top-eco-5   as top-eco-4, each point rewired in turn  not placed  not laid out  ready_q still rebuilt at its
            on the base as rewired so far                                       D pin, 6 of 24 cells
            (--sequential)
top-eco-9   given rewires first: the start gate's     29          -88.6 ps      busy_q and the walk behind
            idle input closed, the held start added               (flow)        four spares after the start
            to the busy term, busy and the walk                                 gate
            rebuilt with the idle state
top-eco-10  the start gate kept; busy and the walk    29          -17.4 ps      seen bits behind three
            from the busy-next inverter with the                  (flow)        spares after the start gate
            held start taken; desc_ready's last gate
            takes !start
top-eco-11  as top-eco-10 with the seen bits at       33          -125.9 ps     spares far from the loaded
            their gates; the walk's term on a late                (flow)        gate that feeds desc_ready
            input
top-eco-12  each term joins at an input whose signal  29          +22.4 ps      met; hold +9.6 ps
            arrives early; the seen bits keep their
            clear gate
top-eco-13  top-eco-12 on release 1.4's own layout    34          +19.6 ps      met; slew at SS missed on
            and net names                                                       the start write (351 ps,
                                                                                limit 320) in the record run
top-eco-14  as top-eco-13 with the strobe taken       37          -28.2 ps      kind set 3 after reach
            before its inverter                                   (flow)        misses; slews over
top-eco-15  as top-eco-13, the held register's data   20 in 5     +19.2 ps      met; slew met
            input and the clear terms given from the  clusters
            start term
==========  ========================================  ==========  ============  ============================

In every trial the same 15 points changed: the new register ``held_q``,
``start_q``, ``busy_q``, ``done_q``, the four fail and the four seen bits,
``rdata_q[1]`` (``BIST.busy``), and in the request unit ``ready_q``
(``desc_ready``) and ``walk_enable``. Every laid-out patch was proved equal to
the new netlist at all 8,402 points, with the registers as free inputs.

The first trials missed where the patch joined the base. The new
``desc_ready`` logic differs from the old only in the busy term, but that
term also feeds ``busy_q``, whose new function is another, so the search
rewired ``desc_ready``'s own gate and rebuilt its function behind the engine's
idle and decode signals, with up to six x1 RVT spares and 40 to 70 um of wire
between clusters. Top-eco-9 to -12 moved the held start to the end of each
cone, at inputs whose signals arrive early, and top-eco-12 met setup. On
release 1.4's layout top-eco-13 met setup and hold but failed the slew limit at
SS in the first record run: the search's copy of the held register's logic and
the clear terms took the start write three more times, and the x1 inverter
that drives it (``_17100_``) reached 351 ps at a spare's input 50 um away
(limit 320 ps). Top-eco-15 gives those terms from the start term, so the start
write feeds one spare gate, and takes 20 spares in place of 34.

The place step's proof fails on a mapped patch with two inputs of the gate in
front of ``ready_q`` swapped (``1 points of the patched netlist differ``), and
``scripts/eco_config.py --check`` fails on a configuration whose frozen layers
were edited by hand. A given rewire of a wrong function stops the find step:
a first form of the busy term, which held only on reachable states, left
``busy_q`` and ``walk_enable`` among the points still changed, and a given
data input of the new register that differs from the new netlist's is a FAIL
of its own. The scan check fails on the ECO's netlist with no unscanned flop
listed (``1 unscanned ECO flops where 0 are listed``).

The run
-------

In a clean clone at 33d9ff1, ``make signoff SIGNOFF_ARGS=--record
TOP_CONFIG=tce_top_eco`` built both levels from the committed sources, made
the ECO and ran whole with eight sign-off cores in 74 minutes. The rebuilt
partition (part-route-16) and the top's base are release 1.4's: their DEF,
the partition's LEF, Liberty and latency views and the top's ``6_final.v``
are byte-identical to release 1.4's (part-route-15, top-route-13), and the
partition's GDS differs only in the stream's date stamps (the BGNLIB record
and 141 BGNSTR records; ``scripts/eco_masks.py`` on the two streams finds no
layer that differs). The ECO on that base is top-eco-15.

- ``tce_part`` SIGNOFF PASS (part-route-16): 27 checks pass; lock, frozen,
  antenna, rebuilt, levels, faults and record have nothing to judge (the lock
  because the clean clone had no lock beside it, and the record because the
  run wrote it; the release run compared both).
- ``tce_top_eco`` SIGNOFF PASS (top-eco-15): 30 checks pass, the frozen
  check (9 of 9 items) and the fault of release 1.4's start logic among them;
  lock, antenna, rebuilt and record have nothing to judge.
- Every project check passes: ``make scan-part`` (6 chains) and ``make
  scan-top`` (32 chains, 6,081 flops, the held-start flop listed as
  unscanned), flat timing, the flat clock report, the region check, the
  isolation check (1,584 clamps), the flat drop analysis, the gate-level BIST
  bench in every case with the held start (the test read ``BIST`` done after
  about 1,303 core clock cycles), the power-off simulation (2,630 cycles) and
  both reset checks.
- Under the release bars (``signoff run --release`` at 964f7bc on the same
  build, with the lock and the record compared): ``tce_part`` SIGNOFF PASS
  with 29 checks passed (lock 2 of 2, record 17 of 17), and ``tce_top_eco``
  SIGNOFF PASS with 32 (lock 1 of 1, record 18 of 18, frozen 9 of 9, faults 1
  of 1). The pending list is empty. Excerpt of the partition's:
  ``runs/part_sixteenth_route_signoff.txt``; the top's excerpt is now that of
  the repeat below. ``make handoff TOP_CONFIG=tce_top_eco`` on
  the release runs wrote the 43 hand-off files of release 1.5 and their
  manifest from 964f7bc, with the spare report marking the 20 used spares.

The first record run, in a clean clone at 865f11c with top-eco-13, passed the
partition and failed the top's electrical check on the slew at SS (6 pins of
one net over 320 ps, worst 351 ps), and was stopped. Top-eco-15 is its fix.

Repeat on a replaced machine
----------------------------

The machine that ran the record and release runs above was replaced, and its
build folders with it. On the new machine a clean clone at 6696a9c, in a
folder beside the lock, built both levels from the committed sources and ran
both releases again, eight sign-off cores each:

- ``make signoff`` (release 1.4's top) in 32 minutes: ``tce_part`` SIGNOFF
  PASS with 29 checks passed (run part-route-17, lock 2 of 2, record 17 of
  17), ``tce_top`` SIGNOFF PASS with 30 (run top-route-14, lock 2 of 2,
  record 18 of 18), and every project check passed. Each figure of both
  levels in ``runs/signoff.csv`` equals this run's to the digits recorded,
  but for the top's power, where the file holds the release 1.4 record run's
  229.226 mW (with each partition at 54.009 mW) and this run read 229.058 mW,
  release 1.4's release run's figure. Slacks, drops, the global route's 136
  tracks over capacity and the flat timing (setup +10.86 ps at SS, shift
  +286.83 ps, hold +9.55 ps at FF) are those of part-route-15 and
  top-route-13.
- At f28a6e5, ``make signoff TOP_CONFIG=tce_top_eco SIGNOFF_ARGS=--release``
  made the ECO on that base (run top-eco-16) and ran both levels under the
  release bars with every project check. ``tce_part`` gave SIGNOFF PASS with
  29 checks passed (lock 2 of 2, record 17 of 17). ``tce_top_eco`` gave
  SIGNOFF FAIL on the frozen check alone. Commit f28a6e5 had added M1 and V7
  to the frozen layers, since ``make eco-masks`` finds neither changed, and
  the check counted 50 changes on M1, each the M1 enclosure of a new V1 via
  on a cell pin (the first on net ``_06007_`` at 25.515, 122.967 um). The
  merged M1 shapes stay as in the base, but the check counts the via. Commit
  0b87d1c keeps V7 and takes M1 out of the list, with that reason in the
  configuration and the plan (Functional ECO).
- ``signoff run signoff/tce_top_eco.toml --release`` on the same build at
  0b87d1c: ``tce_top_eco`` SIGNOFF PASS with 32 checks passed (lock 1 of 1,
  record 18 of 18, frozen 10 of 10, faults 1 of 1). The pending list is
  empty. Excerpts: ``runs/top_eco_signoff.txt`` and
  ``runs/part_seventeenth_route_signoff.txt``.
- The project checks of the ``make signoff`` run at f28a6e5 all passed:
  ``make scan-part`` (6 chains), ``make scan-top`` (32 chains, the held-start
  flop unscanned), flat timing (setup +10.86 ps at SS in func and vddx_off,
  +219.73 ps in shift, hold +9.55 ps at FF), the flat clock report, the region
  check, the isolation check (1,584 clamps), the flat drop (1.323%, 1.957%
  and 2.314% at peak, 1.654%, 2.446% and 2.893% at 1.25 times peak), the
  gate-level BIST bench in every case, the power-off simulation (2,630
  cycles) and both reset checks.

Top-eco-16 repeats top-eco-15: setup +19.2 ps at SS, hold +9.6 ps at FF,
shift +219.8 ps, 20 spares, 54 nets rerouted, no cell added, removed, resized
or moved, 229.061 mW at peak, drops of 1.32%, 1.53% and 1.51%, and ``make
eco-masks`` finds the same twelve layers changed (M2 to M7, V1 to V6).
``make handoff TOP_CONFIG=tce_top_eco`` at 0b87d1c, on this release run,
wrote the 43 hand-off files and their manifest from a clean tree, with the
sign-off runs' verdicts PASS and the spare report marking the 20 used spares.

Masks, spares and nets
----------------------

``make eco-masks`` compares the base's GDS and the ECO's, layer by layer, by
XOR of the flattened shapes (top-eco-15 against release 1.4's base, both from the clean clone of the run below):

=========================  ===============================  ====================
layers                     shapes                           mask
=========================  ===============================  ====================
M2, M3, M4, M5, M6, M7     1,135, 1,394, 549, 435, 191, 54  changed
                           polygons differ
V1, V2, V3, V4, V5, V6     164, 478, 241, 132, 92, 36       changed
                           polygons differ
M1, V0 and every layer     none differ                      unchanged
below; V7, M8, V8, M9
=========================  ===============================  ====================

The ECO's spares, from ``build/eco/spares_used.tsv`` and the hand-off's spare
report, are all in five band clusters (``c00``, ``c01``, ``c02``, ``c09`` and
``c10``) above the register block. The partition's 180 spares are all left.
The 66 tie cells of the top stay ties.

====================  ============  ================  =================  ====================
kind                  used (band)   left in the band  left in the strip  left in the channels
====================  ============  ================  =================  ====================
SDFHx1                1             35 of 36          none               none
INVx1                 4             32 of 36          12 of 12           18 of 18
BUFx2                 0             18 of 18          6 of 6             9 of 9
NAND2x1               5             31 of 36          12 of 12           18 of 18
NOR2x1                2             34 of 36          12 of 12           18 of 18
AND2x2                5             13 of 18          6 of 6             9 of 9
AOI21x1               3             15 of 18          6 of 6             9 of 9
OAI22x1               0             18 of 18          6 of 6             9 of 9
XOR2x2                0             18 of 18          6 of 6             9 of 9
all gates and flops   20            214 of 234        66 of 66           99 of 99
====================  ============  ================  =================  ====================

The sign-off's frozen check counts 54 nets rerouted and 0 cells added,
removed, resized or moved, with ports, pins, pin order, outline, base layers
and the clock tree unchanged and M8, M9 and V8 unchanged (and V7 too in the
repeat, top-eco-16, whose list holds it). The clock tree is
kept with no exception: the spare flop that the ECO takes was a sink of
``core_clk`` from the start (plan, Spare cells), so no clock pin moved. The ECO's own
session routed 69 nets again (the patch's nets and the nets whose pins moved,
some of which keep their old route), ended with no router marker, and its
incremental global route reported two congested gcell edges on a clock leaf
net near ``c00`` (at most 2 over).

The new logic's worst slack in the sign-off (top-eco-15), over the data
inputs of the changed registers and of the new flop:

=========  ==================================================  ======================================
mode       setup at SS                                         hold at FF
=========  ==================================================  ======================================
func       +32.7 ps, ``busy_q`` from ``u_pwr.clamp_q[4]``      +48.0 ps, ``fail_q[0]`` from itself
vddx_off   +77.9 ps, ``ready_q`` from ``desc_valid``           +48.0 ps, as func
shift      +219.8 ps, ``start_q`` from ``u_ahb.index_q[7]``    +48.0 ps, as func
=========  ==================================================  ======================================

The top's worst setup at SS is +19.2 ps, on the base's path from
``l2_ret_tag[2]`` to ``u_rob.tag_awaited`` (21.1 ps in release 1.4), and its
worst hold at FF +9.6 ps, on the base's tracker path, as in release 1.4.

The new flop
------------

The held-start flop is the spare flop ``spare_c01_sdff0``. It is listed as unscanned: its
scan-in and scan-enable pins stay on the cluster's tie net (plan, Functional
ECO, with the reason). ``make scan-top`` passes with 6,081 flops on the 32
chains, 47 unused spare flops and this one flop off them, at the chains'
lengths of release 1.4.

.. image:: ../doc/images/tce_top_eco.png
   :width: 600
   :alt: the part of the top that the ECO changed, with the wires of its nets

The picture (``make doc/images/tce_top_eco.png``, top-eco-15) shows the west
part of the band that holds the used spares (x 0.8 to 77.0 um, y 111.9 to
145.3 um), with the wires of the 33 nets on their pins and no other wire, and
the north edges of ``u_part0`` and ``u_part1`` below it.

Before and after
----------------

Timing is in ps, drops in percent of 0.7 V and power in mW at TT, on the
windows of release 1.3. Release 1.4 is runs part-route-15 and top-route-13,
release 1.5 runs part-route-16 and top-eco-15 of the record run.

=====================================  ==============================  ==============================
figure                                 release 1.4                     release 1.5
=====================================  ==============================  ==============================
partition setup SS / hold FF           +20.4 / +10.2                   +20.4 / +10.2
partition shift setup SS               +4,890.6                        +4,890.6
top setup SS / hold FF (func,          +21.1 / +9.6                    +19.2 / +9.6
vddx_off)
top shift setup SS / FF                +294.9 / +613.2                 +219.8 / +582.1
flat setup SS (func, vddx_off)         +10.9, +10.9                    +10.9, +10.9
flat setup SS shift                    +286.8                          +219.7
flat hold FF                           +9.6                            +9.6
top port skew at SS                    13.8                            13.8
clock slew at TT, flat, pins / loads   33.27 / 50.07                   33.28 / 50.07
partition drop VDD / VSS               0.41% / 0.65%                   0.41% / 0.65%
top drop VDD / VDDX / VSS              1.32% / 1.53% / 1.51%           1.32% / 1.53% / 1.51%
flat drop at peak                      1.32% / 1.96% / 2.31%           1.32% / 1.96% / 2.31%
flat drop at 1.25 x peak               1.65% / 2.45% / 2.89%           1.65% / 2.45% / 2.89%
global route over capacity (top)       136 tracks, at most 4 an edge   the base's 136; the ECO's
                                                                       incremental route 2 edges on
                                                                       one clock net, at most 2 over
global route over capacity (part)      0                               0 (the same layout)
router markers, DRC                    0, pass                         0, pass
cells after synthesis, part / top      8,596 / 17,293                  8,596 / 17,293 (the base);
                                                                       the new RTL 17,724 (equiv only)
placed cells, part / top               12,213 / 30,091                 12,213 / 30,091
spare cells used, part / top           0 / 0                           0 / 20
partition cells and macros             59.6%, cells 46.5%              59.6%, cells 46.5%
band, channels, south strip            68.8%, 8.1 to 9.3%, 44.3%       68.8%, 8.1 to 9.3%, 44.3%
outside the partitions                 58.3%                           58.3%
mutants, part and top                  30/30, 19/20 each               30/30, 19/20 each
=====================================  ==============================  ==============================

The top's setup at SS fell by 1.9 ps on the base's own path from
``l2_ret_tag[2]`` into ``u_rob.tag_awaited``, which the ECO did not touch; the
new wires in the band change that path's neighbours in the extraction. The
shift mode's setup fell to the ECO's path from the register index into
``start_q`` through two spares (+219.8 ps); shift mode times the data inputs
too. The top's mutant survivor is mutant 95, as before, and the partition's
mutant 90; the patched bench has no new survivor.

================  ==========  ==========  ==========  ==========
power (mW)        1.4 peak    1.5 peak    1.4 idle    1.5 idle
================  ==========  ==========  ==========  ==========
partition total   53.967      53.967      12.420      12.420
internal          40.379      40.379      1.516       1.516
switching         3.211       3.211       0.527       0.527
leakage           0.777       0.777       0.777       0.777
clock             1.642       1.642       0.864       0.864
sequential        3.688       3.688       1.165       1.165
combinational     2.473       2.473       0.018       0.018
macro             46.165      46.165      10.373      10.373
top total         229.058     229.061     56.652      56.654
internal          7.841       7.841       4.068       4.068
switching         5.339       5.342       2.892       2.894
leakage           0.010       0.010       0.011       0.011
clock             2.043       2.044       1.711       1.711
sequential        4.037       4.037       2.533       2.533
combinational     7.110       7.113       2.727       2.729
macro             215.868     215.868     49.680      49.680
================  ==========  ==========  ==========  ==========

Peak power is from the sign-off's power check on the release 1.3 window,
idle from ``make power-idle TOP_CONFIG=tce_top_eco`` on the same build. The
ECO adds 0.003 mW at peak and 0.002 mW idle at the top, in the switching and
combinational power of its new wires and gates; the leakage of its 20 spares
was counted in release 1.4 already, since a spare leaks whether used or not.
Release 1.3's peak-power miss stays:
the die draws 0.4 mW more at peak than release 1.2 (README, weaknesses).


What is open
------------

- The given rewires name release 1.4's cells and nets, so they serve that
  layout alone; a new base needs them written again (or a patch search that
  finds such rewires itself). Every rewire is proved with the rest of the
  patch, and a rewire of another base stops the find step.
- The held-start flop is listed as unscanned, not stitched into a chain.
- The spare gates are x1 RVT. The ECO's new logic meets setup at SS by
  32.7 ps (``busy_q``, behind the base's clamp path and one spare), and one
  base inverter that drives three spare inputs 50 um away broke the slew
  limit in top-eco-13; review SC4 (faster spares near the register block)
  stays open.
- The held-start interface text is part of ``eco/held_start.patch``; the
  checkout's ``doc/interface.rst`` describes release 1.4.
- A clean rebuild streams the partition's GDS anew, so its bytes differ from
  release 1.4's in the stream's date stamps alone (the BGNLIB and 141 BGNSTR
  records). The ECO does not touch it, and its views and DEF are
  byte-identical, but a byte compare of the GDS against release 1.4's hand-off
  fails on those dates.
