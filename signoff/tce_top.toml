include = "signoff/tce_top.limits.toml"
design = "design.json"

[files]
synth = "build/tce_top/synth.v"
def = "build/tce_top/final.def"
gds = "build/tce_top/final.gds"

# Release 1.5's logic for each function that release 1.6 mends
[[fault]]
patch = "tests/faults/release_1_5_ahb_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/release_1_5_handshake_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/release_1_5_lost_skid.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/release_1_5_clamped_fail.patch"
fails = "bench"

[[mode]]
name = "func"
sdc = ["constraints/tce_top.sdc"]

[[mode]]
name = "vddx_off"
sdc = ["constraints/tce_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tce_top.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_fault_pkg.sv", "rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_fault_pkg.sv", "rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "tce_part"
lef = "build/tce_part/routed/tce_part.lef"
gds = "build/tce_part/final.gds"
lib = { slow = "build/tce_part/routed/tce_part_slow.lib", typical = "build/tce_part/routed/tce_part_typical.lib", fast = "build/tce_part/routed/tce_part_fast.lib" }

# Bumps on a 50 um grid, two rows over the partitions and one in the band.
# VSS alternates with VDDX over the partitions and with VDD in the band, and
# each pad covers five M9 straps of its own net. Each bump feeds every strap
# under its 16 um pad, at its centre row and 6 um above and below.
# This section is written by scripts/bump_sources.py from the power grid.
[power]
sources.VDDX = [
    ["M9", 6.214, 29.910], ["M9", 6.214, 35.910], ["M9", 6.214, 41.910],
    ["M9", 9.155, 29.910], ["M9", 9.155, 35.910], ["M9", 9.155, 41.910],
    ["M9", 12.096, 29.910], ["M9", 12.096, 35.910], ["M9", 12.096, 41.910],
    ["M9", 15.037, 29.910], ["M9", 15.037, 35.910], ["M9", 15.037, 41.910],
    ["M9", 17.978, 29.910], ["M9", 17.978, 35.910], ["M9", 17.978, 41.910],
    ["M9", 106.214, 29.910], ["M9", 106.214, 35.910], ["M9", 106.214, 41.910],
    ["M9", 109.155, 29.910], ["M9", 109.155, 35.910], ["M9", 109.155, 41.910],
    ["M9", 112.096, 29.910], ["M9", 112.096, 35.910], ["M9", 112.096, 41.910],
    ["M9", 115.037, 29.910], ["M9", 115.037, 35.910], ["M9", 115.037, 41.910],
    ["M9", 117.978, 29.910], ["M9", 117.978, 35.910], ["M9", 117.978, 41.910],
    ["M9", 206.214, 29.910], ["M9", 206.214, 35.910], ["M9", 206.214, 41.910],
    ["M9", 209.155, 29.910], ["M9", 209.155, 35.910], ["M9", 209.155, 41.910],
    ["M9", 212.096, 29.910], ["M9", 212.096, 35.910], ["M9", 212.096, 41.910],
    ["M9", 215.037, 29.910], ["M9", 215.037, 35.910], ["M9", 215.037, 41.910],
    ["M9", 217.978, 29.910], ["M9", 217.978, 35.910], ["M9", 217.978, 41.910],
    ["M9", 56.214, 79.910], ["M9", 56.214, 85.910], ["M9", 56.214, 91.910],
    ["M9", 59.155, 79.910], ["M9", 59.155, 85.910], ["M9", 59.155, 91.910],
    ["M9", 62.096, 79.910], ["M9", 62.096, 85.910], ["M9", 62.096, 91.910],
    ["M9", 65.037, 79.910], ["M9", 65.037, 85.910], ["M9", 65.037, 91.910],
    ["M9", 67.978, 79.910], ["M9", 67.978, 85.910], ["M9", 67.978, 91.910],
    ["M9", 156.214, 79.910], ["M9", 156.214, 85.910], ["M9", 156.214, 91.910],
    ["M9", 159.155, 79.910], ["M9", 159.155, 85.910], ["M9", 159.155, 91.910],
    ["M9", 162.096, 79.910], ["M9", 162.096, 85.910], ["M9", 162.096, 91.910],
    ["M9", 165.037, 79.910], ["M9", 165.037, 85.910], ["M9", 165.037, 91.910],
    ["M9", 167.978, 79.910], ["M9", 167.978, 85.910], ["M9", 167.978, 91.910],
]
sources.VDD = [
    ["M9", 6.214, 129.910], ["M9", 6.214, 135.910], ["M9", 6.214, 141.910],
    ["M9", 9.155, 129.910], ["M9", 9.155, 135.910], ["M9", 9.155, 141.910],
    ["M9", 12.096, 129.910], ["M9", 12.096, 135.910], ["M9", 12.096, 141.910],
    ["M9", 15.037, 129.910], ["M9", 15.037, 135.910], ["M9", 15.037, 141.910],
    ["M9", 17.978, 129.910], ["M9", 17.978, 135.910], ["M9", 17.978, 141.910],
    ["M9", 106.214, 129.910], ["M9", 106.214, 135.910], ["M9", 106.214, 141.910],
    ["M9", 109.155, 129.910], ["M9", 109.155, 135.910], ["M9", 109.155, 141.910],
    ["M9", 112.096, 129.910], ["M9", 112.096, 135.910], ["M9", 112.096, 141.910],
    ["M9", 115.037, 129.910], ["M9", 115.037, 135.910], ["M9", 115.037, 141.910],
    ["M9", 117.978, 129.910], ["M9", 117.978, 135.910], ["M9", 117.978, 141.910],
    ["M9", 206.214, 129.910], ["M9", 206.214, 135.910], ["M9", 206.214, 141.910],
    ["M9", 209.155, 129.910], ["M9", 209.155, 135.910], ["M9", 209.155, 141.910],
    ["M9", 212.096, 129.910], ["M9", 212.096, 135.910], ["M9", 212.096, 141.910],
    ["M9", 215.037, 129.910], ["M9", 215.037, 135.910], ["M9", 215.037, 141.910],
    ["M9", 217.978, 129.910], ["M9", 217.978, 135.910], ["M9", 217.978, 141.910],
]
sources.VSS = [
    ["M9", 56.214, 29.910], ["M9", 56.214, 35.910], ["M9", 56.214, 41.910],
    ["M9", 59.155, 29.910], ["M9", 59.155, 35.910], ["M9", 59.155, 41.910],
    ["M9", 62.096, 29.910], ["M9", 62.096, 35.910], ["M9", 62.096, 41.910],
    ["M9", 65.037, 29.910], ["M9", 65.037, 35.910], ["M9", 65.037, 41.910],
    ["M9", 67.978, 29.910], ["M9", 67.978, 35.910], ["M9", 67.978, 41.910],
    ["M9", 156.214, 29.910], ["M9", 156.214, 35.910], ["M9", 156.214, 41.910],
    ["M9", 159.155, 29.910], ["M9", 159.155, 35.910], ["M9", 159.155, 41.910],
    ["M9", 162.096, 29.910], ["M9", 162.096, 35.910], ["M9", 162.096, 41.910],
    ["M9", 165.037, 29.910], ["M9", 165.037, 35.910], ["M9", 165.037, 41.910],
    ["M9", 167.978, 29.910], ["M9", 167.978, 35.910], ["M9", 167.978, 41.910],
    ["M9", 6.214, 79.910], ["M9", 6.214, 85.910], ["M9", 6.214, 91.910],
    ["M9", 9.155, 79.910], ["M9", 9.155, 85.910], ["M9", 9.155, 91.910],
    ["M9", 12.096, 79.910], ["M9", 12.096, 85.910], ["M9", 12.096, 91.910],
    ["M9", 15.037, 79.910], ["M9", 15.037, 85.910], ["M9", 15.037, 91.910],
    ["M9", 17.978, 79.910], ["M9", 17.978, 85.910], ["M9", 17.978, 91.910],
    ["M9", 106.214, 79.910], ["M9", 106.214, 85.910], ["M9", 106.214, 91.910],
    ["M9", 109.155, 79.910], ["M9", 109.155, 85.910], ["M9", 109.155, 91.910],
    ["M9", 112.096, 79.910], ["M9", 112.096, 85.910], ["M9", 112.096, 91.910],
    ["M9", 115.037, 79.910], ["M9", 115.037, 85.910], ["M9", 115.037, 91.910],
    ["M9", 117.978, 79.910], ["M9", 117.978, 85.910], ["M9", 117.978, 91.910],
    ["M9", 206.214, 79.910], ["M9", 206.214, 85.910], ["M9", 206.214, 91.910],
    ["M9", 209.155, 79.910], ["M9", 209.155, 85.910], ["M9", 209.155, 91.910],
    ["M9", 212.096, 79.910], ["M9", 212.096, 85.910], ["M9", 212.096, 91.910],
    ["M9", 215.037, 79.910], ["M9", 215.037, 85.910], ["M9", 215.037, 91.910],
    ["M9", 217.978, 79.910], ["M9", 217.978, 85.910], ["M9", 217.978, 91.910],
    ["M9", 56.214, 129.910], ["M9", 56.214, 135.910], ["M9", 56.214, 141.910],
    ["M9", 59.155, 129.910], ["M9", 59.155, 135.910], ["M9", 59.155, 141.910],
    ["M9", 62.096, 129.910], ["M9", 62.096, 135.910], ["M9", 62.096, 141.910],
    ["M9", 65.037, 129.910], ["M9", 65.037, 135.910], ["M9", 65.037, 141.910],
    ["M9", 67.978, 129.910], ["M9", 67.978, 135.910], ["M9", 67.978, 141.910],
    ["M9", 156.214, 129.910], ["M9", 156.214, 135.910], ["M9", 156.214, 141.910],
    ["M9", 159.155, 129.910], ["M9", 159.155, 135.910], ["M9", 159.155, 141.910],
    ["M9", 162.096, 129.910], ["M9", 162.096, 135.910], ["M9", 162.096, 141.910],
    ["M9", 165.037, 129.910], ["M9", 165.037, 135.910], ["M9", 165.037, 141.910],
    ["M9", 167.978, 129.910], ["M9", 167.978, 135.910], ["M9", 167.978, 141.910],
]

# Peak power of one partition, from the partition's own power analysis on
# the same window (the layout of run part-route-15, power_mw 53.967)
macro_mw.tce_part = 53.967

# Peak power on the workload run's full-rate window, from the L2 request of
# the first sector of tile 3 to that of tile 21, over which the bench
# measures the read rate
from_ns = 1367.591
to_ns = 3723.719

# Functional ports in shift, at the budgets of the functional modes
[[timing.port]]
name = "l2_ret_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "l2_req_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bar_*"
modes = ["shift"]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "smem*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pass_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.82]
output_ns = [0.0, 0.82]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Ports outside the specification's budgets
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hresetn"
input_ns = [0.0, 0.82]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pwr_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in"
modes = ["func", "vddx_off"]
input_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 4

[[timing.port]]
name = "scan_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Asynchronous inputs and the register handshake
[[crossing]]
scheme = "synchroniser"
from = ["pwr_vddx_good"]
reason = "the board's power-good acknowledge, two stages in core_clk in the sequencer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
reason = "the core reset is synchronized in core_clk, and in hclk for the register handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_sync_core_active.stage2*"]
reason = "the hclk half's view of the core reset, brought back to core_clk so that the core half clears its acknowledge only once the hclk half has seen the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.active_q*"]
reason = "the AHB-Lite slave's out-of-reset flag, two stages in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_sync_ahb_active.stage2*"]
reason = "the core half's view of the slave's reset, brought back to hclk so that the slave clears its half of the handshake only once the core half has seen the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.req_q*"]
reason = "request toggle of the register handshake, two stages in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q*"]
reason = "acknowledge toggle of the register handshake, two stages in hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.index_q*", "u_ahb.write_q*", "u_ahb.wdata_q*"]
reason = "held from the request toggle until the acknowledge returns, cleared by hresetn only once the core half has seen that reset, and read only while the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q*"]
reason = "held from the acknowledge toggle until the next request, cleared by the core reset only once the hclk half has seen that reset, and taken only when the synchronized acknowledge matches the request"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Unused bus inputs
[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]",
         "ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]",
         "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]",
         "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]",
         "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
         "ahb_haddr[30]", "ahb_haddr[31]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]",
         "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]",
         "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
         "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
         "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
         "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]",
         "ahb_hwdata[31]"]
reason = "only word accesses at ahb_haddr[11:2] are decoded, the writable fields use ahb_hwdata[2:0], and the burst, size, protection and lock signals have no use in this slave"
