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

# $(1) a run without its test, $(2) folder of the logs; Verilator's own report lines after the verdict
# start with a dash
define run_tests
status=0; for test in $(SIM_TESTS); do \
  start=$$(date +%s.%N); \
  timeout $(SIM_SECONDS) $(1) +test=$$test +period_ns=$(SIM_PERIOD) > $(2)/$$test.log 2>&1; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  verdict=$$(grep -v '^- ' $(2)/$$test.log | tail -n 1); \
  printf '%-16s %6.2f s  %s\n' $$test $$seconds "$$verdict"; \
  [ "$$verdict" = "BENCH PASS" ] || status=1; \
done; exit $$status
endef

POPPY_RUN = poppy sim --seed $(SIM_SEED) --threads 1 --build-threads 1 --timescale 1ns/1ps --top xbar_tb

sim-verilator: $(SIM_VERILATOR)/xbar_tb
	@$(call run_tests,$(SIM_VERILATOR)/xbar_tb,$(SIM_VERILATOR))

$(SIM_POPPY)/files.f: $(SIM_FILES)
	mkdir -p $(SIM_POPPY)
	printf '%s\n' $(abspath $(SIM_FILES)) > $@

# four-state runs; the seed also moves the phase between the two clocks
sim-poppy: $(SIM_POPPY)/files.f
	@$(call run_tests,$(POPPY_RUN) -f $(SIM_POPPY)/files.f,$(SIM_POPPY))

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

# The clock gate check binds a probe to the kit's gate cell and reads the bench through the hierarchy,
# which the sign-off's bench may not do, so only these runs compile it.
SIM_CLOCK_GATES := $(SIM_DIR)/clock_gates
SIM_CLOCK_GATE_FILES := $(SIM_FILES) tb/xbar_gate_check.sv
CLOCK_GATES_BAD_SED := tests/cases/root_gate_open.sed

.PHONY: sim-clock-gates sim-clock-gates-verilator sim-clock-gates-four-state sim-clock-gates-bad

sim-clock-gates: sim-clock-gates-verilator sim-clock-gates-four-state

$(SIM_CLOCK_GATES)/verilator/xbar_tb: $(SIM_CLOCK_GATE_FILES)
	mkdir -p $(@D)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal --timescale 1ns/1ps --top-module xbar_tb \
	  --Mdir $(@D)/obj -o ../xbar_tb $(SIM_CLOCK_GATE_FILES) > $(@D)/build.log 2>&1

sim-clock-gates-verilator: $(SIM_CLOCK_GATES)/verilator/xbar_tb
	@$(call run_tests,$(SIM_CLOCK_GATES)/verilator/xbar_tb,$(SIM_CLOCK_GATES)/verilator)

$(SIM_CLOCK_GATES)/poppy/files.f: $(SIM_CLOCK_GATE_FILES)
	mkdir -p $(@D)
	printf '%s\n' $(abspath $(SIM_CLOCK_GATE_FILES)) > $@

sim-clock-gates-four-state: $(SIM_CLOCK_GATES)/poppy/files.f
	@$(call run_tests,$(POPPY_RUN) -f $(SIM_CLOCK_GATES)/poppy/files.f,$(SIM_CLOCK_GATES)/poppy)

# the gate check must fail on a copy of the RTL whose tile root gate never closes
sim-clock-gates-bad:
	rm -rf $(SIM_CLOCK_GATES)/bad && mkdir -p $(SIM_CLOCK_GATES)/bad && cp -r rtl $(SIM_CLOCK_GATES)/bad/
	sed -i -f $(CLOCK_GATES_BAD_SED) $(SIM_CLOCK_GATES)/bad/rtl/*.sv
	! diff -rq rtl $(SIM_CLOCK_GATES)/bad/rtl > /dev/null
	printf '%s\n' $(abspath $(SIM_CELLS) $(addprefix $(SIM_CLOCK_GATES)/bad/,$(SIM_RTL)) $(SIM_BENCH) tb/xbar_gate_check.sv) \
	  > $(SIM_CLOCK_GATES)/bad/files.f
	! timeout $(SIM_SECONDS) $(POPPY_RUN) -f $(SIM_CLOCK_GATES)/bad/files.f +test=idle +period_ns=$(SIM_PERIOD) \
	  > $(SIM_CLOCK_GATES)/bad/idle.log 2>&1
	grep -q 'clock gate .*u_root_gate.* opened at' $(SIM_CLOCK_GATES)/bad/idle.log
