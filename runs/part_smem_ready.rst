Staging read on smem_ready
==========================

The first placement of ``tce_part`` (run part-placed-1) missed the core clock by
78 ps, all of it on paths that start at ``smem_ready``::

    Startpoint: smem_ready (input port clocked by core_clk)
    Endpoint: u_stage.filled[6]$_SDFF_PP0_
                            570.00  570.00 ^ input external delay
    ...               AO221x1 AO221x1 AO221x1 ...    914.19   data arrival time
    u_stage.filled[6]$_SDFF_PP0_/D           -72.60 (VIOLATED)

The staging buffer read its macro only when the port was free or about to be
freed, so ``smem_ready``, which arrives 570 ps into the cycle at the partition,
drove the macros' read enable, the read pointer and the fill count. Synthesis
folded the read enable into the carry chain of the count, which put seven gates
behind the late input.

The fix adds a skid register behind the macro output. The macro is now read
while the port, the macro output and the skid register together hold at most
two beats, a condition of registers alone, so ``smem_ready`` reaches only the
load enables of the port and skid registers. The latency from return to write
stays 11 cycles (the partition's own smoke test measured 11) and the port keeps
one beat a cycle with ``smem_ready`` high.

==============  ===============  ================
figure          part-placed-1    part-placed-2
==============  ===============  ================
WNS             -78.0 ps         +12.8 ps
TNS             -323.2 ps        0.0 ps
cells           7,556            8,679
area, placed    3,420 um2        3,419 um2
==============  ===============  ================

Hold at the fast corner (-18.9 ps) is unrepaired at this stage. The top-level
testbench had not run on this change when it was made.
