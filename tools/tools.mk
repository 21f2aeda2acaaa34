BUILD ?= build
THREADS ?= 8
empty :=
space := $(empty) $(empty)
comma := ,
LEVELS := tile core

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# commands
GATESYN := gatesyn
LAYPNR = laypnr -threads $(THREADS) -no_splash -exit
EQCHECK := eqcheck
OPENROAD = openroad -threads $(THREADS) -no_splash -exit
STAGE_HASH := scripts/stage_hash.sh
export TMPDIR := /tmp

# kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
LIBS.ss := $(call corner_libs,SS)
LIBS.ff := $(call corner_libs,FF)
LIBS.tt := $(call corner_libs,TT)

# DFFHQx4 and the falling-edge flip-flops have no scan twin, and the flip-flops become SDFH cells only
# after the floorplan. The smallest drive strengths are left out to keep pin access easy.
DONT_USE_COMMON := DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* *xp*_ASAP7* *x1p*_ASAP7*
DONT_USE.synth := $(DONT_USE_COMMON) SDF*
DONT_USE.layout := $(DONT_USE_COMMON)

# levels
TOP.tile := xbar_tile
TOP.core := xbar_core
RTL.tile := $(addprefix $(SOURCE_ROOT),rtl/xbar_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/xbar_tile*.sv)))
RTL.core := $(addprefix $(SOURCE_ROOT),rtl/xbar_pkg.sv $(filter-out rtl/xbar_pkg.sv,$(sort $(wildcard rtl/*.sv))))
UNITS.tile := xbar_tile_row
UNITS.core := xbar_matcher xbar_scheduler xbar_broadcast xbar_apb
BLACKBOXES.tile :=
BLACKBOXES.core := xbar_tile
SDC_FUNC.tile := constraints/xbar_tile$(GRADE_SUFFIX).func.sdc
SDC_SHIFT.tile := constraints/xbar_tile$(GRADE_SUFFIX).shift.sdc
SDC_FUNC.core := constraints/xbar_core$(GRADE_SUFFIX).func.sdc
SDC_SHIFT.core := constraints/xbar_core.shift.sdc
STAGES.tile ?= floorplan pdn scan gplace $(SPARE_STAGE) dplace cts groute droute eco final
STAGES.core ?= floorplan pdn scan gplace dplace

# Stages from the clock tree on are timed at the slow, fast and typical corners from the layout's own
# constraints, and those after the tree's own stage count the port budgets from its mean arrival.
SDC_LAYOUT.tile := constraints/xbar_tile$(GRADE_SUFFIX).flow.sdc
CORNER_STAGES.tile ?= cts groute droute eco final
TREE_STAGES.tile ?= groute droute eco final

# the stage whose database the placement reports, pictures, gate and equivalence check read
PLACED_STAGE.tile := dplace

# scripts that a stage sources besides its own, which its hash takes in
SOURCES.tile.final := flow/tile/scan_report.tcl

# A speed grade copies the tile's pins from the released floorplan in RELEASED_BUILD, so that the top's
# pins, which face them, stay where they are.
RELEASED_BUILD ?= build
PINS_DEF.tile := $(if $(GRADE),$(RELEASED_BUILD)/tile/floorplan.def)
SOURCES.tile.floorplan := $(PINS_DEF.tile)

# the script that stitches the scan chains by location, run after the first global placement
SCAN_STITCH.tile ?= flow/tile/scan_stitch.tcl
SCAN_STITCH.core ?=

# Views of the hardened tile, which the top places as macros, and the Liberty that synthesis may read for
# its black boxes. A level's settings go before this file is included, since the rules are made from them.
MACRO_LEFS.tile :=
MACRO_LIBS.tile :=
MACRO_LEFS.core ?= $(BUILD)/tile/abstract/xbar_tile.lef
MACRO_LIBS.core ?= $(BUILD)/tile/abstract/xbar_tile_ss.lib
BLACKBOX_LIBS.tile :=
BLACKBOX_LIBS.core ?=

FLOW_HELPERS := flow/common/open.tcl

stage_script = $(firstword $(wildcard $(if $(LOW_POWER),flow/$(1)/low_power/$(2).tcl) flow/$(1)/$(2).tcl \
  flow/common/$(2).tcl) flow/$(1)/$(2).tcl)
previous_stage = $(PREVIOUS.$(1).$(2))
$(foreach level,$(LEVELS),\
  $(eval previous := $(BUILD)/$(level)/synth.v)\
  $(foreach stage,$(STAGES.$(level)),\
    $(eval PREVIOUS.$(level).$(stage) := $(previous))\
    $(eval previous := $(BUILD)/$(level)/$(stage).odb)))
last_stage = $(lastword $(STAGES.$(1)))
placed_stage = $(or $(PLACED_STAGE.$(1)),$(call last_stage,$(1)))

stage_sdc = $(if $(filter $(2),$(CORNER_STAGES.$(1))),$(SDC_LAYOUT.$(1)),$(SDC_FUNC.$(1)))
stage_corners = $(if $(filter $(2),$(CORNER_STAGES.$(1))),\
  LIBS_FAST='$(LIBS.ff) $(MACRO_LIBS_FAST.$(1))' LIBS_TYPICAL='$(LIBS.tt) $(MACRO_LIBS_TYPICAL.$(1))')
stage_tree = $(if $(filter $(2),$(TREE_STAGES.$(1))),CLOCK_TREE_BUILT=1)

# settings that every layout session of a level takes from the environment
layout_settings = DESIGN_TOP=$(TOP.$(1)) LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
  CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS.$(1))' DONT_USE='$(DONT_USE.layout)' \
  SCAN_STITCH='$(SCAN_STITCH.$(1))'$(if $(PINS_DEF.$(1)), PINS_DEF=$(PINS_DEF.$(1)))
layout_env = env $(call layout_settings,$(1)) THREADS=$(THREADS) RESULTS_DIR=$(BUILD)/$(1) \
  REPORT_DIR=$(BUILD)/$(1)/reports

# synthesis
define synth_rules
$(BUILD)/$(1)/stamps/synth.sum: FORCE
	@$(STAGE_HASH) $$@ tools/synth.tcl $(RTL.$(1)) $(SDC_FUNC.$(1)) $(BLACKBOX_LIBS.$(1)) -- \
	  '$(TOP.$(1))' '$(LIBS.ss)' '$(DONT_USE.synth)' '$(UNITS.$(1))' '$(BLACKBOXES.$(1))'

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth.sum
	@mkdir -p $(BUILD)/$(1)/reports/synth $(BUILD)/$(1)/logs
	@rm -rf $(BUILD)/$(1)/synth_stages
	@echo "[$(1)] synthesis"
	@env THREADS=$(THREADS) LIBS_SLOW='$(LIBS.ss)' DONT_USE='$(DONT_USE.synth)' \
	  DESIGN_TOP=$(TOP.$(1)) RTL_FILES='$(RTL.$(1))' UNITS='$(UNITS.$(1))' \
	  BLACKBOXES='$(BLACKBOXES.$(1))' BLACKBOX_LIBS='$(BLACKBOX_LIBS.$(1))' SDC=$(SDC_FUNC.$(1)) \
	  STAGES_DIR=$(BUILD)/$(1)/synth_stages REPORT_DIR=$(BUILD)/$(1)/reports/synth NETLIST=$$@ \
	  $(GATESYN) tools/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@grep -E 'FLOW-040|^cells|^area' $(BUILD)/$(1)/logs/synth.log
	@cat $(BUILD)/$(1)/reports/synth/cells_by_unit.txt

synth-$(1): $(BUILD)/$(1)/synth.v
.PHONY: synth-$(1)
endef

# one layout stage: the session reads the previous stage's database and writes its own
define stage_rules
$(BUILD)/$(1)/stamps/$(2).sum: $(call previous_stage,$(1),$(2)) $(MACRO_LEFS.$(1)) $(MACRO_LIBS.$(1)) FORCE
	@$(STAGE_HASH) $$@ $$< $(call stage_script,$(1),$(2)) $(FLOW_HELPERS) $(SDC_FUNC.$(1)) \
	  $(call stage_sdc,$(1),$(2)) $(SCAN_STITCH.$(1)) $(SOURCES.$(1).$(2)) $(MACRO_LEFS.$(1)) $(MACRO_LIBS.$(1)) -- \
	  "$(call layout_settings,$(1))" '$(LIBS.ss)' "$(call stage_corners,$(1),$(2))" '$(call stage_tree,$(1),$(2))'

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2).sum
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	@echo "[$(1)] $(2)"
	@start=$$$$(date +%s); \
	$(call layout_env,$(1)) LIBS='$(LIBS.ss) $(MACRO_LIBS.$(1))' SDC=$(call stage_sdc,$(1),$(2)) \
	  $(call stage_corners,$(1),$(2)) $(call stage_tree,$(1),$(2)) \
	  IN_FILE=$(call previous_stage,$(1),$(2)) OUT_DB=$$@ STAGE=$(2) \
	  $(LAYPNR) $(call stage_script,$(1),$(2)) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	echo "[$(1)] $(2) took $$$$(( $$$$(date +%s) - start )) s" | tee $(BUILD)/$(1)/logs/$(2).time

$(2)-$(1): $(BUILD)/$(1)/$(2).odb
.PHONY: $(2)-$(1)
endef

# timing reports of the placed stage, one session for each mode
define report_rules
$(BUILD)/$(1)/stamps/report_$(2).sum: $(BUILD)/$(1)/$(call placed_stage,$(1)).odb FORCE
	@$(STAGE_HASH) $$@ $$< flow/common/report.tcl $(FLOW_HELPERS) $(3) $(MACRO_LIBS.$(1)) -- \
	  "$(call layout_settings,$(1))" '$(LIBS.ss)'

$(BUILD)/$(1)/reports/place_$(2).txt: $(BUILD)/$(1)/stamps/report_$(2).sum
	@echo "[$(1)] report $(2)"
	@$(call layout_env,$(1)) LIBS='$(LIBS.ss) $(MACRO_LIBS.$(1))' SDC=$(3) MODE=$(2) \
	  IN_FILE=$(BUILD)/$(1)/$(call placed_stage,$(1)).odb REPORT=$$@ \
	  $(LAYPNR) flow/common/report.tcl > $(BUILD)/$(1)/logs/report_$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/report_$(2).log; exit 1; }
	@grep -E '^(mode|wns|tns|cells|utilization|slvt)' $$@
endef

# timing reports of the routed layout, one session for each mode, at the three corners
define routed_report_rules
$(BUILD)/$(1)/stamps/routed_report_$(2).sum: $(BUILD)/$(1)/$(call last_stage,$(1)).odb FORCE
	@$(STAGE_HASH) $$@ $$< flow/common/report.tcl $(FLOW_HELPERS) $(3) $(MACRO_LIBS.$(1)) -- \
	  "$(call layout_settings,$(1))" '$(LIBS.ss)' "$(call stage_corners,$(1),$(call last_stage,$(1)))"

$(BUILD)/$(1)/reports/routed_$(2).txt: $(BUILD)/$(1)/stamps/routed_report_$(2).sum
	@echo "[$(1)] routed report $(2)"
	@$(call layout_env,$(1)) LIBS='$(LIBS.ss) $(MACRO_LIBS.$(1))' SDC=$(3) MODE=$(2) \
	  $(call stage_corners,$(1),$(call last_stage,$(1))) CLOCK_TREE_BUILT=1 \
	  IN_FILE=$(BUILD)/$(1)/$(call last_stage,$(1)).odb REPORT=$$@ \
	  $(LAYPNR) flow/common/report.tcl > $(BUILD)/$(1)/logs/routed_report_$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/logs/routed_report_$(2).log; exit 1; }
	@grep -E '^(mode|corner|cells|utilization|slvt)' $$@
endef

# pictures, drawn by OpenROAD from a stage's DEF
define picture_rules
$(BUILD)/$(1)/pictures/$(2).png: $(BUILD)/$(1)/$(3).odb flow/common/picture.tcl
	@mkdir -p $(BUILD)/$(1)/pictures
	@echo "[$(1)] picture $(2)"
	@env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' \
	  MACRO_LEFS='$(MACRO_LEFS.$(1))' DEF=$(BUILD)/$(1)/$(3).def PICTURE=$$@ VIEW=$(2) \
	  $(OPENROAD) flow/common/picture.tcl > $(BUILD)/$(1)/logs/picture_$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/picture_$(2).log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES.$(level)),$(eval $(call stage_rules,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(call report_rules,$(level),func,$(SDC_FUNC.$(level)))))
$(foreach level,$(LEVELS),$(eval $(call report_rules,$(level),shift,$(SDC_SHIFT.$(level)))))
$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level),floorplan,pdn)))
$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level),placement,$(call placed_stage,$(level)))))
$(eval $(call picture_rules,tile,rows,$(call placed_stage,tile)))
$(eval $(call picture_rules,tile,clock,$(call last_stage,tile)))
$(eval $(call picture_rules,tile,routing,$(call last_stage,tile)))
$(eval $(call picture_rules,tile,layout,$(call last_stage,tile)))

# the tile's clock gates (red) and tree buffers (blue) over its other routed cells, drawn by ImageMagick
$(BUILD)/tile/pictures/tree.png: $(BUILD)/tile/$(call last_stage,tile).odb scripts/tree_picture.py
	@mkdir -p $(BUILD)/tile/pictures
	@echo "[tile] picture tree"
	@$(PYTHON) scripts/tree_picture.py --def $(BUILD)/tile/$(call last_stage,tile).def $(addprefix --lef ,$(CELL_LEFS)) \
	  --out $(BUILD)/tile/pictures/tree.mvg
	@convert mvg:$(BUILD)/tile/pictures/tree.mvg $@
$(eval $(call routed_report_rules,tile,func,$(SDC_FUNC.tile)))
$(eval $(call routed_report_rules,tile,shift,$(SDC_SHIFT.tile)))

# setup slack into the root gate's and the row gates' enables of the routed tile at each corner
$(BUILD)/tile/reports/gate_enables.txt: $(BUILD)/tile/$(call last_stage,tile).odb flow/common/gate_enables.tcl
	@echo "[tile] gate enables"
	@$(call layout_env,tile) LIBS='$(LIBS.ss)' SDC=$(SDC_FUNC.tile) \
	  $(call stage_corners,tile,$(call last_stage,tile)) CLOCK_TREE_BUILT=1 \
	  IN_FILE=$(BUILD)/tile/$(call last_stage,tile).odb REPORT=$@ \
	  $(LAYPNR) flow/common/gate_enables.tcl > $(BUILD)/tile/logs/gate_enables.log 2>&1 \
	  || { tail -20 $(BUILD)/tile/logs/gate_enables.log; exit 1; }
	@cat $@

define level_targets
floorplan-$(1): $(BUILD)/$(1)/pictures/floorplan.png
place-$(1): $(BUILD)/$(1)/reports/place_func.txt $(BUILD)/$(1)/reports/place_shift.txt \
  $(BUILD)/$(1)/pictures/placement.png
.PHONY: floorplan-$(1) place-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))
place-tile: $(BUILD)/tile/pictures/rows.png

# The routed tile is streamed to GDS by KLayout with the platform's layer map, its standard cells kept as
# instances of the kit's cell layouts.
KLAYOUT_PYTHON ?= python3
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
TILE_ROUTED := $(BUILD)/tile/$(call last_stage,tile).odb

$(BUILD)/tile/final.gds: $(TILE_ROUTED) scripts/def_to_gds.py
	@echo "[tile] gds"
	@$(KLAYOUT_PYTHON) scripts/def_to_gds.py --tech $(KLAYOUT_TECH) $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS)) \
	  $(addprefix --gds ,$(CELL_GDS)) --def $(basename $(TILE_ROUTED)).def --top xbar_tile --out $@ \
	  > $(BUILD)/tile/logs/gds.log 2>&1 || { tail -20 $(BUILD)/tile/logs/gds.log; exit 1; }

route-tile: $(BUILD)/tile/final.gds $(BUILD)/tile/reports/routed_func.txt $(BUILD)/tile/reports/routed_shift.txt \
  $(BUILD)/tile/reports/gate_enables.txt \
  $(BUILD)/tile/pictures/clock.png $(BUILD)/tile/pictures/routing.png $(BUILD)/tile/pictures/layout.png
.PHONY: route-tile

# abstract of the tile for the top: LEF, and one Liberty for each corner, each written from the routed
# layout in a session of its own, from an SDC without the driving cells and without the case analysis on
# scan_en, so that the model keeps the enable's arcs and the top's own view counts the tiles' loads on it
TILE_ABSTRACT := $(BUILD)/tile/abstract

$(TILE_ABSTRACT)/xbar_tile.view.sdc: $(SDC_FUNC.tile) tools/tools.mk
	@mkdir -p $(@D)
	@sed -e '/^set_driving_cell/d' -e '/^set_case_analysis/d' $< > $@

define abstract_rules
$(BUILD)/tile/stamps/abstract_$(1).sum: $(TILE_ROUTED) $(TILE_ABSTRACT)/xbar_tile.view.sdc FORCE
	@$(STAGE_HASH) $$@ $(TILE_ROUTED) $(TILE_ABSTRACT)/xbar_tile.view.sdc flow/common/abstract.tcl \
	  $(FLOW_HELPERS) -- "$(call layout_settings,tile)" '$(LIBS.$(1))'

$(TILE_ABSTRACT)/xbar_tile_$(1).lib $(TILE_ABSTRACT)/xbar_tile_$(1).insertion $(2) &: $(BUILD)/tile/stamps/abstract_$(1).sum
	@echo "[tile] abstract $(1)"
	@$(call layout_env,tile) LIBS='$(LIBS.$(1))' SDC=$(TILE_ABSTRACT)/xbar_tile.view.sdc CLOCK_TREE_BUILT=1 \
	  IN_FILE=$(TILE_ROUTED) CORNER=$(1) OUT_LIB=$(TILE_ABSTRACT)/xbar_tile_$(1).lib OUT_LEF=$(2) \
	  OUT_INSERTION=$(TILE_ABSTRACT)/xbar_tile_$(1).insertion \
	  $(LAYPNR) flow/common/abstract.tcl > $(BUILD)/tile/logs/abstract_$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/tile/logs/abstract_$(1).log; exit 1; }
endef
$(eval $(call abstract_rules,ss,$(TILE_ABSTRACT)/xbar_tile.lef))
$(eval $(call abstract_rules,ff,))
$(eval $(call abstract_rules,tt,))

abstract-tile: $(TILE_ABSTRACT)/xbar_tile.lef $(TILE_ABSTRACT)/xbar_tile_ss.lib $(TILE_ABSTRACT)/xbar_tile_ff.lib \
  $(TILE_ABSTRACT)/xbar_tile_tt.lib $(foreach corner,ss ff tt,$(TILE_ABSTRACT)/xbar_tile_$(corner).insertion)
.PHONY: abstract-tile

# The hand-off constraints of each mode, written from a session of the routed tile at the slow corner
# with its parasitics, as the top's are. The written copy names the reference pin, so that another
# timer reads it without the helper that the project's constraints source.
TILE_SPEF := $(basename $(TILE_ROUTED)).spef

define tile_sdc_rules
$(BUILD)/tile/stamps/handoff_sdc_$(1).sum: $(TILE_ROUTED) FORCE
	@$$(STAGE_HASH) $$@ $(TILE_ROUTED) $(TILE_SPEF) $(2) flow/tile/routed_sdc.tcl -- '$(LIBS.ss)'

$(BUILD)/tile/reports/handoff_$(1).sdc: $(BUILD)/tile/stamps/handoff_sdc_$(1).sum scripts/check_sdc.py
	@mkdir -p $$(@D) $(BUILD)/tile/logs
	@echo "[tile] hand-off constraints $(1)"
	@$$(call layout_env,tile) LIBS='$(LIBS.ss)' SDC=$(2) IN_FILE=$(TILE_ROUTED) SPEF=$(TILE_SPEF) SDC_OUT=$$@ \
	  $(LAYPNR) flow/tile/routed_sdc.tcl > $(BUILD)/tile/logs/handoff_sdc_$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/tile/logs/handoff_sdc_$(1).log; rm -f $$@; exit 1; }
	@$(PYTHON) scripts/check_sdc.py $$@ || { rm -f $$@; exit 1; }
endef
$(eval $(call tile_sdc_rules,func,$(SDC_FUNC.tile)))
$(eval $(call tile_sdc_rules,shift,$(SDC_SHIFT.tile)))

# hand-off views of the tile: GDS, LEF, Liberty at each corner, netlist, parasitics and the constraints of
# both modes
TILE_HANDOFF := $(BUILD)/tile/handoff
TILE_HANDOFF_NAME := xbar_tile$(VIEW_SUFFIX)
TILE_HANDOFF_VIEWS := $(addprefix $(TILE_ABSTRACT)/,xbar_tile.lef xbar_tile_ss.lib xbar_tile_tt.lib xbar_tile_ff.lib) \
  $(BUILD)/tile/final.gds $(basename $(TILE_ROUTED)).v $(TILE_SPEF) $(BUILD)/tile/reports/handoff_func.sdc \
  $(BUILD)/tile/reports/handoff_shift.sdc

$(basename $(TILE_ROUTED)).v $(TILE_SPEF): $(TILE_ROUTED) ;

handoff-tile: $(TILE_HANDOFF_VIEWS)
	@mkdir -p $(TILE_HANDOFF)
	@cp $(TILE_ABSTRACT)/xbar_tile.lef $(TILE_HANDOFF)/$(TILE_HANDOFF_NAME).lef
	@for corner in ss tt ff; do \
	  cp $(TILE_ABSTRACT)/xbar_tile_$$corner.lib $(TILE_HANDOFF)/$(TILE_HANDOFF_NAME)_$$corner.lib || exit 1; \
	done
	@cp $(BUILD)/tile/reports/handoff_func.sdc $(TILE_HANDOFF)/$(TILE_HANDOFF_NAME).func.sdc
	@cp $(BUILD)/tile/reports/handoff_shift.sdc $(TILE_HANDOFF)/$(TILE_HANDOFF_NAME).shift.sdc
	@cp $(BUILD)/tile/final.gds $(TILE_HANDOFF)/$(TILE_HANDOFF_NAME).gds
	@cp $(basename $(TILE_ROUTED)).v $(TILE_HANDOFF)/$(TILE_HANDOFF_NAME).v
	@cp $(basename $(TILE_ROUTED)).spef $(TILE_HANDOFF)/$(TILE_HANDOFF_NAME).spef
	@ls $(TILE_HANDOFF)
.PHONY: handoff-tile

# equivalence of the placed tile netlist with the RTL. The checker refuses inputs in its working folder
# and paths through links, so it runs in the real folder with its inputs one level below.
EQ_DIR.tile = $(realpath $(BUILD))/tile/eqcheck

$(BUILD)/tile/eqcheck/in/ref.v: $(RTL.tile) $(BUILD)/tile/synth.v
	@mkdir -p $(@D)
	@echo "[tile] equivalence reference"
	@$(GATESYN) ref --top xbar_tile $(addprefix --lib ,$(LIBS.ss)) --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $@ $(RTL.tile) > $(BUILD)/tile/logs/eqcheck_ref.log 2>&1 \
	  || { tail -20 $(BUILD)/tile/logs/eqcheck_ref.log; exit 1; }
	@rm -rf $(@D)/stages
	@cp -r $(BUILD)/tile/synth_stages $(@D)/stages

$(BUILD)/tile/eqcheck/in/placed.v: $(BUILD)/tile/$(call placed_stage,tile).odb
	@mkdir -p $(@D)
	@python3 scripts/drop_output_port.py scan_out $(BUILD)/tile/$(call placed_stage,tile).v $@

$(BUILD)/tile/eqcheck/job.yaml: $(BUILD)/tile/eqcheck/in/ref.v $(BUILD)/tile/eqcheck/in/placed.v tools/tools.mk
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/placed.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'xbar_tile'" \
	  "verilog_design2_top: 'xbar_tile'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(LIBS.ss),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $@

equivalence-tile: $(BUILD)/tile/eqcheck/job.yaml
	cd $(EQ_DIR.tile) && $(EQCHECK) --config job.yaml
.PHONY: equivalence-tile


# gate after placement: constraints that match nothing, unconstrained endpoints, illegal macros
# and open supplies stop the flow
define gate_rules
gate-$(1): $(BUILD)/$(1)/$(call placed_stage,$(1)).odb
	@echo "[$(1)] gate"
	@$(call layout_env,$(1)) LIBS='$(LIBS.ss) $(MACRO_LIBS.$(1))' SDC=$$(or $$(GATE_SDC),$(SDC_FUNC.$(1))) \
	  IN_FILE=$(BUILD)/$(1)/$(call placed_stage,$(1)).odb \
	  $(LAYPNR) flow/common/gate.tcl > $(BUILD)/$(1)/logs/gate.log 2>&1 \
	  || { grep -E 'GATE FAIL|ERROR' $(BUILD)/$(1)/logs/gate.log | head -40; exit 1; }
	@tail -1 $(BUILD)/$(1)/logs/gate.log
.PHONY: gate-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call gate_rules,$(level))))
