# Power windows and idle power

POWER_DIR ?= $(BUILD)/power
POWER_PROBE_THREADS ?= 4
POWER_WINDOW_RUNS ?= $(foreach run,$(BENCH_RUNS),$(subst +test=,,$(run)))

# The idle window, from make power-windows: the crossing run holds no
# descriptor from the end of its power-up to its first descriptor, with VDDX on
POWER_IDLE_RUN ?= test=crossing
POWER_IDLE_FROM_NS ?= 969.449
POWER_IDLE_TO_NS ?= 4224.578

.PHONY: power-windows power-idle

$(POWER_DIR)/probe/Vpower_window_probe: $(BENCH_DIR)/bench.f $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_INCLUDES) scripts/power_window_probe.sv
	@mkdir -p $(@D)
	@echo "power: building the bench with the window probe"
	$(VERILATOR) --binary --timing -j $(POWER_PROBE_THREADS) --timescale 1ns/1ps -Wno-fatal -Itb \
	  --top-module power_window_probe --Mdir $(@D) -f $(BENCH_DIR)/bench.f scripts/power_window_probe.sv \
	  > $(POWER_DIR)/probe-build.log 2>&1 || { tail -n 20 $(POWER_DIR)/probe-build.log; exit 1; }

# Trace the locked bench's runs and derive the peak and idle windows
power-windows: $(POWER_DIR)/probe/Vpower_window_probe
	@for run in $(POWER_WINDOW_RUNS); do \
	  echo "power: tracing run $$run"; \
	  $< +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(POWER_DIR)/$$run.log 2>&1 || exit 1; \
	  grep -q '^BENCH PASS' $(POWER_DIR)/$$run.log || { echo "power: run $$run failed"; exit 1; }; \
	done
	python3 scripts/power_windows.py $(BENCH_PERIOD_NS) $(foreach run,$(POWER_WINDOW_RUNS),$(POWER_DIR)/$(run).log) \
	  | tee $(POWER_DIR)/windows.txt

# Power of both levels on the idle window, the partition first, since the
# top counts each partition at the partition's own figure
power-idle:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_config.py --toml signoff/tce_part.toml --out $(POWER_DIR)/tce_part_idle.toml \
	  --run "$(POWER_IDLE_RUN)" --from-ns $(POWER_IDLE_FROM_NS) --to-ns $(POWER_IDLE_TO_NS)
	signoff run $(POWER_DIR)/tce_part_idle.toml --only power -j $(SIGNOFF_CORES) --out $(POWER_DIR)/tce_part-idle
	python3 scripts/power_config.py --toml signoff/$(TOP_CONFIG).toml --out $(POWER_DIR)/tce_top_idle.toml \
	  --run "$(POWER_IDLE_RUN)" --from-ns $(POWER_IDLE_FROM_NS) --to-ns $(POWER_IDLE_TO_NS) \
	  --part-report $(POWER_DIR)/tce_part-idle/report.json
	signoff run $(POWER_DIR)/tce_top_idle.toml --only power -j $(SIGNOFF_CORES) --out $(POWER_DIR)/tce_top-idle
