# Four-state simulation of the final netlists by poppy, without timing

GATESIM_DIR := $(BUILD)/gatesim
GATESIM_PART_NETLIST ?= $(BUILD)/tce_part/results/asap7/tce_part/base/6_final.v
GATESIM_TOP_NETLIST ?= $(BUILD)/tce_top/results/asap7/tce_top/base/6_final.v
GATESIM_THREADS ?= 4
GATESIM_SEED ?= 1
GATESIM_TIMEOUT ?= 1200
GATESIM_POWER_OFFS ?= 2
GATESIM_RESET_ARGS ?=
GATESIM_BAD_CLAMP ?= u_iso.g_part[0].g_report[0].u_clamp.u_clamp
GATESIM_SIM = timeout $(GATESIM_TIMEOUT) poppy sim --timescale 1ns/1ps -nospecify --threads $(GATESIM_THREADS) \
  --build-threads $(GATESIM_THREADS) --seed $(GATESIM_SEED)

GATESIM_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_CELL_GROUPS := INVBUF SIMPLE AO OA SEQ
GATESIM_CELLS = $(foreach group,$(GATESIM_CELL_GROUPS),$(wildcard $(GATESIM_CELL_DIR)/asap7sc7p5t_$(group)_RVT_*.v))
GATESIM_FAULT_PKG := rtl/models/fakeregfile_fault_pkg.sv
GATESIM_MODELS := $(filter-out $(GATESIM_FAULT_PKG),$(sort $(wildcard rtl/models/*.sv)))
GATESIM_TB_DIR ?= tb
GATESIM_BENCH = $(GATESIM_FAULT_PKG) $(GATESIM_TB_DIR)/tce_tb_pkg.sv

.PHONY: gl-reset-part gl-reset-top gl-power gl-power-bad-clamp

# Copy a final netlist without its fill, decap and tap cells, which have no
# model and no function. The copy is rewritten only when it changes.
define gatesim_netlist
	@mkdir -p $(@D)
	@test -f $(1) || { echo "gatesim: FAIL, no netlist $(1)"; exit 1; }
	@awk '$$1 ~ /^(FILLER|FILLERxp5|DECAP|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$$/ { skip = 1; dropped++ } \
	  skip { if ($$0 ~ /;/) skip = 0; next } { print } \
	  END { printf "gatesim: %s, %d physical cells left out\n", FILENAME, dropped > "/dev/stderr" }' $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "gatesim: copied $(1)"; fi
endef

$(GATESIM_DIR)/netlist/tce_part.v: FORCE
	$(call gatesim_netlist,$(GATESIM_PART_NETLIST))

$(GATESIM_DIR)/netlist/tce_top.v: FORCE
	$(call gatesim_netlist,$(GATESIM_TOP_NETLIST))

# Write the low and super-low threshold models as renamed copies of the
# regular ones. The kit models its RVT cells only, and the primitives are
# defined once.
$(GATESIM_DIR)/cells_other_vt.v: $(GATESIM_CELLS) tools/gatesim.mk
	@mkdir -p $(@D)
	@test $(words $(GATESIM_CELLS)) -eq $(words $(GATESIM_CELL_GROUPS)) \
	  || { echo "gatesim: FAIL, cell models missing in $(GATESIM_CELL_DIR)"; exit 1; }
	@echo "gatesim: models of the L and SL cells"
	@for flavor in L SL; do \
	  sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(GATESIM_CELLS); \
	done > $@

# Take one clamp out of a copy of the top, its partition output wired
# straight to the clamp's output net. The clamps are kept untouched by
# synthesis and layout, so pin A is still the partition output.
$(GATESIM_DIR)/netlist/tce_top_bad_clamp.v: $(GATESIM_DIR)/netlist/tce_top.v
	@CLAMP='\$(GATESIM_BAD_CLAMP)' awk 'BEGIN { name = ENVIRON["CLAMP"] } \
	  $$2 == name { inside = 1; text = ""; cell = $$1 } \
	  inside { text = text $$0; if ($$0 !~ /;/) next; inside = 0; removed++; \
	    match(text, /\.A\([^)]*\)/); input = substr(text, RSTART + 3, RLENGTH - 4); \
	    match(text, /\.Y\([^)]*\)/); output = substr(text, RSTART + 3, RLENGTH - 4); \
	    print " assign " output " = " input ";"; \
	    printf "gatesim: %s %s replaced by assign %s = %s\n", cell, name, output, input > "/dev/stderr"; next } \
	  { print } \
	  END { if (removed != 1) { printf "gatesim: FAIL, %d instances named %s\n", removed, name > "/dev/stderr"; exit 1 } }' \
	  $< > $@

# Write the hooks of the power bench from a top and partition netlist: the
# top's output ports and always-on flops, and each partition's outputs,
# inputs, flops and macros. While VDDX is off every partition input is
# forced unknown at the cells that load it, so that the running clock
# carries unknowns into every flop. Forces on the flops themselves, or
# writes to their cells' timing notifiers, would set the state at once but
# slow the simulation a hundredfold. A port is never forced from inside,
# because the force would reach the top's net as well.
define GATESIM_HOOKS
import re
import sys

OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN")
PORT = re.compile(r"^ (input|output) (?:\[(\d+):(\d+)\] )?(\S+);", re.M)
CELL = re.compile(r"^ (\S+_ASAP7_75t_(?:R|L|SL)|fakeregfile_\d+x\d+|tce_part) (\\\S+|\S+) +\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]+)\s*\)")


def read(path):
    text = open(path).read()
    ports = [(kind, name, int(high) - int(low) + 1 if high else 1) for kind, high, low, name in PORT.findall(text)]
    cells = [(cell, name, {pin: net.strip() for pin, net in PIN.findall(pins)}) for cell, name, pins in CELL.findall(text)]
    return ports, cells


def flops(cells):
    # A flop whose output is open, such as a spare, lists no output pin
    return [(name, "QN" if "QN" in pins or re.match(r"(SDFH|DFF[HL]QN)", cell) else "Q")
            for cell, name, pins in cells if re.match(r"(SDF|DFF)", cell)]


def plain(name):
    return name[1:] if name.startswith("\\") else name


top_path, part_path = sys.argv[1:3]
top_ports, top_cells = read(top_path)
part_ports, part_cells = read(part_path)
outputs = [(name, width) for kind, name, width in top_ports if kind == "output"]
parts = [name for cell, name, pins in top_cells if cell == "tce_part"]
always_on = flops(top_cells)
part_flops = flops(part_cells)
part_outputs = [(name, width) for kind, name, width in part_ports if kind == "output"]
input_bits = set()
for kind, name, width in part_ports:
    if kind == "input" and name != "core_clk":
        input_bits.update([name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)])
loads = []
for cell, name, pins in part_cells:
    if "_ASAP7_75t_" in cell and any(net in input_bits for pin, net in pins.items() if pin not in OUTPUT_PINS):
        loads.extend((name, pin) for pin in OUTPUT_PINS if pin in pins)
    # Tie cells lose their value with VDDX as well, the spare flops' ties too
    elif cell.startswith(("TIEHI", "TIELO")):
        loads.append((name, "H" if cell.startswith("TIEHI") else "L"))
macros = [(name, int(re.match(r"fakeregfile_(\d+)x", cell).group(1))) for cell, name, pins in part_cells
          if cell.startswith("fakeregfile_")]
if not (outputs and parts and always_on and part_flops and part_outputs and loads):
    sys.exit("gatesim: FAIL, no output, partition, flop or input load found")

write = sys.stdout.write
write(f"// Hooks of {top_path} and {part_path}\n\n")
write(f"localparam int OUTPUT_PORTS = {len(outputs)};\n")
write(f"localparam int AON_FLOPS = {len(always_on)};\n")
write(f"localparam int PART_FLOPS = {len(parts) * len(part_flops)};\n")
write(f"localparam int PART_OUTPUT_BITS = {len(parts) * sum(width for name, width in part_outputs)};\n")
write(f"localparam int PART_INPUT_LOADS = {len(parts) * len(loads)};\n")
write(f"localparam int PART_MACROS = {len(parts) * len(macros)};\n\n")
write("wire [255:0] output_value [OUTPUT_PORTS];\nstring output_name [OUTPUT_PORTS];\nint output_width [OUTPUT_PORTS];\n")
write("wire [AON_FLOPS-1:0] aon_q;\nstring aon_name [AON_FLOPS];\nwire [PART_FLOPS-1:0] part_q;\n\n")
for index, (name, width) in enumerate(outputs):
    write(f"assign output_value[{index}] = 256'(bench.dut.{name});\n")
for index, (name, pin) in enumerate(always_on):
    write(f"assign aon_q[{index}] = bench.dut.{name} .{pin};\n")
for index, (part, (name, pin)) in enumerate((part, flop) for part in parts for flop in part_flops):
    write(f"assign part_q[{index}] = bench.dut.{part}.{name} .{pin};\n")
write("\ninitial begin\n")
for index, (name, width) in enumerate(outputs):
    write(f'  output_name[{index}] = "{name}";\n  output_width[{index}] = {width};\n')
for index, (name, pin) in enumerate(always_on):
    write(f'  aon_name[{index}] = "{plain(name)}";\n')
write("end\n")
tasks = {
    "force_partition_outputs": [f"force bench.dut.{part}.{name} = 'x;" for part in parts for name, width in part_outputs],
    "release_partition_outputs": [f"release bench.dut.{part}.{name};" for part in parts for name, width in part_outputs],
    "force_partition_inputs": [f"force bench.dut.{part}.{name} .{pin} = 'x;" for part in parts for name, pin in loads],
    "release_partition_inputs": [f"release bench.dut.{part}.{name} .{pin};" for part in parts for name, pin in loads],
    "lose_macro_contents": [f"for (int i = 0; i < {depth}; i++) bench.dut.{part}.{name} .mem[i] = 'x;\n"
                            f"  force bench.dut.{part}.{name} .rdata_out = 'x;" for part in parts for name, depth in macros],
    "release_macro_outputs": [f"release bench.dut.{part}.{name} .rdata_out;" for part in parts for name, depth in macros],
}
for task, lines in tasks.items():
    write(f"\ntask automatic {task}();\n" + "".join(f"  {line}\n" for line in lines) + "endtask\n")
endef
export GATESIM_HOOKS

define gatesim_hooks
	@mkdir -p $(@D)
	@echo "gatesim: hooks of $(1) and $(2)"
	@python3 -c "$$GATESIM_HOOKS" $(1) $(2) > $@
	@grep '^localparam' $@
endef

$(GATESIM_DIR)/power/tce_gl_power_hooks.svh: $(GATESIM_DIR)/netlist/tce_top.v $(GATESIM_DIR)/netlist/tce_part.v tools/gatesim.mk
	$(call gatesim_hooks,$(GATESIM_DIR)/netlist/tce_top.v,$(GATESIM_DIR)/netlist/tce_part.v)

$(GATESIM_DIR)/power-bad-clamp/tce_gl_power_hooks.svh: $(GATESIM_DIR)/netlist/tce_top_bad_clamp.v \
    $(GATESIM_DIR)/netlist/tce_part.v tools/gatesim.mk
	$(call gatesim_hooks,$(GATESIM_DIR)/netlist/tce_top_bad_clamp.v,$(GATESIM_DIR)/netlist/tce_part.v)

# Run one simulation under its time limit, show its progress, and pass it
# only on a zero exit and its own PASS line
define gatesim_run
	@mkdir -p $(GATESIM_DIR)/logs
	@echo "gatesim: $(1), log $(GATESIM_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	$(GATESIM_SIM) $(2) 2>&1 | tee $(GATESIM_DIR)/logs/$(1).log \
	  | { grep --line-buffered -E '^(reset-x|gl-power|GL-|BENCH FAIL|bench:|power:|ERROR)' || true; }; \
	status=$${PIPESTATUS[0]}; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "gatesim: $(1) FAILED, timed out after $(GATESIM_TIMEOUT) s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "gatesim: $(1) FAILED, the simulator exited with $$status after $$seconds s"; exit 1; \
	elif ! grep '^GL-' $(GATESIM_DIR)/logs/$(1).log | tail -n 1 | grep -q '^GL-[A-Z]* PASS' \
	     || grep -q '^GL-[A-Z]* FAIL' $(GATESIM_DIR)/logs/$(1).log; then \
	  echo "gatesim: $(1) FAILED after $$seconds s, no PASS line"; exit 1; \
	else \
	  echo "gatesim: $(1) passed in $$seconds s"; \
	fi
endef

# Start the partition from X with idle inputs, and check its control outputs after rst_n
gl-reset-part: $(GATESIM_DIR)/netlist/tce_part.v $(GATESIM_DIR)/cells_other_vt.v
	$(call gatesim_run,reset-part,--top tce_gl_reset_tb +define+TCE_GL_PART $(GATESIM_BENCH) $(GATESIM_TB_DIR)/tce_gl_reset_tb.sv \
	  $(GATESIM_CELLS) $(GATESIM_DIR)/cells_other_vt.v $(GATESIM_MODELS) $< $(GATESIM_RESET_ARGS))

# Start the whole engine from X with idle inputs, and check its control outputs after each reset
gl-reset-top: $(GATESIM_DIR)/netlist/tce_top.v $(GATESIM_DIR)/netlist/tce_part.v $(GATESIM_DIR)/cells_other_vt.v
	$(call gatesim_run,reset-top,--top tce_gl_reset_tb $(GATESIM_BENCH) $(GATESIM_TB_DIR)/tce_gl_reset_tb.sv \
	  $(GATESIM_CELLS) $(GATESIM_DIR)/cells_other_vt.v $(GATESIM_MODELS) $(GATESIM_DIR)/netlist/tce_part.v $< \
	  $(GATESIM_RESET_ARGS))

# Power the partitions off and on under traffic, with their outputs and state unknown while off
gatesim_power = $(call gatesim_run,$(1),--top tce_gl_power_tb -I$(GATESIM_TB_DIR) -I$(GATESIM_DIR)/$(1) $(GATESIM_BENCH) $(GATESIM_TB_DIR)/tce_tb.sv \
  $(GATESIM_TB_DIR)/tce_gl_power_tb.sv $(GATESIM_CELLS) $(GATESIM_DIR)/cells_other_vt.v $(GATESIM_MODELS) \
  $(GATESIM_DIR)/netlist/tce_part.v $(2) +test=power +period_ns=0.909 +seed=$(GATESIM_SEED) \
  +power_offs=$(GATESIM_POWER_OFFS))

gl-power: $(GATESIM_DIR)/power/tce_gl_power_hooks.svh $(GATESIM_DIR)/cells_other_vt.v
	$(call gatesim_power,power,$(GATESIM_DIR)/netlist/tce_top.v)

# The same on a top whose one clamp is taken out, which must fail
gl-power-bad-clamp: $(GATESIM_DIR)/power-bad-clamp/tce_gl_power_hooks.svh $(GATESIM_DIR)/cells_other_vt.v
	$(call gatesim_power,power-bad-clamp,$(GATESIM_DIR)/netlist/tce_top_bad_clamp.v)
