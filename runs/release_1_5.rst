Release 1.5
===========

Release 1.5 makes one change of function at the top in metal alone, on release
1.4's layout: a memory test started while the engine is busy is held, not
dropped. It is not signed off yet. The ECO is built, proved equal to the new
RTL and frozen against the base's layers, but the desc_ready register misses
setup at SS by 245 ps (trial top-eco-4 below).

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

``make eco-func`` builds the ECO on the base layout (plan, Functional ECO):

===============  ======================================================================
step             result
===============  ======================================================================
copy and patch   build/eco/tree and its design description
synthesis        the patched RTL, as the base was synthesized
                 (build/eco/tce_top/synth.v, files.synth)
find             the points whose next state changed, proved one by one, and the pins
                 of base cells to rewire, with the new logic behind each
                 (scripts/eco_patch.py find)
budgets          arrival and required times of the patch's ports from the base at the
                 slow corner (eco_budget.tcl)
mapping          the patch onto the spare kinds, within those budgets
place            each patch cell on the nearest free spare of its kind, and a proof
                 that the patched netlist equals the new one
layout           the spares rewired on the routed base and the changed nets routed
                 again (eco_spares.tcl), then extraction and GDS
===============  ======================================================================

Trials
------

The trials ran on the layout of the second build of release 1.4 (spare flops
in the strip), whose cells and names in the band match release 1.4's.

=========  ========================================  ==========  ============  ============================
trial      patch                                     spares      setup SS      cause of the miss
=========  ========================================  ==========  ============  ============================
top-eco-1  whole cones back to matched nets,         76          not laid out  76 cells over 15 clusters
           synthesized onto the spare kinds
top-eco-2  one pin a point, synthesis with all       36 in 6     -238 ps       10 x1 gates from the decode
           kinds, then the spare kinds without AND2  clusters                  to ready_q
top-eco-3  as top-eco-2, mapping within the port     32          -312 ps       a late engine-idle input at
           budgets                                                             the head of the chain
top-eco-4  as top-eco-3, and groups of pins that     31          -245 ps       as top-eco-3
           one net feeds
top-eco-5  as top-eco-4, each point rewired in turn  not placed  not laid out  ready_q still rebuilt at its
           on the base as rewired so far                                       D pin, 6 of 24 cells
           (--sequential)
=========  ========================================  ==========  ============  ============================

In every trial the same 15 points changed: the new register ``held_q``,
``start_q``, ``busy_q``, ``done_q``, the four fail and the four seen bits,
``rdata_q[1]`` (``BIST.busy``), and in the request unit ``ready_q``
(``desc_ready``) and ``walk_enable``. The patched netlist was proved equal to
the new netlist at all 8,402 points, with the registers as free inputs.

On top-eco-2 the sign-off's frozen check passed every item against the base's
final DEF: ports, pins, pin order, outline, base layers (the same cells in the
same places, fill too) and the clock tree, with M8, M9 and V8 unchanged. Its
figures were 0 cells added, removed, resized or moved, and 95 nets rerouted.
Between the base's and top-eco-4's final DEF only the wires of M1 to M7 and
their vias differ. Equivalence of the final netlist with the synthesized new
RTL passed, as did structure and placement. Setup at SS missed
on ``u_req.ready_q``, whose next state is ``desc_ready``, by 238 ps in top-eco-2
and 245 ps in top-eco-4 (3 of 13,032 endpoints), and every other endpoint met.
Hold at FF met by 9.6 ps.

Top-eco-5 tried the first half of the fix below. With ``--sequential`` a
rewire may leave later changed points wrong, and each is then rewired on the
base as rewired so far. The search first rewired the B pins of the base's
AO32 that forms the old busy term (``_24448_``), with 2 new cells, as hoped,
but after the later rewires ``ready_q`` still needed its own rebuilt next
state of 6 cells, so the patch was not laid out.

The miss comes from where the patch joins the base. In the base the new
``desc_ready`` logic differs from the old only in the busy term, but that term
(``bist_busy_next``) also feeds ``busy_q``, whose new function is another, so
the search rewires ``desc_ready``'s own gate and rebuilds its function behind
the engine's idle and decode signals, which arrive at about 1.1 ns. Up to six
x1 RVT spare gates and 40 to 70 um of wire between clusters follow. The fix
is in two parts, neither tried yet: rewiring several pins at once, with a
copy of the shared term for ``desc_ready``, so that the late signals stay on
the base's own gates, and faster spares near the register block (x2 or LVT
gates, as the review of the spare plan asked in SC4).

The place step's proof fails on a mapped patch with two inputs of the gate in
front of ``ready_q`` swapped (``1 points of the patched netlist differ``), and
``scripts/eco_config.py --check`` fails on a configuration whose frozen layers
were edited by hand. A NAND2 put in place of the patch's first NOR2 passed the
proof. The two agree where their inputs are equal, so that gate's inputs
likely never differ where its output matters, but this was not traced
further.

What is open
------------

- Setup of ``u_req.ready_q`` at SS, by 245 ps in the latest trial.
- The ECO's whole sign-off, the project checks on the patched top and the
  hand-off of release 1.5.
- The new flop takes no scan chain yet. It stands listed as unscanned until
  the ECO is final.
