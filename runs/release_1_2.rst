Release 1.2
===========

Release 1.2 signs off the top under the release bars. Release 1.1 had left
it open on one item, because the sign-off's placement check stopped without a
verdict on a top with no rows over the partitions. Three changes made the
release, and one added tests:

- Rows at every height. Each channel keeps a row piece at every height, with
  a tap at each end and an M5 pair that joins its rails to the band's and the
  strip's (the record of the rows in the channels).
- Scan chains in stripes. Each top chain runs up and down 2 um stripes of its
  column, so that its links take the band's vertical tracks. The global
  route's demand fell by a fifth and the overflow from 437 to 288 tracks.
- The clamp enables' decode is fenced with the clamps in the south strip, and
  the channel blockage is soft, so repair may put a buffer in a channel.
- Tests for the surviving mutants: an assertion of the partitions' commit rule
  at their ports in the top's RTL, a core reset while error sectors are
  written, and a count of the cycles for which ``desc_ready`` is low through
  each memory test, against the length that the interface document now
  specifies (Memory test).

The run
-------

In a new clone of the repository, with an empty build folder, ``make
route-part route-top`` at commit 17108c9 laid out both levels from the RTL to
GDS through the ECO stage (7 minutes at four threads). Its layouts were
byte-identical to those of top-rows-4 and of part-route-11 (the same DEF
checksums). The tests then landed, and ``make signoff SIGNOFF_ARGS=--record``
ran whole in the same clone at commit bde7c3b with eight sign-off cores (52
minutes). Only the top's synthesis ran again, because its RTL had gained the
assertion, and it wrote the same netlist, so no later stage was redone. The
partition's run is named part-route-12 and the top's top-route-10. That clone
stood where no lock of the limits could be read, so the lock check was not
applicable in this run. ``signoff run --release`` then ran on both levels in
a second checkout (commit 5eb95d4, with the recorded figures) on the same
build, and compared the lock.

=========================================  ======================================================
run                                        verdict
=========================================  ======================================================
``tce_part`` sign-off (part-route-12)      SIGNOFF PASS, 27 checks passed
``tce_top`` sign-off (top-route-10)        SIGNOFF PASS, 28 checks passed
``tce_part`` ``--release``                 SIGNOFF PASS, 29 checks passed (lock, record 17 of 17)
``tce_top`` ``--release``                  SIGNOFF PASS, 30 checks passed (lock, record 18 of 18)
project checks in ``make signoff``         every one passed (below)
=========================================  ======================================================

``make handoff`` in the checkout of 5eb95d4 then wrote 42 files and their
manifest from that commit, with a clean tree. The excerpts are
``runs/part_twelfth_route_signoff.txt`` and
``runs/top_tenth_route_signoff.txt``. The project's checks in the same run:

=============================  ===================================================================
check                          result
=============================  ===================================================================
``make scan-part``             6 chains, zeros, ones and random bits: PASS
``make scan-top``              32 chains: PASS
bump sources                   the bump section of the top's configuration matches the grid
``make flat-timing``           setup SS func +19.5 ps, vddx_off +18.7, shift +286.2; FF +185.6,
                               +185.6, +612.0; hold SS +33.0, FF +9.2 in every mode: PASS
``make clock-report``          TT slew 56.1 ps at pins (within 60), skew SS 49.9 ps: PASS
``make check-regions``         band 68.7%, channels 7.1 to 8.7%, south strip 43.7%, 58.1% outside
                               the partitions, SLVT 0%: PASS
``make check-isolation``       PASS
``make flat-ir``               VDD 1.37%, VDDX 2.13%, VSS 2.28% at peak; 1.71, 2.66 and 2.84% at
                               1.25 x peak: PASS
``make gl-bist``               every case: PASS
``make gl-power``              2,630 cycles: PASS
``make gl-reset-top``          control outputs known 401 ``core_clk`` and 698 ``hclk`` cycles
                               after reset: PASS
``make gl-reset-part``         control outputs known 401 cycles after reset: PASS
=============================  ===================================================================

Before and after
----------------

=====================================  ================================  ================================
figure                                 release 1.1 (top-route-9)         release 1.2 (top-route-10)
=====================================  ================================  ================================
top verdict in the release run         FAIL (placement gave no verdict)  PASS
top placement check                    no verdict (108 rows)             clean (1,374 rows, 530 heights)
pending rows                           1 (tool row of placement)         none
setup SS, func and vddx_off            +29.6 ps                          +18.0 ps
setup FF                               +189.9 ps                         +187.1 ps
setup SS, shift                        +365.6 ps                         +294.3 ps
hold SS / FF, every mode               +21.4 / +9.4 ps                   +33.2 / +9.2 ps
output setup SS, func / vddx_off       +72.6 / +168.0 ps                 +80.3 / +208.8 ps
port skew SS                           34.8 ps                           31.8 ps
clock-pin slew TT (sign-off)           34.3 ps                           26.5 ps
flat timing setup SS / hold FF         +23.7 / +9.4 ps                   +18.7 / +9.2 ps
global route, tracks over adjusted     437 on 411 edges                  288 on 270 edges
tightest area, die over 100%           103%, 0.1%                        99%, 0.0%
global route demand                    450,939 tracks                    381,476 tracks
wire length (sign-off)                 261,632 um                        211,375 um
router markers, DRC                    0, pass                           0, pass
drop VDD                               1.35% (strip output2145)          1.37% (strip output1951)
drop VDDX                              1.48% (u_part1's terminal)        1.48% (u_part1's terminal)
drop VSS                               1.47% (strip clamp)               1.47% (strip clamp)
flat drop at peak, VDD / VDDX / VSS    1.35 / 2.13 / 2.27%               1.37 / 2.13 / 2.28%
power                                  225.3 mW                          225.0 mW
cell area, top                         4,576 um2                         4,509 um2
band / strip / channels                70.0% / 43.4% / 0%                68.7% / 43.7% / 7.1 to 8.7%
mutants, partition                     29 of 30, 17 of 20                30 of 30, 19 of 20
mutants, top                           30 of 30, 19 of 20                30 of 30, 19 of 20
=====================================  ================================  ================================

The partition's layout is the same as in release 1.1 (part-route-11), so its
figures are too: setup SS +25.7 ps, FF +157.9; hold SS +34.9, FF +9.6; drop
VDD 0.63%, VSS 0.56%; 52.80 mW; 6,270.6 um2. Its mutant figures rose with the
new tests. The die is 232.416 x 145.26 um (33,761 um2) at both releases.

The top's setup margin at SS fell by 11.6 ps, on the same path as before
(``l2_ret_tag[1]`` into ``u_rob.tag_awaited``), which the layouts move by 20
to 30 ps (release 1.1's record).

The five mutants
----------------

==========  ========  ================================================  =========================================
level       number    change                                            verdict in release 1.2
==========  ========  ================================================  =========================================
partition   14        ``tce_stage.sv`` 273, commit count bit 0          caught (``golden``, the commit assertion)
partition   108       ``tce_stage.sv`` 265, commit error not reset      caught (``errors``, the reset under errors)
partition   110       ``tce_mbist.sv`` 48, ``has_write`` held at 1      caught (``registers``, 1,412 cycles)
partition   90        ``tce_mbist.sv`` 55, ``!has_read`` held at 1      survived; no port shows it (review M1)
top         95        ``tce_trk.sv`` 38, entry 51 not reset             survived; no port shows it (review M2)
==========  ========  ================================================  =========================================

The side-by-side simulations behind M1 and M2 compared every top output at
both edges of both clocks over all eleven bench runs and found no difference.
They were scratch harnesses, not kept in the repository.

What failed or was not run
--------------------------

- Top-rows-2 and top-rows-3 missed setup on the shared-memory outputs (the
  record of the rows in the channels), and led to the fence and the soft
  blockage.
- The lock was not compared in the recorded run, only in the release runs.
- The flat drop calibration was not run again.
- Two mutants survive, with the reasons in the design review (M1, M2).
