# Own checks of the targets that sign-off does not measure. Include after tools.mk and sim.mk, whose
# kit views, constraints and simulation files these rules take.
BUILD ?= build
PYTHON ?= python3
CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_SECONDS ?= 300

POPPY_SIM = poppy sim --seed $(SIM_SEED) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  --timescale 1ns/1ps
CHECK_LAYPNR = laypnr -threads $(CHECK_THREADS) -no_splash -exit

# A tool run under a time limit. Its output and exit code are kept for the judging script, which
# prints the verdict, so that a crash or a time-out is judged like any other failure.
logged = timeout $(CHECK_SECONDS) $(1) > $(2) 2>&1; echo $$? > $(2).status

CHECK_TARGETS := check-xstate check-scan check-timing check-power check-physical check-ir-map
CHECK_BAD_TARGETS := check-xstate-bad check-scan-bad check-timing-bad check-power-bad check-physical-bad \
  check-ir-map-bad
.PHONY: checks checks-bad $(CHECK_TARGETS) $(CHECK_BAD_TARGETS)
.NOTPARALLEL: $(CHECK_TARGETS) $(CHECK_BAD_TARGETS)

# Every check runs, one at a time to keep to the thread count, and the target fails if any of them
# fails.
checks:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j1 -k $(CHECK_TARGETS)

# each check must fail on its deliberately broken input
checks-bad:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j1 -k $(CHECK_BAD_TARGETS)

# The kit ships its cell models for the R flavour alone. Netlists of all three flavours run on a copy
# that repeats them under each flavour's name.
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(CHECKS_DIR)/models/asap7_cells.v

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/cell_models.py --out $@ $(sort $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v)) $(KIT_MODELS)/empty.v

# Each level's newest netlist, parasitics and layout are copied once a run, so that a level rebuilt
# meanwhile cannot mix two layouts. The final views stand in for the placed ones once they exist.
CHECK_INPUTS := $(CHECKS_DIR)/inputs
CHECK_LEVELS := tile core
$(foreach level,$(CHECK_LEVELS),\
  $(eval FINAL_NETLIST.$(level) ?= $(BUILD)/$(level)/final.v)\
  $(eval FINAL_SPEF.$(level) ?= $(BUILD)/$(level)/final.spef)\
  $(eval FINAL_DEF.$(level) ?= $(BUILD)/$(level)/final.def)\
  $(eval PLACED_NETLIST.$(level) ?= $(BUILD)/$(level)/dplace.v)\
  $(eval PLACED_DEF.$(level) ?= $(BUILD)/$(level)/dplace.def)\
  $(eval CHAIN_REPORT.$(level) ?= $(BUILD)/$(level)/reports/scan_chains.txt))
CHECK_MACRO_VIEWS.core = $(MACRO_LEFS.core) $(MACRO_LIBS.core)

$(CHECK_INPUTS)/%/stage: FORCE
	@mkdir -p $(@D)
	@rm -f $(@D)/*
	@if [ -f $(FINAL_NETLIST.$*) ] && [ -f $(FINAL_SPEF.$*) ] && [ -f $(FINAL_DEF.$*) ]; then \
	  cp $(FINAL_NETLIST.$*) $(@D)/netlist.v && cp $(FINAL_SPEF.$*) $(@D)/parasitics.spef && \
	  cp $(FINAL_DEF.$*) $(@D)/layout.def && echo final > $@; \
	elif [ -f $(PLACED_NETLIST.$*) ] && [ -f $(PLACED_DEF.$*) ]; then \
	  cp $(PLACED_NETLIST.$*) $(@D)/netlist.v && cp $(PLACED_DEF.$*) $(@D)/layout.def && echo placed > $@; \
	else \
	  echo "[checks] $*: no final or placed netlist"; exit 1; \
	fi
	@if [ -f $(CHAIN_REPORT.$*) ]; then cp $(CHAIN_REPORT.$*) $(@D)/scan_chains.txt; fi
	@for view in $(CHECK_MACRO_VIEWS.$*); do cp $$view $(@D)/; done
	@echo "[checks] $*: $$(cat $@) views"

CHECK_STAGES := $(CHECK_INPUTS)/tile/stage $(CHECK_INPUTS)/core/stage
CHECK_NETLISTS := $(CHECK_INPUTS)/core/netlist.v $(CHECK_INPUTS)/tile/netlist.v

# parasitics of each level where they exist, and propagated clocks once both levels are final
check_parasitics = spef_top=$$(ls $(CHECK_INPUTS)/core/parasitics.spef 2>/dev/null); \
  spef_block=$$(ls $(CHECK_INPUTS)/tile/parasitics.spef 2>/dev/null); \
  clocks=ideal; if [ -n "$$spef_top" ] && [ -n "$$spef_block" ]; then clocks=propagated; fi

# four-state start of the core: the RTL, and the synthesized netlists of the top and the tile
XSTATE_DIR := $(CHECKS_DIR)/xstate
XSTATE_TESTS ?= workload resets
XSTATE_FILES.rtl = $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH)
XSTATE_FILES.netlists = $(CELL_MODELS) rtl/xbar_pkg.sv $(BUILD)/core/synth.v $(BUILD)/tile/synth.v $(SIM_BENCH)
XSTATE_BAD_PATCH := tests/cases/xstate_no_pointer_reset.patch

# $(1) label, $(2) folder, $(3) files, $(4) simulator options, $(5) runs of the bench
define xstate_run
mkdir -p $(2); printf '%s\n' $(3) > $(2)/files.f; \
for test in $(5); do \
  rm -f $(2)/$$test.vcd; \
  $(PYTHON) scripts/check_xstate.py dump --out $(2)/dump_$$test.sv --vcd $(2)/$$test.vcd; \
  $(call logged,$(POPPY_SIM) -f $(2)/files.f $(2)/dump_$$test.sv --top xbar_tb --top checks_dump $(4) \
    +test=$$test +period_ns=$(SIM_PERIOD),$(2)/$$test.log); \
done; \
$(PYTHON) scripts/check_xstate.py judge --label $(1) $(foreach test,$(5),$(test):$(2)/$(test).vcd:$(2)/$(test).log)
endef

check-xstate: $(CELL_MODELS)
	@echo "[checks] four-state start"
	@status=0; \
	{ $(call xstate_run,rtl,$(XSTATE_DIR)/rtl,$(XSTATE_FILES.rtl),,$(XSTATE_TESTS)); } || status=1; \
	{ $(call xstate_run,netlists,$(XSTATE_DIR)/netlists,$(XSTATE_FILES.netlists),-nospecify,$(XSTATE_TESTS)); } \
	  || status=1; \
	exit $$status

# the RTL with the reset of the grant pointers removed must leave a control output unknown
check-xstate-bad:
	@echo "[checks] four-state start, grant pointers without reset"
	@rm -rf $(XSTATE_DIR)/bad && mkdir -p $(XSTATE_DIR)/bad && cp -r rtl $(XSTATE_DIR)/bad/
	@patch -s -d $(XSTATE_DIR)/bad -p1 < $(XSTATE_BAD_PATCH)
	@{ $(call xstate_run,rtl-bad,$(XSTATE_DIR)/bad,$(SIM_CELLS) $(addprefix $(XSTATE_DIR)/bad/,$(SIM_RTL)) \
	  $(SIM_BENCH),,workload); } > $(XSTATE_DIR)/bad/verdict.txt || true
	@cat $(XSTATE_DIR)/bad/verdict.txt
	@grep -q '^XSTATE FAIL .*unknown after the resets' $(XSTATE_DIR)/bad/verdict.txt

# scan shift through every chain of the tile, and of the top with the tiles' chains through the tiles
SCAN_DIR := $(CHECKS_DIR)/scan

# $(1) label, $(2) top module, $(3) netlists, $(4) chain reports as MODULE=FILE
define scan_run
mkdir -p $(SCAN_DIR); rm -f $(SCAN_DIR)/$(1).json $(SCAN_DIR)/$(1)_bench.sv $(SCAN_DIR)/$(1).log; \
$(PYTHON) scripts/check_scan.py trace --top $(2) $(addprefix --netlist ,$(3)) $(addprefix --report ,$(4)) \
  --seed $(SIM_SEED) --bench $(SCAN_DIR)/$(1)_bench.sv --summary $(SCAN_DIR)/$(1).json; \
if [ -f $(SCAN_DIR)/$(1)_bench.sv ]; then \
  $(call logged,$(POPPY_SIM) $(CELL_MODELS) $(3) $(SCAN_DIR)/$(1)_bench.sv --top scan_shift_bench -nospecify,$(SCAN_DIR)/$(1).log); \
fi; \
$(PYTHON) scripts/check_scan.py judge --label $(1) --summary $(SCAN_DIR)/$(1).json --log $(SCAN_DIR)/$(1).log
endef

SCAN_REPORTS.tile = xbar_tile=$(CHECK_INPUTS)/tile/scan_chains.txt
SCAN_REPORTS.core = xbar_core=$(CHECK_INPUTS)/core/scan_chains.txt $(SCAN_REPORTS.tile)

check-scan: $(CELL_MODELS) $(CHECK_STAGES)
	@echo "[checks] scan shift"
	@status=0; \
	{ $(call scan_run,tile,xbar_tile,$(CHECK_INPUTS)/tile/netlist.v,$(SCAN_REPORTS.tile)); } || status=1; \
	{ $(call scan_run,core,xbar_core,$(CHECK_NETLISTS),$(SCAN_REPORTS.core)); } || status=1; \
	exit $$status

# a tile netlist with the middle link of its first chain cut must fail
check-scan-bad: $(CELL_MODELS) $(CHECK_INPUTS)/tile/stage
	@echo "[checks] scan shift, one link cut"
	@mkdir -p $(SCAN_DIR)
	@$(PYTHON) scripts/check_scan.py cut --top xbar_tile --netlist $(CHECK_INPUTS)/tile/netlist.v --chain 0 \
	  --out $(SCAN_DIR)/tile_cut.v
	@{ $(call scan_run,tile-cut,xbar_tile,$(SCAN_DIR)/tile_cut.v,$(SCAN_REPORTS.tile)); } \
	  > $(SCAN_DIR)/tile_cut_verdict.txt || true
	@cat $(SCAN_DIR)/tile_cut_verdict.txt
	@grep -q '^SCAN FAIL ' $(SCAN_DIR)/tile_cut_verdict.txt

# flat timing of the top with its eight tiles, in both modes at the slow, typical and fast corners
TIMING_DIR := $(CHECKS_DIR)/timing
TIMING_RUNS := func:ss shift:ss func:tt shift:tt func:ff shift:ff
TIMING_SDC.func = $(SDC_FUNC.core)
TIMING_SDC.shift = $(SDC_SHIFT.core)
TIMING_BAD_SED := tests/cases/timing_period_cut.sed

# $(1) mode, $(2) corner, $(3) constraints, $(4) name of the run
define timing_run
rm -f $(TIMING_DIR)/$(4).txt; \
$(call logged,env THREADS=$(CHECK_THREADS) LIBS='$(LIBS.$(2))' NETLISTS='$(CHECK_NETLISTS)' TOP=xbar_core \
  BLOCK=xbar_tile BLOCK_COUNT=8 SPEF_TOP=$$spef_top SPEF_BLOCK=$$spef_block CLOCKS=$$clocks SDC=$(3) \
  MODE=$(1) CORNER=$(2) RESULT=$(TIMING_DIR)/$(4).txt PATHS=$(TIMING_DIR)/$(4)_paths.txt \
  $(CHECK_LAYPNR) scripts/flat_timing.tcl,$(TIMING_DIR)/$(4).log)
endef

check-timing: $(CHECK_STAGES)
	@echo "[checks] flat timing"
	@mkdir -p $(TIMING_DIR)
	@$(check_parasitics); \
	$(foreach run,$(TIMING_RUNS),$(call timing_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(TIMING_SDC.$(word 1,$(subst :, ,$(run)))),$(subst :,_,$(run)));) \
	$(PYTHON) scripts/check_timing.py --label top-with-tiles \
	  $(foreach run,$(TIMING_RUNS),$(TIMING_DIR)/$(subst :,_,$(run)).txt:$(TIMING_DIR)/$(subst :,_,$(run)).log)

# the functional constraints with the core clock's period cut must fail
check-timing-bad: $(CHECK_STAGES)
	@echo "[checks] flat timing, period cut"
	@mkdir -p $(TIMING_DIR)
	@sed -f $(TIMING_BAD_SED) $(SDC_FUNC.core) > $(TIMING_DIR)/period_cut.sdc
	@! cmp -s $(SDC_FUNC.core) $(TIMING_DIR)/period_cut.sdc
	@$(check_parasitics); \
	$(call timing_run,func,ss,$(TIMING_DIR)/period_cut.sdc,period_cut); \
	$(PYTHON) scripts/check_timing.py --label period-cut $(TIMING_DIR)/period_cut.txt:$(TIMING_DIR)/period_cut.log \
	  > $(TIMING_DIR)/period_cut_verdict.txt || true
	@cat $(TIMING_DIR)/period_cut_verdict.txt
	@grep -q '^FLAT TIMING FAIL .*setup WNS -' $(TIMING_DIR)/period_cut_verdict.txt

# power at the slow corner from the activity of the bench's runs on the netlists, each over the window
# that the run measures, once for each seed
POWER_DIR := $(CHECKS_DIR)/power
POWER_RUNS := workload idle load25
POWER_SEEDS ?= 1 2 3
POWER_FIRST_SEED = $(firstword $(POWER_SEEDS))
POWER_FILES = $(CELL_MODELS) rtl/xbar_pkg.sv $(CHECK_NETLISTS) $(SIM_BENCH)
POWER_SIMULATIONS = $(foreach run,$(POWER_RUNS),$(addprefix $(run)_,$(POWER_SEEDS)))
POWER_SECONDS ?= 900

# Window lengths in clk cycles, which replace the bench's own. The 25% load run draws its cells at
# random and needs the longest window to hold its ratio within half a point from seed to seed. Every
# run must end before the bench's watchdog at 100 us.
POWER_WINDOW.workload ?= 16000
POWER_WINDOW.load25 ?= 48000
POWER_WINDOW.idle ?= 4000

# simulation RUN_SEED, the bench's run RUN with that seed
power_run = $(firstword $(subst _, ,$(1)))
power_sim = poppy sim --seed $(lastword $(subst _, ,$(1))) --threads $(CHECK_THREADS) \
  --build-threads $(CHECK_THREADS) --timescale 1ns/1ps -f $(POWER_DIR)/$(1).f --top xbar_tb -nospecify \
  +test=$(call power_run,$(1)) +window_cycles=$(POWER_WINDOW.$(call power_run,$(1))) +period_ns=$(SIM_PERIOD)

# The bench prints its window once it has run, so a first run finds the window and a second one
# records the activity from its start and stops at its end.
$(POWER_DIR)/%.activity check-power check-power-bad: CHECK_SECONDS = $(POWER_SECONDS)
$(POWER_DIR)/%.activity: $(CELL_MODELS) $(CHECK_STAGES) FORCE
	@mkdir -p $(@D)
	@rm -f $(@D)/$*.saif $(@D)/$*_pins.saif
	@printf '%s\n' $(POWER_FILES) > $(@D)/$*.f
	@$(call logged,$(call power_sim,$*),$(@D)/$*_full.log)
	@from=$$(awk '$$1 == "FIGURE" && $$2 == "window_from_ns" { print $$3 * 1000 }' $(@D)/$*_full.log); \
	to=$$(awk '$$1 == "FIGURE" && $$2 == "window_to_ns" { print $$3 * 1000 }' $(@D)/$*_full.log); \
	$(call logged,$(call power_sim,$*) --activity $(@D)/$*.saif --activity-scope xbar_tb.dut \
	  --activity-from $$from -timeout $$to,$(@D)/$*_window.log)
	@$(call logged,$(PYTHON) scripts/saif_pins.py --saif $(@D)/$*.saif --out $(@D)/$*_pins.saif \
	  --scope xbar_tb/dut --top xbar_core $(CHECK_NETLISTS),$(@D)/$*_pins.log)
	@touch $@

# $(1) activity of a run, $(2) name of the power session
define power_session
rm -f $(POWER_DIR)/$(2).txt $(POWER_DIR)/$(2)_instances.txt $(POWER_DIR)/$(2)_report.json; \
$(call logged,env THREADS=$(CHECK_THREADS) LIBS='$(LIBS.ss)' NETLISTS='$(CHECK_NETLISTS)' TOP=xbar_core \
  BLOCK=xbar_tile BLOCK_COUNT=8 SDC=$(SDC_FUNC.core) SPEF_TOP=$$spef_top SPEF_BLOCK=$$spef_block \
  ACTIVITY=$(POWER_DIR)/$(1)_pins.saif SCOPE=xbar_tb/dut RUN=$(2) RESULT=$(POWER_DIR)/$(2).txt \
  INSTANCES=$(POWER_DIR)/$(2)_instances.txt REPORT=$(POWER_DIR)/$(2)_report.json \
  $(CHECK_LAYPNR) scripts/power.tcl,$(POWER_DIR)/$(2)_power.log)
endef

# units of the tile's cells follow the registers that they feed
POWER_UNITS = --block-netlist $(CHECK_INPUTS)/tile/netlist.v --block-module xbar_tile --cell-models $(CELL_MODELS) \
  --period-ns $(SIM_PERIOD)

check-power: $(addprefix $(POWER_DIR)/,$(addsuffix .activity,$(POWER_SIMULATIONS)))
	@echo "[checks] power"
	@$(check_parasitics); \
	$(foreach simulation,$(POWER_SIMULATIONS),$(call power_session,$(simulation),$(simulation));) \
	$(PYTHON) scripts/check_power.py --label top-with-tiles --min-seeds 3 $(POWER_UNITS) \
	  --summary $(POWER_DIR)/summary.rst $(foreach seed,$(POWER_SEEDS),--full $(POWER_DIR):workload_$(seed):workload_$(seed) \
	  --idle $(POWER_DIR):idle_$(seed):idle_$(seed) --load25 $(POWER_DIR):load25_$(seed):load25_$(seed))

# the idle run's activity given as the full-load one must fail the ratios
check-power-bad: $(POWER_DIR)/idle_$(POWER_FIRST_SEED).activity $(POWER_DIR)/load25_$(POWER_FIRST_SEED).activity
	@echo "[checks] power, idle activity as full load"
	@$(check_parasitics); \
	$(call power_session,idle_$(POWER_FIRST_SEED),idle_$(POWER_FIRST_SEED)); \
	$(call power_session,load25_$(POWER_FIRST_SEED),load25_$(POWER_FIRST_SEED)); \
	$(PYTHON) scripts/check_power.py --label idle-as-full $(POWER_UNITS) \
	  --full $(POWER_DIR):idle_$(POWER_FIRST_SEED):idle_$(POWER_FIRST_SEED) \
	  --idle $(POWER_DIR):idle_$(POWER_FIRST_SEED):idle_$(POWER_FIRST_SEED) \
	  --load25 $(POWER_DIR):load25_$(POWER_FIRST_SEED):load25_$(POWER_FIRST_SEED) > $(POWER_DIR)/bad_verdict.txt || true
	@cat $(POWER_DIR)/bad_verdict.txt
	@grep -q '^POWER FAIL .*idle is .* of full load' $(POWER_DIR)/bad_verdict.txt

# SLVT share, utilization, insertion delay and skew of each level's database
PHYSICAL_DIR := $(CHECKS_DIR)/physical
PHYSICAL_MACROS.tile :=
PHYSICAL_MACROS.core = $(addprefix $(CHECK_INPUTS)/core/,$(notdir $(CHECK_MACRO_VIEWS.core)))
PHYSICAL_SDC.tile = $(SDC_FUNC.tile)
PHYSICAL_SDC.core = $(SDC_FUNC.core)

# $(1) level
define physical_run
rm -f $(PHYSICAL_DIR)/$(1).txt; \
spef=$$(ls $(CHECK_INPUTS)/$(1)/parasitics.spef 2>/dev/null); \
$(call logged,env THREADS=$(CHECK_THREADS) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$(filter %.lef,$(PHYSICAL_MACROS.$(1)))' MACRO_LIBS='$(filter %.lib,$(PHYSICAL_MACROS.$(1)))' \
  LIBS='$(LIBS.ss)' DEF=$(CHECK_INPUTS)/$(1)/layout.def SPEF=$$spef SDC=$(PHYSICAL_SDC.$(1)) \
  PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) STAGE=$$(cat $(CHECK_INPUTS)/$(1)/stage) \
  RESULT=$(PHYSICAL_DIR)/$(1).txt $(CHECK_LAYPNR) scripts/db_figures.tcl,$(PHYSICAL_DIR)/$(1).log)
endef

check-physical: $(CHECK_STAGES)
	@echo "[checks] cell flavours, utilization and clock trees"
	@mkdir -p $(PHYSICAL_DIR)
	@$(call physical_run,tile); \
	$(call physical_run,core); \
	$(PYTHON) scripts/check_physical.py --label both-levels --block-count 8 \
	  --top $(PHYSICAL_DIR)/core.txt:$(PHYSICAL_DIR)/core.log --block $(PHYSICAL_DIR)/tile.txt:$(PHYSICAL_DIR)/tile.log

# the tile with every cell swapped for its SLVT twin must fail the SLVT share
PHYSICAL_BAD_SED := tests/cases/physical_all_slvt.sed

check-physical-bad: $(CHECK_STAGES)
	@echo "[checks] cell flavours, every tile cell SLVT"
	@mkdir -p $(PHYSICAL_DIR)/bad
	@sed -f $(PHYSICAL_BAD_SED) $(CHECK_INPUTS)/tile/layout.def > $(PHYSICAL_DIR)/bad/layout.def
	@$(call logged,env THREADS=$(CHECK_THREADS) TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS= MACRO_LIBS= \
	  LIBS='$(LIBS.ss)' DEF=$(PHYSICAL_DIR)/bad/layout.def SPEF= SDC=$(PHYSICAL_SDC.tile) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LEVEL=tile STAGE=slvt RESULT=$(PHYSICAL_DIR)/bad/tile.txt $(CHECK_LAYPNR) scripts/db_figures.tcl,$(PHYSICAL_DIR)/bad/tile.log)
	@$(call physical_run,core); \
	$(PYTHON) scripts/check_physical.py --label all-slvt-tile --block-count 8 \
	  --top $(PHYSICAL_DIR)/core.txt:$(PHYSICAL_DIR)/core.log --block $(PHYSICAL_DIR)/bad/tile.txt:$(PHYSICAL_DIR)/bad/tile.log \
	  > $(PHYSICAL_DIR)/bad/verdict.txt || true
	@cat $(PHYSICAL_DIR)/bad/verdict.txt
	@grep -q '^PHYSICAL FAIL .*tile: SLVT .* limit 25%' $(PHYSICAL_DIR)/bad/verdict.txt

# the full-load drop map of each level, from the node voltages of its sign-off run
IR_DIR.tile ?= $(BUILD)/signoff/xbar_tile/ir
IR_DIR.core ?= $(BUILD)/signoff/xbar_core/ir
# supply of the slow corner, at which sign-off computes the drop
IR_SUPPLY := 0.63

check-ir-map:
	@echo "[checks] drop maps"
	@mkdir -p $(CHECKS_DIR)/ir
	@status=0; \
	for level in tile core; do \
	  case $$level in tile) folder=$(IR_DIR.tile);; core) folder=$(IR_DIR.core);; esac; \
	  $(PYTHON) scripts/ir_map.py --design xbar_$$level --vdd $$folder/VDD.voltage.csv --vss $$folder/VSS.voltage.csv \
	    --supply $(IR_SUPPLY) --limits signoff/xbar_$${level}$(GRADE_SUFFIX).limits.toml --out $(CHECKS_DIR)/ir/xbar_$$level.png \
	    || status=1; \
	done; \
	exit $$status

# node voltages with a row cut short must not give a map
check-ir-map-bad:
	@echo "[checks] drop map, a row cut short"
	@mkdir -p $(CHECKS_DIR)/ir
	@$(PYTHON) scripts/ir_map.py --design short-row --vdd tests/cases/ir_short_row.csv --vss tests/cases/ir_short_row.csv \
	  --supply $(IR_SUPPLY) --limits signoff/xbar_tile.limits.toml --out $(CHECKS_DIR)/ir/short_row.png \
	  > $(CHECKS_DIR)/ir/short_row_verdict.txt || true
	@cat $(CHECKS_DIR)/ir/short_row_verdict.txt
	@grep -q '^IR MAP FAIL .*row not understood' $(CHECKS_DIR)/ir/short_row_verdict.txt
