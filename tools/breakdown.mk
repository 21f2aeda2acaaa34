# Power of the top with its tiles by class of cell, finer than the power check's units, from the power
# check's input copies and activity in CHECKS_DIR. Include after checks.mk.
BREAKDOWN_DIR ?= $(BUILD)/breakdown
BREAKDOWN_THREADS ?= 4
BREAKDOWN_SECONDS ?= 900
BREAKDOWN_LAYPNR = laypnr -threads $(BREAKDOWN_THREADS) -no_splash -exit
BREAKDOWN_RUNS ?= $(foreach seed,$(POWER_SEEDS),$(addsuffix _$(seed),$(POWER_RUNS)))
BREAKDOWN_SIGNOFF_TILE ?= xbar_tile
BREAKDOWN_SIGNOFF_CORE ?= xbar_core
BREAKDOWN_TITLE ?= Power breakdown
BREAKDOWN_REPORT ?= $(BREAKDOWN_DIR)/power_breakdown.rst
BREAKDOWN_CORNER := SS, 0.63 V, 100 C

BREAKDOWN_SPEF.core := $(CHECK_INPUTS)/core/parasitics.spef
BREAKDOWN_SPEF.tile := $(CHECK_INPUTS)/tile/parasitics.spef

# A session runs again only when its inputs have changed, so that the check may be pointed at another
# build's copies in turn.
.PRECIOUS: $(BREAKDOWN_DIR)/stamps/%.sum
$(BREAKDOWN_DIR)/stamps/%.sum: FORCE
	@$(STAGE_HASH) $@ $(CHECK_NETLISTS) $(BREAKDOWN_SPEF.core) $(BREAKDOWN_SPEF.tile) $(POWER_DIR)/$*_pins.saif \
	  $(SDC_FUNC.core) scripts/power_breakdown.tcl -- '$(LIBS.ss)'

$(BREAKDOWN_DIR)/%.txt: CHECK_SECONDS = $(BREAKDOWN_SECONDS)
$(BREAKDOWN_DIR)/%.txt: $(BREAKDOWN_DIR)/stamps/%.sum
	@echo "[breakdown] $*"
	@rm -f $@ $(@D)/$*_cells.txt $(@D)/$*_nets.txt $(@D)/$*_registers.txt $(@D)/$*_report.json
	@$(call logged,env THREADS=$(BREAKDOWN_THREADS) LIBS='$(LIBS.ss)' NETLISTS='$(CHECK_NETLISTS)' TOP=xbar_core \
	  BLOCK=xbar_tile BLOCK_COUNT=8 SDC=$(SDC_FUNC.core) SPEF_TOP=$(BREAKDOWN_SPEF.core) \
	  SPEF_BLOCK=$(BREAKDOWN_SPEF.tile) ACTIVITY=$(POWER_DIR)/$*_pins.saif SCOPE=xbar_tb/dut RUN=$* \
	  CELLS=$(@D)/$*_cells.txt NETS=$(@D)/$*_nets.txt REGISTERS=$(@D)/$*_registers.txt \
	  REPORT=$(@D)/$*_report.json RESULT=$@ $(BREAKDOWN_LAYPNR) scripts/power_breakdown.tcl,$(@D)/$*.log)

power-breakdown: $(addprefix $(BREAKDOWN_DIR)/,$(addsuffix .txt,$(BREAKDOWN_RUNS)))
	@echo "[breakdown] tables"
	@$(PYTHON) scripts/power_breakdown.py --tables $(BREAKDOWN_DIR) --runs $(BREAKDOWN_RUNS) --reference $(POWER_DIR) \
	  --block-count 8 --period-ns $(SIM_PERIOD) \
	  --signoff-block $(BREAKDOWN_SIGNOFF_TILE)=$(BUILD)/signoff/$(BREAKDOWN_SIGNOFF_TILE)/report.json \
	  --signoff-top $(BREAKDOWN_SIGNOFF_CORE)=$(BUILD)/signoff/$(BREAKDOWN_SIGNOFF_CORE)/report.json \
	  --title '$(BREAKDOWN_TITLE)' --target power-breakdown --source $(CHECKS_DIR) --corner '$(BREAKDOWN_CORNER)' \
	  --out $(BREAKDOWN_REPORT)

.NOTPARALLEL: power-breakdown
.PHONY: power-breakdown
