include = "signoff/tce_top.limits.toml"
design = "design.json"

[files]
synth = "build/tce_top/synth.v"
def = "build/tce_top/final.def"
gds = "build/tce_top/final.gds"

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

# Bumps on a 50 um grid, centred on the die. VSS alternates with VDDX
# over the partitions and with VDD elsewhere. Each bump feeds every M9 strap
# of its net under a 16 um pad, at its centre row and 6 um above and below.
# This section is written by scripts/bump_sources.py from the power grid.
[power]
sources.VDDX = [
    ["M9", 16.864, 19.060], ["M9", 16.864, 25.060], ["M9", 16.864, 31.060],
    ["M9", 28.064, 19.060], ["M9", 28.064, 25.060], ["M9", 28.064, 31.060],
    ["M9", 117.664, 19.060], ["M9", 117.664, 25.060], ["M9", 117.664, 31.060],
    ["M9", 123.264, 19.060], ["M9", 123.264, 25.060], ["M9", 123.264, 31.060],
    ["M9", 212.864, 19.060], ["M9", 212.864, 25.060], ["M9", 212.864, 31.060],
    ["M9", 218.464, 19.060], ["M9", 218.464, 25.060], ["M9", 218.464, 31.060],
    ["M9", 72.864, 69.060], ["M9", 72.864, 75.060], ["M9", 72.864, 81.060],
    ["M9", 162.464, 69.060], ["M9", 162.464, 75.060], ["M9", 162.464, 81.060],
    ["M9", 168.064, 69.060], ["M9", 168.064, 75.060], ["M9", 168.064, 81.060],
    ["M9", 173.664, 69.060], ["M9", 173.664, 75.060], ["M9", 173.664, 81.060],
]
sources.VDD = [
    ["M9", 16.864, 119.060], ["M9", 16.864, 125.060], ["M9", 16.864, 131.060],
    ["M9", 22.464, 119.060], ["M9", 22.464, 125.060], ["M9", 22.464, 131.060],
    ["M9", 28.064, 119.060], ["M9", 28.064, 125.060], ["M9", 28.064, 131.060],
    ["M9", 117.664, 119.060], ["M9", 117.664, 125.060], ["M9", 117.664, 131.060],
    ["M9", 123.264, 119.060], ["M9", 123.264, 125.060], ["M9", 123.264, 131.060],
    ["M9", 212.864, 119.060], ["M9", 212.864, 125.060], ["M9", 212.864, 131.060],
    ["M9", 218.464, 119.060], ["M9", 218.464, 125.060], ["M9", 218.464, 131.060],
    ["M9", 224.064, 119.060], ["M9", 224.064, 125.060], ["M9", 224.064, 131.060],
]
sources.VSS = [
    ["M9", 64.464, 19.060], ["M9", 64.464, 25.060], ["M9", 64.464, 31.060],
    ["M9", 70.064, 19.060], ["M9", 70.064, 25.060], ["M9", 70.064, 31.060],
    ["M9", 75.664, 19.060], ["M9", 75.664, 25.060], ["M9", 75.664, 31.060],
    ["M9", 165.264, 19.060], ["M9", 165.264, 25.060], ["M9", 165.264, 31.060],
    ["M9", 170.864, 19.060], ["M9", 170.864, 25.060], ["M9", 170.864, 31.060],
    ["M9", 176.464, 19.060], ["M9", 176.464, 25.060], ["M9", 176.464, 31.060],
    ["M9", 14.064, 69.060], ["M9", 14.064, 75.060], ["M9", 14.064, 81.060],
    ["M9", 19.664, 69.060], ["M9", 19.664, 75.060], ["M9", 19.664, 81.060],
    ["M9", 25.264, 69.060], ["M9", 25.264, 75.060], ["M9", 25.264, 81.060],
    ["M9", 114.864, 69.060], ["M9", 114.864, 75.060], ["M9", 114.864, 81.060],
    ["M9", 120.464, 69.060], ["M9", 120.464, 75.060], ["M9", 120.464, 81.060],
    ["M9", 126.064, 69.060], ["M9", 126.064, 75.060], ["M9", 126.064, 81.060],
    ["M9", 215.664, 69.060], ["M9", 215.664, 75.060], ["M9", 215.664, 81.060],
    ["M9", 221.264, 69.060], ["M9", 221.264, 75.060], ["M9", 221.264, 81.060],
    ["M9", 226.864, 69.060], ["M9", 226.864, 75.060], ["M9", 226.864, 81.060],
    ["M9", 64.464, 119.060], ["M9", 64.464, 125.060], ["M9", 64.464, 131.060],
    ["M9", 70.064, 119.060], ["M9", 70.064, 125.060], ["M9", 70.064, 131.060],
    ["M9", 75.664, 119.060], ["M9", 75.664, 125.060], ["M9", 75.664, 131.060],
    ["M9", 165.264, 119.060], ["M9", 165.264, 125.060], ["M9", 165.264, 131.060],
    ["M9", 170.864, 119.060], ["M9", 170.864, 125.060], ["M9", 170.864, 131.060],
    ["M9", 176.464, 119.060], ["M9", 176.464, 125.060], ["M9", 176.464, 131.060],
]

# Peak power of one partition, from the partition's whole sign-off on its
# routed layout (run part-route-7, power_mw 52.74 on the workload)
macro_mw.tce_part = 52.74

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
from = ["core_rst_n", "hresetn"]
reason = "each reset is synchronized in its own clock and again in the other clock for the register handshake"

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
reason = "held from the request toggle until the acknowledge returns, and read only while the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_q*"]
reason = "held from the acknowledge toggle until the next request, and taken only when the synchronized acknowledge matches the request"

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
