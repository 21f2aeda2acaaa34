BUILD ?= build

SIM_DIR := $(BUILD)/sim
SIM_TESTS := workload load25 idle fairness idle_single resets reset_drain reset_crossing credits arbiters apb random
SIM_PERIOD ?= 1.111
SIM_SEED ?= 1
SIM_THREADS ?= 2
SIM_SECONDS ?= 120

# the clock gate wrapper stands on the kit's integrated clock gate
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SIM_RTL := rtl/xbar_pkg.sv $(filter-out rtl/xbar_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH := model/xbar_model.sv tb/xbar_bench.sv tb/xbar_tb.sv
SIM_FILES := $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH)

SIM_VERILATOR := $(SIM_DIR)/verilator
SIM_POPPY := $(SIM_DIR)/poppy

.PHONY: sim sim-lint sim-verilator sim-poppy

sim: sim-verilator sim-poppy

sim-lint:
	verilator --lint-only --timing -Wall -Wno-fatal --timescale 1ns/1ps --top-module xbar_tb $(SIM_FILES)

$(SIM_VERILATOR)/xbar_tb: $(SIM_FILES)
	mkdir -p $(SIM_VERILATOR)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal --timescale 1ns/1ps --top-module xbar_tb \
	  --Mdir $(SIM_VERILATOR)/obj -o ../xbar_tb $(SIM_FILES) > $(SIM_VERILATOR)/build.log 2>&1

# the simulator's own report lines after the verdict start with a dash
sim-verilator: $(SIM_VERILATOR)/xbar_tb
	@status=0; for test in $(SIM_TESTS); do \
	  start=$$(date +%s.%N); \
	  timeout $(SIM_SECONDS) $(SIM_VERILATOR)/xbar_tb +test=$$test +period_ns=$(SIM_PERIOD) \
	    > $(SIM_VERILATOR)/$$test.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^- ' $(SIM_VERILATOR)/$$test.log | tail -n 1); \
	  printf '%-16s %6.2f s  %s\n' $$test $$seconds "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

$(SIM_POPPY)/files.f: $(SIM_FILES)
	mkdir -p $(SIM_POPPY)
	printf '%s\n' $(abspath $(SIM_FILES)) > $@

# four-state runs; the seed also moves the phase between the two clocks
sim-poppy: $(SIM_POPPY)/files.f
	@status=0; for test in $(SIM_TESTS); do \
	  start=$$(date +%s.%N); \
	  timeout $(SIM_SECONDS) poppy sim -f $(SIM_POPPY)/files.f --top xbar_tb --seed $(SIM_SEED) --threads 1 --build-threads 1 \
	    --timescale 1ns/1ps +test=$$test +period_ns=$(SIM_PERIOD) > $(SIM_POPPY)/$$test.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(tail -n 1 $(SIM_POPPY)/$$test.log); \
	  printf '%-16s %6.2f s  %s\n' $$test $$seconds "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# every register of the core from a random value, then the resets at their minimum length
sim-poppy-random: $(SIM_POPPY)/files.f
	@status=0; for test in resets idle; do \
	  timeout $(SIM_SECONDS) poppy sim -f $(SIM_POPPY)/files.f --top xbar_tb --seed $(SIM_SEED) --threads 1 --build-threads 1 \
	    --timescale 1ns/1ps --two-state=random:$(SIM_SEED) --two-state-module xbar_core +test=$$test +period_ns=$(SIM_PERIOD) \
	    > $(SIM_POPPY)/$$test.random.log 2>&1; \
	  verdict=$$(tail -n 1 $(SIM_POPPY)/$$test.random.log); \
	  printf '%-16s %s\n' $$test "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

.PHONY: sim-poppy-random
