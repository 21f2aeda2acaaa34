# Static drop of the top with its eight tiles at 1.25 times the full-load power. Include after checks.mk,
# whose activity runs, input copies and session wrapper these rules take.
DROP_DIR ?= $(CHECKS_DIR)/drop
DROP_THREADS ?= 4
DROP_SECONDS ?= 600
DROP_LAYPNR = laypnr -threads $(DROP_THREADS) -no_splash -exit
DROP_LABEL ?= check-drop

# the specification's limit on each rail, with the drops of both levels added
DROP_SCALE := 1.25
DROP_LIMIT_PCT := 3

# supply at the slow corner, at which the power and the drop are computed
DROP_SUPPLY := 0.63

# The platform gives M8 and M9 no resistance. These are its extraction rules' values, in kohm per um at
# the minimum width of 40 nm.
DROP_LAYER_RC := M8 8.44656e-3 M9 8.89465e-3

# the full-load run of the power check, with its first seed where it runs several
DROP_RUN ?= workload$(if $(POWER_FIRST_SEED),_$(POWER_FIRST_SEED))
DROP_ACTIVITY = $(POWER_DIR)/$(DROP_RUN).activity

# Both routed databases, the bump plan, and the netlists, parasitics and activity of the power check
# are copied at once, so that a level rebuilt meanwhile cannot mix two layouts.
DROP_INPUTS := $(DROP_DIR)/inputs
DROP_LAYOUT.tile := $(BUILD)/tile/final.odb
DROP_LAYOUT.core := $(BUILD)/core/final.odb
DROP_BUMPS := $(BUILD)/core/bumps.txt

$(DROP_INPUTS)/stamp: $(DROP_ACTIVITY) $(DROP_LAYOUT.tile) $(DROP_LAYOUT.core)
	@mkdir -p $(@D)
	@rm -f $(@D)/*
	@cp $(DROP_LAYOUT.tile) $(@D)/tile.odb
	@cp $(DROP_LAYOUT.core) $(@D)/core.odb
	@cp $(DROP_BUMPS) $(@D)/bumps.txt
	@for level in tile core; do \
	  cp $(CHECK_INPUTS)/$$level/netlist.v $(@D)/$$level.v && \
	  cp $(CHECK_INPUTS)/$$level/parasitics.spef $(@D)/$$level.spef || exit 1; \
	done
	@cp $(POWER_DIR)/$(DROP_RUN)_pins.saif $(@D)/$(DROP_RUN)_pins.saif
	@cp $(POWER_DIR)/$(DROP_RUN)_full.log $(@D)/$(DROP_RUN).log
	@cp $(POWER_DIR)/$(DROP_RUN)_full.log.status $(@D)/$(DROP_RUN).log.status
	@touch $@

# $(1) folder of the run, $(2) power table
define drop_power
mkdir -p $(1); rm -f $(1)/power.txt $(2); \
$(call logged,env THREADS=$(DROP_THREADS) LIBS='$(LIBS.ss)' NETLISTS='$(DROP_INPUTS)/core.v $(DROP_INPUTS)/tile.v' \
  TOP=xbar_core BLOCK=xbar_tile BLOCK_COUNT=8 SDC=$(SDC_FUNC.core) SPEF_TOP=$(DROP_INPUTS)/core.spef \
  SPEF_BLOCK=$(DROP_INPUTS)/tile.spef ACTIVITY=$(DROP_INPUTS)/$(DROP_RUN)_pins.saif SCOPE=xbar_tb/dut \
  TABLE=$(2) RESULT=$(1)/power.txt $(DROP_LAYPNR) scripts/drop_power.tcl,$(1)/power.log)
endef

# $(1) folder of the session, $(2) level, $(3) power table, $(4) copies, $(5) bump plan
define drop_grid
rm -rf $(1) && mkdir -p $(1); \
$(call logged,env THREADS=$(DROP_THREADS) LIBS='$(LIBS.ss)' DB=$(DROP_INPUTS)/$(2).odb LAYER_RC='$(DROP_LAYER_RC)' \
  TABLE=$(3) SCALE=$(DROP_SCALE) SUPPLY=$(DROP_SUPPLY) COPIES='$(4)' BUMPS=$(5) OUT=$(1) \
  $(DROP_LAYPNR) scripts/drop_grid.tcl,$(1)/grid.log)
endef

# $(1) folder of the run, $(2) label
define drop_map
$(PYTHON) scripts/drop_map.py --label $(2) --run $(DROP_INPUTS)/$(DROP_RUN).log:$(DROP_INPUTS)/$(DROP_RUN)_pins.saif \
  --power $(1)/power.txt:$(1)/power.log --top $(1)/top --tile $(1)/tile --supply $(DROP_SUPPLY) \
  --scale $(DROP_SCALE) --limit-pct $(DROP_LIMIT_PCT) --out $(1)/map; \
$(PYTHON) scripts/drop_judge.py $(1)/map/drop.txt --scale $(DROP_SCALE) --limit-pct $(DROP_LIMIT_PCT)
endef

check-drop check-drop-bad: CHECK_SECONDS = $(DROP_SECONDS)

# the top fed at its bumps, and each copy of the tile at its own pins with that copy's activity
check-drop: $(DROP_INPUTS)/stamp
	@echo "[checks] static drop at $(DROP_SCALE) x full-load power"
	@$(call drop_power,$(DROP_DIR),$(DROP_DIR)/power_table.txt); \
	$(call drop_grid,$(DROP_DIR)/top,core,$(DROP_DIR)/power_table.txt,top=,$(DROP_INPUTS)/bumps.txt); \
	$(call drop_grid,$(DROP_DIR)/tile,tile,$(DROP_DIR)/power_table.txt,blocks,); \
	$(call drop_map,$(DROP_DIR),$(DROP_LABEL))

# a power table without one cell of a tile must not give a map
DROP_BAD_SED := tests/cases/drop_missing_cell.sed

check-drop-bad: $(DROP_INPUTS)/stamp
	@echo "[checks] static drop, one tile cell without power"
	@$(call drop_power,$(DROP_DIR)/bad,$(DROP_DIR)/bad/power_full.txt); \
	sed -f $(DROP_BAD_SED) $(DROP_DIR)/bad/power_full.txt > $(DROP_DIR)/bad/power_table.txt
	@! cmp -s $(DROP_DIR)/bad/power_full.txt $(DROP_DIR)/bad/power_table.txt
	@$(call drop_grid,$(DROP_DIR)/bad/top,core,$(DROP_DIR)/bad/power_table.txt,top=,$(DROP_INPUTS)/bumps.txt); \
	$(call drop_grid,$(DROP_DIR)/bad/tile,tile,$(DROP_DIR)/bad/power_table.txt,blocks,); \
	{ $(call drop_map,$(DROP_DIR)/bad,missing-cell); } > $(DROP_DIR)/bad/verdict.txt || true
	@cat $(DROP_DIR)/bad/verdict.txt
	@grep -q '^DROP FAIL: .*is not in the power table' $(DROP_DIR)/bad/verdict.txt

CHECK_TARGETS += check-drop
CHECK_BAD_TARGETS += check-drop-bad
.PHONY: check-drop check-drop-bad
