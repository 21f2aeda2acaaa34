# Reports on the finished layouts. Include after tools.mk. They read the databases and timing reports
# that exist and never ask make to build them, because a level may be rebuilt meanwhile.
REPORT_LEVELS := tile core
REPORT_THREADS ?= 2
REPORT_LAYPNR = laypnr -threads $(REPORT_THREADS) -no_splash -exit
SIGNOFF_TIMING.tile ?= $(BUILD)/signoff/xbar_tile/timing
SIGNOFF_TIMING.core ?= $(BUILD)/signoff/xbar_core/timing
FLAT_TIMING ?= $(BUILD)/checks/timing

# cells of each level by the step that made them, from its final database and synthesized netlist
CELL_KINDS := $(foreach level,$(REPORT_LEVELS),$(BUILD)/$(level)/reports/cell_kinds.txt)

$(CELL_KINDS): $(BUILD)/%/reports/cell_kinds.txt: FORCE
	@mkdir -p $(@D) $(BUILD)/$*/logs
	@rm -f $@
	@echo "[$*] cell kinds"
	@env LEVEL=$* DB=$(BUILD)/$*/final.odb NETLIST=$(BUILD)/$*/synth.v OUT=$@ \
	  $(REPORT_LAYPNR) scripts/cell_kinds.tcl > $(BUILD)/$*/logs/cell_kinds.log 2>&1 \
	  || { tail -5 $(BUILD)/$*/logs/cell_kinds.log; exit 1; }
	@sed -n '4,/^$$/p' $@

# worst setup and hold paths of each level's sign-off and of the flat timing of the top with its tiles
WORST_PATHS := $(foreach level,$(REPORT_LEVELS),$(BUILD)/$(level)/reports/worst_paths.rst)
FLAT_WORST_PATHS := $(BUILD)/core/reports/worst_paths_flat.rst

$(WORST_PATHS): $(BUILD)/%/reports/worst_paths.rst: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@$(PYTHON) scripts/worst_paths.py --signoff $(SIGNOFF_TIMING.$*) --out $@

$(FLAT_WORST_PATHS): FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@$(PYTHON) scripts/worst_paths.py --flat $(FLAT_TIMING) --out $@

cell-kinds: $(CELL_KINDS)
worst-paths: $(WORST_PATHS) $(FLAT_WORST_PATHS)
.PHONY: cell-kinds worst-paths
