# Release 1.3: release 1.1's change made again on the routed base with spare cells, in the metal and via
# layers alone. These rules run in the base's build folder, where the ECO's rules give the patched
# sources, the patched synthesis and the derivation against the base's own synthesis.
METAL_DIR := $(BUILD)/metal
METAL_BASE := $(BUILD)/core/final
METAL_MAP := $(METAL_DIR)/map
SPARE_LEFS = $(TECH_LEF) $(CELL_LEFS)

# the patch on spares: each new gate from a free spare within its driver's slew reach
$(METAL_MAP)/patch.tcl $(METAL_MAP)/map.json $(METAL_MAP)/report.txt &: $(ECO_PATCH)/patch.json $(METAL_BASE).def \
  scripts/spare_map.py scripts/spare_reach.py
	@mkdir -p $(METAL_MAP)
	@echo "[metal] spare mapping"
	@$(PYTHON) scripts/spare_map.py --patch $(ECO_PATCH)/patch.json --def $(METAL_BASE).def \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --liberty ,$(LIBS.ss)) \
	  --json $(METAL_MAP)/map.json --tcl $(METAL_MAP)/patch.tcl --report $(METAL_MAP)/report.txt

metal-map: $(METAL_MAP)/patch.tcl
.PHONY: metal-map

# the spares reconnected and the touched nets routed again, with every cell in place
metal_env = $(corner_env) REPORT_DIR=$(METAL_DIR)/reports PATCH=$(METAL_MAP)/patch.tcl \
  TOUCHED_NETS=$(METAL_DIR)/reports/touched_nets.txt

$(METAL_DIR)/stamps/route.sum: $(METAL_BASE).odb $(METAL_MAP)/patch.tcl FORCE
	@$(STAGE_HASH) $@ $< $(METAL_MAP)/patch.tcl flow/metal/route.tcl flow/core/corners.tcl \
	  $(SDC_FUNC.core) $(MACRO_LIBS.core) $(TILE_LIB_FAST.core) -- "$(call layout_settings,core)" '$(LIBS.ss)' '$(LIBS.ff)'

$(METAL_DIR)/route.odb $(METAL_DIR)/reports/touched_nets.txt &: $(METAL_DIR)/stamps/route.sum
	@mkdir -p $(METAL_DIR)/reports $(METAL_DIR)/logs
	@echo "[metal] reconnect the spares and route the touched nets"
	@start=$$(date +%s); \
	$(metal_env) IN_FILE=$(METAL_BASE).odb OUT_DB=$(METAL_DIR)/route.odb \
	  $(LAYPNR) flow/metal/route.tcl > $(METAL_DIR)/logs/route.log 2>&1 \
	  || { tail -30 $(METAL_DIR)/logs/route.log; exit 1; }; \
	echo "[metal] route took $$(( $$(date +%s) - start )) s" | tee $(METAL_DIR)/logs/route.time
	@grep '^metal:' $(METAL_DIR)/logs/route.log

# database, DEF, netlist and parasitics, written as for the base
$(METAL_DIR)/stamps/final.sum: $(METAL_DIR)/route.odb FORCE
	@$(STAGE_HASH) $@ $< flow/core/final.tcl flow/core/corners.tcl -- "$(call layout_settings,core)"

$(METAL_DIR)/final.odb $(METAL_DIR)/final.def $(METAL_DIR)/final.v $(METAL_DIR)/final.spef &: $(METAL_DIR)/stamps/final.sum
	@echo "[metal] final"
	@$(metal_env) IN_FILE=$(METAL_DIR)/route.odb OUT_DB=$(METAL_DIR)/final.odb \
	  $(LAYPNR) flow/core/final.tcl > $(METAL_DIR)/logs/final.log 2>&1 \
	  || { tail -30 $(METAL_DIR)/logs/final.log; exit 1; }

$(METAL_DIR)/final.gds: $(METAL_DIR)/final.def $(TILE_GDS) flow/core/merge_gds.py
	@echo "[metal] gds"
	@$(KLAYOUT_PYTHON) flow/core/merge_gds.py --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS.core)) $(addprefix --cells ,$(CELL_GDS)) \
	  --macro xbar_tile=$(TILE_GDS) --def $(METAL_DIR)/final.def --top xbar_core --out $@ \
	  > $(METAL_DIR)/logs/gds.log 2>&1 || { tail -20 $(METAL_DIR)/logs/gds.log; exit 1; }

# Timing of the metal top in each mode at each corner, one session each: the whole layout as the
# sign-off reads it, and every path through a touched net.
define metal_routed_rules
$(METAL_DIR)/reports/routed_$(1)_$(2).txt: $(METAL_DIR)/final.odb flow/core/routed_report.tcl flow/core/balance.tcl \
  $(TILE_VIEWS_DIR)/xbar_tile_$(2).lib $(TILE_VIEWS_DIR)/xbar_tile_$(2).insertion
	@echo "[metal] routed report $(1) $(2)"
	@$$(call layout_env,core) REPORT_DIR=$(METAL_DIR)/reports LIBS='$$(ROUTED_LIBS.$(2))' \
	  TILE_LIB=$(TILE_VIEWS_DIR)/xbar_tile_$(2).lib TILE_INSERTION=$(TILE_VIEWS_DIR)/xbar_tile_$(2).insertion \
	  SDC=$$(ROUTED_SDC.$(1)) MODE=$(1) CORNER=$(2) IN_FILE=$(METAL_DIR)/final.odb \
	  SPEF=$(METAL_DIR)/final.spef REPORT=$$@ SDC_OUT=$(METAL_DIR)/reports/routed_$(1)_$(2).sdc \
	  $$(LAYPNR) flow/core/routed_report.tcl > $(METAL_DIR)/logs/routed_report_$(1)_$(2).log 2>&1 \
	  || { tail -30 $(METAL_DIR)/logs/routed_report_$(1)_$(2).log; exit 1; }
	@head -3 $$@

$(METAL_DIR)/reports/touched_$(1)_$(2).txt: $(METAL_DIR)/final.odb $(METAL_DIR)/reports/touched_nets.txt \
  flow/metal/touched.tcl $(TILE_VIEWS_DIR)/xbar_tile_$(2).lib
	@echo "[metal] touched paths $(1) $(2)"
	@$$(call layout_env,core) LIBS='$$(ROUTED_LIBS.$(2))' SDC=$$(ROUTED_SDC.$(1)) MODE=$(1) CORNER=$(2) \
	  IN_FILE=$(METAL_DIR)/final.odb SPEF=$(METAL_DIR)/final.spef TOUCHED_NETS=$(METAL_DIR)/reports/touched_nets.txt \
	  REPORT=$$@ $$(LAYPNR) flow/metal/touched.tcl > $(METAL_DIR)/logs/touched_$(1)_$(2).log 2>&1 \
	  || { tail -30 $(METAL_DIR)/logs/touched_$(1)_$(2).log; exit 1; }
	@grep -E '^(mode|design|touched|untimed)' $$@
endef
METAL_MODES_CORNERS := $(foreach mode,func shift,$(foreach corner,ss ff tt,$(mode)_$(corner)))
ROUTED_REPORTS.metal := $(foreach item,$(METAL_MODES_CORNERS),$(METAL_DIR)/reports/routed_$(item).txt)
TOUCHED_REPORTS.metal := $(foreach item,$(METAL_MODES_CORNERS),$(METAL_DIR)/reports/touched_$(item).txt)
$(foreach mode,func shift,$(foreach corner,ss ff tt,$(eval $(call metal_routed_rules,$(mode),$(corner)))))

metal-touched: $(TOUCHED_REPORTS.metal)
	@grep -h '^touched' $(TOUCHED_REPORTS.metal)
.PHONY: metal-touched

# the metal top's abstract, each corner in a session of its own, from the base's view constraints
METAL_ABSTRACT := $(METAL_DIR)/abstract

define metal_abstract_rules
$(METAL_DIR)/stamps/abstract_$(1).sum: $(METAL_DIR)/final.odb $(CORE_VIEW_SDC) $(TILE_VIEWS_DIR)/xbar_tile_$(1).lib FORCE
	@$$(STAGE_HASH) $$@ $(METAL_DIR)/final.odb $(CORE_VIEW_SDC) $(TILE_VIEWS_DIR)/xbar_tile_$(1).lib \
	  flow/common/abstract.tcl $$(FLOW_HELPERS) -- "$$(call layout_settings,core)" '$$(LIBS.$(1))'

$(METAL_ABSTRACT)/xbar_core_$(1).lib $(2) &: $(METAL_DIR)/stamps/abstract_$(1).sum
	@mkdir -p $(METAL_ABSTRACT) $(METAL_DIR)/logs
	@echo "[metal] abstract $(1)"
	@$$(call layout_env,core) LIBS='$$(LIBS.$(1)) $(TILE_VIEWS_DIR)/xbar_tile_$(1).lib' SDC=$(CORE_VIEW_SDC) \
	  CLOCK_TREE_BUILT=1 IN_FILE=$(METAL_DIR)/final.odb CORNER=$(1) OUT_LIB=$(METAL_ABSTRACT)/xbar_core_$(1).lib \
	  OUT_LEF=$(2) $$(LAYPNR) flow/common/abstract.tcl > $(METAL_DIR)/logs/abstract_$(1).log 2>&1 \
	  || { tail -30 $(METAL_DIR)/logs/abstract_$(1).log; exit 1; }
endef
$(eval $(call metal_abstract_rules,ss,$(METAL_ABSTRACT)/xbar_core.lef))
$(eval $(call metal_abstract_rules,ff,))
$(eval $(call metal_abstract_rules,tt,))

# hand-off views of the metal top and of the tile with spares, named for the release
HANDOFF.metal := $(METAL_DIR)/handoff
HANDOFF_VIEWS.metal := $(addprefix $(HANDOFF.metal)/xbar_core_metal,.gds .v .spef .func.sdc .shift.sdc .lef _ss.lib _tt.lib _ff.lib)

$(HANDOFF.metal)/xbar_core_metal.gds: $(METAL_DIR)/final.gds
$(HANDOFF.metal)/xbar_core_metal.v: $(METAL_DIR)/final.v
$(HANDOFF.metal)/xbar_core_metal.spef: $(METAL_DIR)/final.spef
$(HANDOFF.metal)/xbar_core_metal.lef: $(METAL_ABSTRACT)/xbar_core.lef
$(HANDOFF.metal)/xbar_core_metal.func.sdc: $(METAL_DIR)/reports/routed_func_ss.txt
$(HANDOFF.metal)/xbar_core_metal.shift.sdc: $(METAL_DIR)/reports/routed_shift_ss.txt
$(HANDOFF.metal)/xbar_core_metal.gds $(HANDOFF.metal)/xbar_core_metal.v $(HANDOFF.metal)/xbar_core_metal.spef \
  $(HANDOFF.metal)/xbar_core_metal.lef:
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF.metal)/xbar_core_metal.%.sdc:
	@mkdir -p $(@D)
	cp $(METAL_DIR)/reports/routed_$*_ss.sdc $@
$(HANDOFF.metal)/xbar_core_metal_%.lib: $(METAL_ABSTRACT)/xbar_core_%.lib
	@mkdir -p $(@D)
	cp $< $@

handoff-metal: $(HANDOFF_VIEWS.metal) $(ROUTED_REPORTS.metal) $(TOUCHED_REPORTS.metal) $(METAL_DIR)/pictures/metal_band.png
.PHONY: handoff-metal

# Equivalence of the metal top's routed netlist with the patched RTL, the tiles as black boxes
# compared at their pins, from the reference that the ECO's rules write for the patched RTL
EQ_DIR.metal = $(realpath $(BUILD))/metal/eqcheck

$(METAL_DIR)/eqcheck/in/final.v: $(METAL_DIR)/final.v $(ECO_DIR)/eqcheck/in/ref.v
	@mkdir -p $(@D)
	@rm -rf $(@D)/stages
	@cp -r $(ECO_DIR)/eqcheck/in/stages $(@D)/stages
	@cp $(ECO_DIR)/eqcheck/in/ref.v $(ECO_DIR)/eqcheck/in/ref.v.boxes $(@D)/
	@$(PYTHON) scripts/drop_output_port.py scan_out $< $@

$(METAL_DIR)/eqcheck/job.yaml: $(METAL_DIR)/eqcheck/in/final.v tools/metal.mk
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/final.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'xbar_core'" \
	  "verilog_design2_top: 'xbar_core'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(LIBS.ss),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'apb_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $@

metal-equivalence: $(METAL_DIR)/eqcheck/job.yaml
	cd $(EQ_DIR.metal) && $(EQCHECK) --config job.yaml
.PHONY: metal-equivalence

# the band around the change: used spares in the first colour, their registers in the second
$(METAL_DIR)/pictures/metal_band.png: $(METAL_DIR)/final.odb $(METAL_MAP)/map.json flow/metal/picture.tcl
	@mkdir -p $(@D)
	@env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS.core)' \
	  DEF=$(METAL_DIR)/final.def PICTURE=$@ \
	  USED="$$($(PYTHON) -c 'import json, sys; print("\n".join(s["spare"] for s in json.load(open(sys.argv[1]))["spares"]))' $(METAL_MAP)/map.json)" \
	  REGISTERS="$$($(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["registers"]))' $(METAL_MAP)/map.json)" \
	  openroad -threads 4 -no_splash -exit flow/metal/picture.tcl > $(METAL_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/logs/picture.log; exit 1; }

# every level's spare clusters on its placed layout
define spares_picture_rules
$(BUILD)/$(1)/pictures/spares.png: $(BUILD)/$(1)/dplace.odb flow/common/spares_picture.tcl
	@mkdir -p $$(@D)
	@env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS.$(1))' \
	  DEF=$(BUILD)/$(1)/dplace.def PICTURE=$$@ RESOLUTION=$(2) \
	  openroad -threads 4 -no_splash -exit flow/common/spares_picture.tcl > $(BUILD)/$(1)/logs/picture_spares.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/picture_spares.log; exit 1; }
endef
$(eval $(call spares_picture_rules,tile,0.05))
$(eval $(call spares_picture_rules,core,0.06))
spares-pictures: $(BUILD)/tile/pictures/spares.png $(BUILD)/core/pictures/spares.png
.PHONY: spares-pictures

route-metal: $(METAL_DIR)/final.gds
.PHONY: route-metal
