# Memory BIST on the final netlists, by poppy in four states

GL_BIST_DIR := $(BUILD)/gl-bist
GL_BIST_PART_NETLIST ?= $(BUILD)/tce_part/results/asap7/tce_part/base/6_final.v
GL_BIST_TOP_NETLIST ?= $(BUILD)/tce_top/results/asap7/tce_top/base/6_final.v
GL_BIST_STDCELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GL_BIST_THREADS ?= 4
GL_BIST_SEED ?= 1
GL_BIST_WALL_SECONDS ?= 1800
# Macros to fault, one run each, numbered 6 * partition + lane, where lanes 0
# and 1 are the reorder buffer's 128x64 macros and lanes 2 to 5 the staging
# buffer's 64x64 macros
GL_BIST_FAULTS ?= $(shell seq 0 23)
GL_BIST_MODELS := rtl/models/fakeregfile_fault_pkg.sv \
  $(filter-out rtl/models/fakeregfile_fault_pkg.sv,$(sort $(wildcard rtl/models/*.sv)))
GL_BIST_TB_DIR ?= tb
GL_BIST_BENCH = $(GL_BIST_TB_DIR)/tce_gl_bist_tb.sv
GL_BIST_CLOCKS := $(shell python3 -c 'import json; c = {k["port"]: k["period_ns"] for k in json.load(open("design.json"))["clocks"]}; print("+core_ns=%s +hclk_ns=%s" % (c["core_clk"], c["hclk"]))')
GL_BIST_SIM = poppy sim --top tce_gl_bist_tb --timescale-override 1ns/1ps -nospecify --threads $(GL_BIST_THREADS) \
  --build-threads $(GL_BIST_THREADS) --seed $(GL_BIST_SEED) -I$(GL_BIST_DIR) -f $(GL_BIST_DIR)/files.f \
  $(GL_BIST_CLOCKS) +seed=$(GL_BIST_SEED)

.PHONY: gl-bist gl-bist-pass gl-bist-fault

# Copy the netlists, since a rerun of the flow may rewrite them during a run.
# Neither has a rule here, so that this check never starts a stage of the flow.
# Each copy is compared on every run, because the netlist given can change to
# an older file.
$(GL_BIST_DIR)/part.v: $(GL_BIST_PART_NETLIST) FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; echo "gl-bist: partition netlist $<"; }

$(GL_BIST_DIR)/top.v: $(GL_BIST_TOP_NETLIST) FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; echo "gl-bist: top netlist $<"; }

# Write the cell models for every threshold flavor
# The kit models its RVT cells only, so the LVT and SLVT models are renamed
# copies. The primitives come once, from the first file, and the physical cells
# get the kit's empty models in every flavor.
$(GL_BIST_DIR)/cells.v: $(wildcard $(GL_BIST_STDCELL_DIR)/*.v)
	@mkdir -p $(@D)
	@set -e; regular="$$(ls $(GL_BIST_STDCELL_DIR)/asap7sc7p5t_*_RVT_*.v) $(GL_BIST_STDCELL_DIR)/empty.v"; \
	  test $$(echo $$regular | wc -w) -ge 6 || { echo "gl-bist: cell models missing in $(GL_BIST_STDCELL_DIR)"; exit 1; }; \
	  awk '/^primitive /,/^endprimitive/' $(GL_BIST_STDCELL_DIR)/asap7sc7p5t_INVBUF_RVT_*.v > $@.new; \
	  for flavor in R L SL; do \
	    for file in $$regular; do \
	      awk '/^primitive /,/^endprimitive/ { next } { print }' $$file | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" >> $@.new; \
	    done; \
	  done
	@mv $@.new $@
	@echo "gl-bist: $$(grep -c '^module' $@) cell models in $@"

# Find the macros, the compare flops and the partitions in the netlists
# Each lane's compare flop of the March test is probed to tell which macro
# failed, since the BIST register holds one fail bit per partition only.
define GL_BIST_PATHS_SCRIPT
import re, sys
part_file, top_file, output = sys.argv[1:4]
part = re.sub(r"//[^\n]*", "", open(part_file).read())
top = re.sub(r"//[^\n]*", "", open(top_file).read())

def stop(message):
    sys.exit(f"gl-bist: {message}")

macros = {}
for cell, name in re.findall(r"^\s*(fakeregfile_\w+)\s+(\\\S+|\w+)\s*\(", part, re.M):
    lane = re.search(r"u_(rob|stage)\.g_lane\[(\d+)\]", name)
    if lane is None:
        stop(f"macro {name} is in no reorder or staging lane")
    number = int(lane.group(2)) + (2 if lane.group(1) == "stage" else 0)
    if number in macros:
        stop(f"two macros in lane {number}")
    macros[number] = (cell, name)
if sorted(macros) != list(range(6)):
    stop(f"found macro lanes {sorted(macros)} in {part_file}, expected 0 to 5")

flops = {}
for name, lane, pins in re.findall(r"^\s*\w+_ASAP7_75t_\w+\s+(\\u_mbist\.lane_failed\[(\d+)\]\S*)\s*\((.*?)\);", part, re.M | re.S):
    output_pin = re.search(r"\.(QN|Q)\s*\(", pins)
    if output_pin is None or int(lane) in flops:
        stop(f"compare flop {name} has no single output")
    flops[int(lane)] = (name, output_pin.group(1))
if sorted(flops) != list(range(6)):
    stop(f"found compare flops of lanes {sorted(flops)} in {part_file}, expected 0 to 5")

parts = re.findall(r"^\s*tce_part\s+(\w+)\s*\(", top, re.M)
if sorted(parts) != [f"u_part{p}" for p in range(4)]:
    stop(f"found partitions {parts} in {top_file}, expected u_part0 to u_part3")

lines = ["// Netlist paths of the macros and compare flops", ""]
names = ", ".join(f'"u_part{m // 6}.{macros[m % 6][1][1:] if macros[m % 6][1].startswith(chr(92)) else macros[m % 6][1]}"' for m in range(24))
cells = ", ".join(f'"{macros[m % 6][0]}"' for m in range(24))
lines += [f"localparam string MACRO_PATH [24] = '{{{names}}};", f"localparam string MACRO_CELL [24] = '{{{cells}}};", ""]
lines += ["function automatic int macro_model_index(int macro);", "  case (macro)"]
for m in range(24):
    lines.append(f"    {m}: return u_top.u_part{m // 6}.{macros[m % 6][1]} .macro_index;")
lines += ["    default: return -1;", "  endcase", "endfunction", ""]
for m in range(24):
    flop, pin = flops[m % 6]
    invert = "~" if pin == "QN" else ""
    macro = f"u_top.u_part{m // 6}.{macros[m % 6][1]} "
    lines.append(f"assign lane_flag[{m}] = {invert}u_top.u_part{m // 6}.{flop} .{pin};")
    lines.append(f"assign macro_read[{m}] = {macro}.ren_in;")
    lines.append(f"assign macro_write[{m}] = {macro}.wen_in;")
open(output, "w").write("\n".join(lines) + "\n")
print(f"gl-bist: 24 macros and their compare flops found in {part_file}")
endef

$(GL_BIST_DIR)/tce_gl_bist_paths.svh: export GL_BIST_PATHS_SCRIPT := $(value GL_BIST_PATHS_SCRIPT)
$(GL_BIST_DIR)/tce_gl_bist_paths.svh: $(GL_BIST_DIR)/part.v $(GL_BIST_DIR)/top.v
	python3 -c "$$GL_BIST_PATHS_SCRIPT" $(filter %.v,$^) $@

$(GL_BIST_DIR)/files.f: $(GL_BIST_DIR)/cells.v $(GL_BIST_MODELS) $(GL_BIST_DIR)/part.v $(GL_BIST_DIR)/top.v \
                        $(GL_BIST_DIR)/tce_gl_bist_paths.svh $(GL_BIST_BENCH)
	printf '%s\n' $(GL_BIST_DIR)/cells.v $(GL_BIST_MODELS) $(GL_BIST_DIR)/part.v $(GL_BIST_DIR)/top.v \
	  $(GL_BIST_TB_DIR)/tce_gl_bist_tb.sv > $@

# Run cases in turn, each passing only on exit 0 with GL BIST PASS as its last
# line, and fail at the end if any case failed
# $(1) cases, pass or faultN
define gl_bist_cases
@mkdir -p $(GL_BIST_DIR)/logs
@failed=0; \
  for name in $(1); do \
    case $$name in pass) plusargs= ;; fault*) plusargs=+fault_macro=$${name#fault} ;; esac; \
    log=$(GL_BIST_DIR)/logs/$$name.log; \
    echo "gl-bist: running $$name"; \
    start=$$(date +%s.%N); \
    timeout $(GL_BIST_WALL_SECONDS) $(GL_BIST_SIM) $$plusargs 2>&1 | tee $$log | grep --line-buffered -E '^(gl_bist|GL BIST)'; \
    status=$${PIPESTATUS[0]}; \
    seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
    if [ $$status -eq 0 ] && grep -v '^\s*$$' $$log | tail -n 1 | grep -qx 'GL BIST PASS'; then \
      echo "gl-bist: $$name passed in $$seconds s"; \
    else \
      echo "gl-bist: $$name FAILED (exit $$status) in $$seconds s, see $$log"; \
      tail -n 5 $$log; \
      failed=1; \
    fi; \
  done; \
  exit $$failed
endef

gl-bist-pass: $(GL_BIST_DIR)/files.f
	$(call gl_bist_cases,pass)

gl-bist-fault: $(GL_BIST_DIR)/files.f
	@test -n "$(strip $(GL_BIST_FAULTS))" || { echo "gl-bist: GL_BIST_FAULTS is empty"; exit 1; }
	$(call gl_bist_cases,$(addprefix fault,$(GL_BIST_FAULTS)))

gl-bist: $(GL_BIST_DIR)/files.f
	$(call gl_bist_cases,pass $(addprefix fault,$(GL_BIST_FAULTS)))
	@echo "gl-bist: PASS, every case"
