Second route of the top
=======================

The first route of the top (``top_first_route.rst``) failed on slack, routing,
DRC, LVS, IR drop, electrical rules and one unconstrained shift path. This pass
took the top from a new outline to GDS, and its sign-off (top-route-2) passed
slack, routing, DRC and LVS. Every run here used 4 threads for the layout and
8 for the sign-off.

Outline and band
----------------

At the required starting utilization of 52% the band was 22.95 um tall, and
global routing found more nets crossing it than it had horizontal tracks::

    [WARNING GRT-1285] 1276 nets must cross the edge of the area from (0.0, 0.0)
      to (78.7, 145.8) um, but at these settings the router counts 1128 tracks
      across it, so the route can't finish.

Nets from the west column and the request unit to the tracker, whose 96 entries
spread along the band, and the 256 bits of the passing bus cross every cut of
the band, and M2, M4 and M6 are its only horizontal layers. The outline is now
derived at 38% for the band and column, which gives a band of 31.32 um and,
with the partitions at 54% and the die at 1.6:1, a die of 240.19 x 150.12 um and
partitions of 55.30 x 113.40 um. After this change every gcell edge of the band
that global routing counts over its adjusted capacity still has free tracks.
This is a departure from the requirement's 52%, entered in the plan (Derived
sizes).

Trials at the clock tree and global route
-----------------------------------------

===========  ==========  ===========  ======  ========  =================================================
run          WNS (ps)    TNS (ps)     hold    overflow  change
===========  ==========  ===========  ======  ========  =================================================
top-grt-4    -277.4      -124,082     +9.8    4,290     outline at 38%, ports buffered, new grid
top-grt-5    -79.4       -6,575       +5.3    374       one row of halo under the strip, clamp copies
top-grt-6    -149.7      -93,044      +7.5    457       clamps and buffers stood under their ports
top-grt-7    -405.8      -294,089     +8.1    675       clamp registers in the strip
top-grt-8    -26.0       -9,143       +8.7    327       clamp registers in the band above the strip
===========  ==========  ===========  ======  ========  =================================================

WNS and TNS are at the clock tree (SS, placement parasitics); top-grt-8 was
-33.1 ps on global routes after their repair. Overflow counts tracks over the
adjusted capacity of the layers.

Ports
  Every port now has a buffer (electrical, 1,701 ports without one in
  top-route-1). A hook before global placement buffers them, scan_en and
  scan_mode too, which the stock command leaves out because the constraints
  hold them by case analysis, and fences the shared-memory buffers into the
  south strip with their clamps.

Strip
  With buffers, the strip held 3,024 cells below 32 um of pins for each
  partition, and global placement spread them along it. Their wires then ran
  along the strip on its few horizontal tracks (300% in top-grt-4 at x = 110
  um). The halo between the partitions and the top's rows was cut from 1 um to
  one row, which gave the strip 12 rows, and a hook after global placement
  stands each clamp and buffer above its port. The strip then had no overflow.

Clamp enable
  The clamp enable ran from one register in the west column to all 1,512
  shared-memory clamps, and missed by 264 ps (u_pwr.clamp_q to smem3_data)::

      u_pwr.clamp_q$_SDFF_PP1_/CLK   408.92
      rebuffer3295/Y                 621.34  (long wire to the east)
      rebuffer3848/Y                 806.28
      u_iso.g_part[3].g_port[243].u_clamp.u_clamp/Y   1063.15
      smem3_data[153] (out)          1103.30   required 838.71

  The sequencer now keeps a copy of the register for each partition's clamps.
  Fenced into the strip (top-grt-7), a copy was clocked at 632 ps with 202 ps
  of slew, because the tree reached it over 120 um of wire. Stood in the band's
  lowest row above its partition's clamps (top-grt-8), it is clocked with the
  band's registers, and its enable runs down over the partition on M7.

Return path
  The stray-return check into the partitions' ret_valid (-173.8 ps in
  top-route-1) and, after the first RTL change, the port's tag into the
  lookahead register (-81 ps) and the return-data clock gates' enable (-42 ps)
  were mended in the RTL (commits of this pass).

Sign-off of top-route-2
-----------------------

=================================  ==================  ==================
figure                             top-route-1         top-route-2
=================================  ==================  ==================
setup slack, SS                    -173.8 ps           +9.3 ps
hold slack                         +4.2 ps             +9.2 ps
router markers, shorts             250, 22             0, 0
DRC markers judged                 12,499              0
IR drop VDD, VDDX, VSS             1.92, 5.91, 6.20%   9.50, 3.09, 2.52%
power on the workload              223.9 mW            224.9 mW
cell area                          3,866 um2           4,361 um2
die                                233.3 x 145.8 um    240.2 x 150.1 um
wire length                        283,007 um          255,369 um
failed checks                      8                   4
=================================  ==================  ==================

``slack``, ``routing``, ``drc``, ``lvs``, ``clocks``, ``constrained``, ``equiv``,
``rtl`` and ``crossings`` passed. The four that failed, with their lines::

    fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[14], ...
    fail drop/VDD: 9.5037 % (at most 1.6), 66.5 mV at load_slew8287 (6.75, 55.89)
    fail drop/VDDX: 3.0871 % (at most 1.6), 21.6 mV at u_part1 (95.04, 60.744)
    fail drop/VSS: 2.5157 % (at most 1.6), 17.6 mV at u_part1 (95.04, 60.36)
    fail synth/test=workload: fails from seed3: %Error: tce_stage.sv:281: Assertion failed ...
    fail tce_part: build/signoff/tce_part-full/report.json says FAIL, but changed since: ...

The seven scan outputs are gated by scan_mode, which the constraints hold at 0,
so the stock port buffering left them out as constant. The hook now buffers
every port without a buffer. The column's VDD had no M8 or M9 strap, because
the M8 straps over the partitions' row carried VDDX and VSS across the column
too. The gate-level runs with a random start failed at time 0 on an assertion
of the partition's RTL, which the partition's reset does not yet guard through
the synchronizer's first edges (mended in the RTL). ``levels`` reads the
partition's sign-off from its standard folder, which the partition's runs of
this pass did not use.

Third to fifth route
--------------------

Each later route changed one cause of top-route-2's failures and was signed
off whole, with the partition's passing sign-off (part-route-7) in its standard
folder.

top-route-3
  The grid hook gave VDD its part of the straps (commit 6c0ef5c), and every
  port without a buffer got one. Setup +5.8 ps, hold +9.4 ps, no router or DRC
  marker, and ``levels``, ``gatesim`` and ``mutants`` passed. It failed two
  checks. Four scan-output buffers drove their ports at 0.36 ns of slew, and
  VDD dropped 25.7% at the east end of the south strip, whose VDD then came
  only from the west column along one 0.45 um M8 strap.

top-route-4
  A VDD strap of M9 now crosses the partitions to the strip every 22.4 um, and
  the inserted port buffers are BUFx4f (commit 24964f5). ``electrical`` passed,
  and the drop fell to 1.65% on VDD, 2.41% on VDDX and 2.00% on VSS. With the
  new placement the lookup of the port's tag missed by 22.6 ps::

      fail setup/func/SS: -0.022559 ns (at least 0), l2_ret_tag[1] to u_rob.tag_awaited$_SDFF_PP0_/D

  Synthesis had built the 96-way select as a chain of six AND-OR gates. The
  RTL now selects in two decoded steps (commit dc5f84e). The run was stopped
  after ``ir``, so its ``drc`` and ``mutants`` did not run.

top-route-5
  The layout of the RTL freeze (commit dc5f84e). Its figures are below, and the
  sign-off's check lines are in ``runs/top_fifth_route_signoff.txt``.

=================================  ======================  ======================
figure                             top-route-1             top-route-5
=================================  ======================  ======================
setup slack SS, TT, FF (func)      -173.8, +74.5, +154.0   +5.1, +119.7, +175.1
setup slack SS, FF (shift)         +274.1, +604.1          +168.3, +540.5
hold slack SS, TT, FF              +22.3, +10.8, +4.2      +28.3, +16.1, +8.8
clock skew, port skew              17.8, 10.2 ps           16.3, 7.7 ps
clock latency, slew at TT          364 ps, 26.4 ps         356 ps, 33.5 ps
router markers, DRC judged         250, 12,499             0, 0
IR drop VDD, VDDX, VSS             1.92, 5.91, 6.20%       1.48, 2.41, 2.00%
power on the workload              223.9 mW                224.4 mW
placed cells, cell area            23,290, 3,866 um2       29,792, 4,409 um2
utilization with the partitions    87.4%                   83.7%
die                                233.3 x 145.8 um        240.2 x 150.1 um
wire length                        283,007 um              260,191 um
checks failed                      8                       2 (ir, levels)
=================================  ======================  ======================

The vddx_off mode has the figures of func at every corner. ``levels`` failed
because the partition's passing sign-off (part-route-7) had been made before
the last change of the top's RTL, which its testbench reads. After the
partition's sign-off was repeated (part-route-8, SIGNOFF PASS, the same
figures), the top's sign-off of the same layout (top-route-6, excerpt in
``runs/top_sixth_route_signoff.txt``) passed 28 checks with the same figures
and ended SIGNOFF OPEN on the IR drop of VDDX and VSS, which
``signoff/pending`` lists.

The project's own checks on the same layout: every chain of both final
netlists shifts (``make scan-part``, ``make scan-top``). Flat timing meets
hold in every mode and corner (+8.8 ps at FF, +18.8 ps at SS) and setup in
shift and vddx_off, and misses setup by 5.5 ps at SS in func on 163
shared-memory outputs, for the cause given in the plan (Clock trees). The
clock report holds the flat clock slew at TT to 55.8 ps. The region check
finds the band at 51.7%, the column at 33.3%, the strip at 36.6%, channels of
3.02 um and no SLVT cell.
