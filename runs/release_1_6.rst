Release 1.6
===========

Release 1.6 mends four faults of function that release 1.5 showed at the top's
ports on legal input, restores the derate of the register files' setup and
hold checks, and lays both levels out again. A review of the handshake after
the first release run found four more faults, mended in bc352dc. In a clean
clone at 58d4e04 ``make signoff SIGNOFF_ARGS=--record`` gave SIGNOFF PASS on
both levels with every project check passing, and ``signoff run --release`` at 2b9d330
on that build gave SIGNOFF PASS on both levels with the lock and the record
compared and the pending list empty (The runs). Release 1.6 is commit
2b9d330, tagged ``v1.6``.

The faults and their mends
--------------------------

Each fault was read from the RTL of release 1.5 (12648b9, which carries
release 1.5's held start in the sources) and shown by a bench check written
from the interface text before the mend was read.

=====  ====================================  ====================================  ===================================
fault  seen at the ports (release 1.5)       cause                                 mend
=====  ====================================  ====================================  ===================================
1      A transfer whose address phase is     The slave's reset was ``hresetn``     The slave takes ``hresetn`` as it
       sampled at the first or second        through a two-stage synchronizer,     is, since AHB-Lite releases it
       ``hclk`` edge after ``hresetn``       so the slave was still in reset       synchronously to ``hclk``. It is
       rises ends OKAY and is not            while ``ahb_hreadyout`` already       timed as an AHB-Lite input (820
       performed (read data 0, a write       took the address phase.               ps), and the slave's
       lost).                                                                      out-of-reset flag crosses to
                                                                                   ``core_clk`` instead of the pin.
2      A read of ``ID`` cut by a core        ``tce_regs`` cleared the              Each side's view of the other's
       reset 5.5 to 7.0 ns after its         acknowledge toggle and the read       reset is brought back through two
       address phase ends OKAY with data     data at its reset, before the         more stages. A side keeps its
       0 (7 of 48 reads at 250 ps            ``hclk`` half had seen the reset,     crossing registers while the
       steps).                               which then took the cleared           other may read them, and clears
                                             registers as an answer.               them only while it is in reset
                                                                                   and the echo shows that the other
                                                                                   side has seen it. The other side
                                                                                   aligns its toggle meanwhile.
3      In ``LOST`` the request waiting       The skid stage moved its request      The skid's request moves to the
       behind the one on the L2 port is      to the port at every load; the        port only while the walk is open.
       offered and transferred after the     closed walk stopped only new
       first.                                emits.
4      After a power-off during a memory     The fail field read ``fail_q |        A finish by the clamps sets every
       test and a power-on, ``BIST``         clamp``, and the clamped finish       fail bit.
       reads 0x04 (done, no fail).           recorded nothing in ``fail_q``.
5      The register files' setup and         ``set_timing_derate`` without a       ``-cell_check`` factors of 1.10
       hold checks were taken from the       type derates cell delays only.        early and late beside the delay
       typical view without derate.                                                factors, in the partition's
                                                                                   constraints (so in its timing
                                                                                   views) and in the flat timing.
                                                                                   The timer takes a hold check's
                                                                                   factor from ``-early``.
=====  ====================================  ====================================  ===================================

The check derate of fault 5 was confirmed on a netlist of one register file
before the change: with ``-cell_check -early 0.90`` the hold check of a 50 ps
``wen_in`` constraint read 45 ps, and with 1.10 it read 55 ps, in the timer
and in a timing view written by ``write_timing_model``.

The tests
---------

The bench's twelve runs were already at the sign-off's limit, so each check
joined the run that fits it. On release 1.5's RTL they fail, in the bench
check::

    BENCH FAIL [4148000] read of ID at edge 1 after hresetn ended OKAY with
    00000000, expected OKAY with 7ce00060
    BENCH FAIL [4222000] write of 4 to ERROR at edge 1 after hresetn ended OKAY
    and left ERROR.stray set
    BENCH FAIL [50671000] read of ID with core_rst_n falling 5500 ps after its
    address phase ended OKAY with 00000000, expected OKAY with 7ce00060 or ERROR
    BENCH FAIL [11389000] L2 request with tag 1 offered in LOST 1 cycles after
    tag 0 was transferred
    BENCH FAIL [13921000] BIST in ON after a test ended by the power-off reads
    00000004, expected 000000f4 under mask ffffffff

====================  ============  ==============================================================
check                 run           what it does
====================  ============  ==============================================================
first edges after     ``resets``    a read of ``ID`` and a write of 4 to ``ERROR`` with
``hresetn``                         ``ERROR.stray`` set, with the address phase at the first and
                                    at the second edge after ``hresetn`` rises between edges
core reset through    ``crossing``  ``core_rst_n`` falls 0 to 11.75 ns after a read's address phase
a read                              in 250 ps steps (48 reads), each for the minimum length; every
                                    read must end OKAY with the value or with ERROR
request in ``LOST``   ``power``     a loss of the rail with one request on the port and one behind
                                    it; after the first transfer no request may follow
test ended by the     ``bist``      a power-off 100 to 1,000 cycles into a test; ``BIST`` must read
clamps                              0xF4 in OFF, in ON and after traffic, and the next whole test
                                    must pass
====================  ============  ==============================================================

One existing check had to change with the rule: it held ``ahb_hreadyout``
high until the third edge after ``hresetn`` rose, which flags the wait state
of a transfer taken at the first edge. It now holds it up to the first edge
at which ``hresetn`` is high. On the mended RTL all twelve runs pass in
Verilator and in the simulator's four states, and 26 of the 48 cut reads end
OKAY with the value and 22 with ERROR. ``signoff/tce_top.toml`` plants
release 1.5's logic of each fault as a ``[[fault]]``
(``tests/faults/release_1_5_*.patch``), and the sign-off's faults check
finds each caught by its run.

The runs
--------

============================  ===========================================================
run                           result
============================  ===========================================================
part-route-18, working build  the partition on the derated checks: sign-off slack +30.6 ps
                              setup (SS), +9.7 ps hold (FF)
top-route-15, working build   the top on the first mend (a1352d9's RTL): sign-off slack,
                              clocks, crossings (12 of 12), constraints and exceptions pass,
                              setup +30.2 ps, hold +10.1 ps
first record run, 7def5f8     clean clone, ``make signoff SIGNOFF_ARGS=--record`` (36 min):
                              both levels SIGNOFF PASS; ``make gl-power`` failed
second record run, 20cd6e1    clean clone, the same command (39 min): ``tce_part`` SIGNOFF
                              PASS (28), ``tce_top`` SIGNOFF PASS (30, faults 4 of 4), every
                              project check passes
release run, 63c2cd7          ``signoff run --release`` on each level on that build:
                              ``tce_part`` SIGNOFF PASS (29, lock 2 of 2, record 17 of 17),
                              ``tce_top`` SIGNOFF PASS (31, lock 2 of 2, record 18 of 18,
                              faults 4 of 4); the top's excerpt is
                              ``runs/top_sixteenth_route_signoff.txt``; then the review
                              below found four faults in this version of the handshake
top-route-17, working build   the top on the reviewed handshake (bc352dc): sign-off slack,
                              electrical and crossings (13 of 13) pass, setup +18.5 ps,
                              hold +9.8 ps; ``make gl-power`` and ``make gl-reset-top``
                              pass
third record run, 58d4e04     clean clone, ``make signoff SIGNOFF_ARGS=--record`` (39 min):
                              ``tce_part`` SIGNOFF PASS (28, part-route-18 again),
                              ``tce_top`` SIGNOFF PASS (30, top-route-17, faults 4 of 4,
                              mutants 30 of 30 and 19 of 20 with only mutant 95 left), every
                              project check passes
release run, 2b9d330          ``signoff run --release`` on each level on that build:
                              ``tce_part`` SIGNOFF PASS (29, lock 2 of 2, record 17 of 17),
                              ``tce_top`` SIGNOFF PASS (31, lock 2 of 2, record 18 of 18,
                              faults 4 of 4); ``make handoff`` wrote 43 files and their
                              manifest from 2b9d330 (clean); the excerpts are
                              ``runs/part_eighteenth_route_signoff.txt`` and
                              ``runs/top_seventeenth_route_signoff.txt``
============================  ===========================================================

The first record run's power simulation stopped at the first cycle after
reset::

    gl-power: FAIL core_clk cycle 1025: always-on flop u_ahb.index_q[6]$_DFFE_PP_ is x
    gl-power: 1 core_clk and 0 hclk samples, 0 unknown outputs, 46 unknown always-on flops

The first mend kept the index, write flag, write data and read data without
any reset, so that no reset could change them while the other side read them,
and the four-state simulation held them unknown until the first transfer. The
fix (20cd6e1) brings each side's view of the other's reset back through two
more stages, and clears a side's crossing registers only while it is in reset
and the other side has seen that. ``make gl-power`` and ``make gl-reset-top``
then passed on the working build, and in the second record run.

The review of the handshake
---------------------------

The handshake of 20cd6e1 was reviewed by reading it against the requirements
and by a random simulation of its two halves outside the repository, with wire
delays of 1 to 909 ps on every crossing and first synchronizer stages that may
resolve late (design review, Review of the register handshake of release
1.6). It found four faults that the zero-delay bench cannot show:

- HS1: with ``hclk`` near ``core_clk`` and the slave's flag 904 ps later than
  the first request toggle after ``hresetn``, the core half dropped the request
  and the slave answered OKAY unperformed (4 of 60 seeds).
- HS2: with ``hclk`` at 5 MHz or slower, a core reset of 1,024 cycles ended
  before the handshake had cleared, and the core half repeated the last
  request.
- HS3: ``hresetn`` falling again 2 to 5 edges after a release cleared the
  slave's index and data on a stale echo while the core half took a request
  (11 of 12 seeds).
- HS4: ``hresetn`` falling within a data phase's setup window could send the
  request with the last write's data.

Commit bc352dc sends a request only once the echo of the slave's flag is high,
clears the slave's crossing registers at its seventh edge in reset by a
counted age, keeps ``hresetn`` off the crossing enables, and gives the core
reset a second minimum of 10 ``hclk`` cycles. On it the same simulation ran
150 random seeds, 60 of HS1, 60 of HS3 (gaps of 1 to 12 edges) and 3 of HS2
with 2,300-cycle core resets, with no fault; with 1,024-cycle core resets at
``hclk`` of 200 ns it still shows HS2's two phantom accesses, which the new
minimum forbids.

The first mutant run on bc352dc left a new survivor, mutant 100
(``active_echo`` stuck at 1 in the slave's send term), which the bench cannot
see without wire delays. The interface now gives the earliest end of a
transfer taken at the first edge after ``hresetn`` (the seventh ``hclk`` edge),
which follows from the two synchronizers each way, and the ``resets`` run
checks it (58d4e04): the transfers end at the eighth edge, and with the
mutant's change they end at the sixth::

    BENCH FAIL [4157000] read of ID at edge 1 after hresetn ended at edge 6
    after it, before edge 7

Before and after
----------------

Timing is in ps, drops in percent of 0.7 V and power in mW at TT, on the same
windows as release 1.5. Release 1.5 is runs part-route-16 and top-eco-15;
release 1.6 is part-route-18 and top-route-17.

=====================================  ==============================  ==============================
figure                                 release 1.5                     release 1.6
=====================================  ==============================  ==============================
partition setup SS / hold FF           +20.4 / +10.2                   +30.6 / +9.7
partition shift setup SS               +4,890.6                        +4,899.9
top setup SS / hold FF (func,          +19.2 / +9.6                    +18.5 / +9.8
vddx_off)
top shift setup SS / FF                +219.8 / +582.1                 +318.4 / +613.6
flat setup SS (func, vddx_off)         +10.9, +10.9                    +7.8, +7.8
flat setup SS shift                    +219.7                          +318.4
flat hold FF                           +9.6                            +9.8
top port skew at SS                    13.8                            8.4
clock slew at TT, flat, pins / loads   33.27 / 50.07                   32.19 / 58.70
partition drop VDD / VSS               0.41% / 0.65%                   0.64% / 0.63%
top drop VDD / VDDX / VSS              1.32% / 1.53% / 1.51%           1.33% / 1.53% / 1.52%
flat drop at peak                      1.32% / 1.96% / 2.31%           1.33% / 1.93% / 2.33%
flat drop at 1.25 x peak               1.65% / 2.45% / 2.89%           1.66% / 2.42% / 2.91%
global route over capacity (top)       136 tracks, at most 4 an edge   115 tracks, at most 5 an edge
global route over capacity (part)      0                               0
router markers, DRC                    0, pass                         0, pass
power at peak, partition / top         53.967 / 229.061                54.160 / 229.027
power idle, partition / top            12.420 / 56.654                 12.435 / 56.732
cells after synthesis, part / top      8,596 / 17,293 (ECO's RTL       8,629 / 17,160
                                       17,724)
placed cells, part / top               12,213 / 30,091                 12,680 / 29,527
partition cells and macros             59.6%, cells 46.5%              60.2%, cells 47.2%
band, channels, south strip            68.8%, 8.1 to 9.3%, 44.3%       68.2%, 8.1 to 9.1%, 44.2%
outside the partitions                 58.3%                           57.8%
top chains 24 to 30 / 31               about 860 / 57                  861 / 64
mutants, part and top                  30/30, 19/20 each               30/30, 19/20 each
coverage of the top, lines / branches  99.15% / 98.63%                 99.18% / 98.95%
=====================================  ==============================  ==============================

The partition's new layout is timing-driven on the derated checks and gains
10 ps of setup; its hold at FF falls by 0.5 ps and its VDD drop rises to
0.64% at a staging register file's read gate, within the partition's 0.8%.
The top's setup at SS is within a picosecond of release 1.5's, and the flat
setup from the inputs fell from +10.9 to +7.8 ps on the new layout; the
second version's layout (top-route-16) read +36.9 and +22.7 ps, so the top's
worst paths moved by 18 ps between two layouts of nearly the same netlist.
Chain 31 holds six more flops, the slave's reset age. The partition's
synthesis grew by 33 cells on the derated checks. Peak power moved by less
than 0.2 mW at each level.

What is open
------------

- The review's simulation of the handshake, which found HS1 to HS4 and
  rechecked the fixes, is outside the repository; the bench has no wire
  delays and covers HS1 only through the earliest end of the first transfer
  after ``hresetn``. HS4 rests on reasoning alone.
- The bench does not run ``hclk`` slow enough for the core reset's 10-cycle
  ``hclk`` minimum to be the longer one.
- The bench's new checks run one clock phase, reads of ``ID`` only in the
  core reset sweep, ``LOST`` entered from ``ON`` only, and a test ended by a
  requested power-off only.
- The handshake's ordering at the slave's release rests on ``hclk`` being no
  faster than ``core_clk``, which the interface requires and no test breaks.
- The clock slew limit is held at TT only, where the flat report reads 58.70
  ps at one load against 60 ps; at SS it reads 71.69 ps at one load (43.83 ps
  at register pins).
- The flat setup from the inputs is +7.8 ps at SS.
