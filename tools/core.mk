# Settings of the top level. Include this file before tools.mk, whose rules take the views below.
BUILD ?= build

# A speed grade builds both levels again from the patched copies of the sources (SOURCE_ROOT, ending
# in a slash) with constraints of its own, in a build folder of its own. Scan shift keeps its period,
# so the top's shift constraints are shared.
GRADE ?=
SOURCE_ROOT ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
# A base with spare cells runs the spare stage after global placement, in a build folder of its own.
SPARE_STAGE ?=
# the core clock's period in picoseconds, for the scripts that do not read the constraints
CLOCK_PS ?= 1111
# A layout for lower power takes a stage's script from flow/LEVEL/low_power/ where one is there, and
# its views carry the suffix of the build.
LOW_POWER ?=
VIEW_SUFFIX ?= $(GRADE_SUFFIX)
variant_script = $(firstword $(wildcard $(if $(LOW_POWER),flow/$(1)/low_power/$(2).tcl)) flow/$(1)/$(2).tcl)

# The tiles are placed from their own abstract once it is written, and until then from a placeholder
# of the tile's floorplan outline (or the planned one) with pins on the planned edges. Either is
# copied into the top's build folder, so that a run of the top reads one consistent set while the
# tile is rebuilt.
TILE_ABSTRACT_DIR := $(BUILD)/tile/abstract
TILE_PLACEHOLDER_DIR := $(BUILD)/core/placeholder
TILE_VIEWS_DIR := $(BUILD)/core/tile
TILE_FLOORPLAN_DEF := $(wildcard $(BUILD)/tile/floorplan.def)

ifeq ($(words $(wildcard $(TILE_ABSTRACT_DIR)/xbar_tile.lef $(TILE_ABSTRACT_DIR)/xbar_tile_ss.lib)),2)
TILE_SOURCE_DIR := $(TILE_ABSTRACT_DIR)
TILE_VIEWS := xbar_tile.lef xbar_tile_ss.lib $(notdir $(wildcard $(TILE_ABSTRACT_DIR)/xbar_tile_ff.lib \
  $(TILE_ABSTRACT_DIR)/xbar_tile_tt.lib $(TILE_ABSTRACT_DIR)/xbar_tile_*.insertion))
else
TILE_SOURCE_DIR := $(TILE_PLACEHOLDER_DIR)
TILE_VIEWS := xbar_tile.lef xbar_tile_ss.lib
endif
MACRO_LEFS.core := $(TILE_VIEWS_DIR)/xbar_tile.lef
MACRO_LIBS.core := $(TILE_VIEWS_DIR)/xbar_tile_ss.lib
MACRO_LIBS_FAST.core := $(filter %_ff.lib,$(addprefix $(TILE_VIEWS_DIR)/,$(TILE_VIEWS)))

# The copy is renewed only when its source exists and differs. It never asks make to build the
# tile, which is a run of its own.
$(addprefix $(TILE_VIEWS_DIR)/,$(TILE_VIEWS)): $(TILE_VIEWS_DIR)/%: FORCE
	@mkdir -p $(@D)
	@if [ -f $(TILE_SOURCE_DIR)/$* ] && ! cmp -s $(TILE_SOURCE_DIR)/$* $@; then cp $(TILE_SOURCE_DIR)/$* $@; fi
	@test -f $@
ifeq ($(TILE_SOURCE_DIR),$(TILE_PLACEHOLDER_DIR))
$(TILE_VIEWS_DIR)/xbar_tile.lef $(TILE_VIEWS_DIR)/xbar_tile_ss.lib: $(TILE_PLACEHOLDER_DIR)/xbar_tile.lef
endif

$(TILE_PLACEHOLDER_DIR)/xbar_tile.lef: flow/core/tile_placeholder.tcl $(TILE_FLOORPLAN_DEF)
	tclsh flow/core/tile_placeholder.tcl $(@D) $(TILE_FLOORPLAN_DEF)
$(TILE_PLACEHOLDER_DIR)/xbar_tile_ss.lib: $(TILE_PLACEHOLDER_DIR)/xbar_tile.lef

# The broadcast repeaters are placed by hand between the scan swap and global placement.
STAGES.core := floorplan pdn scan repeaters gplace $(SPARE_STAGE) dplace
SCAN_STITCH.core := flow/core/scan_stitch.tcl

# every step of the top reads the tile's views
$(BUILD)/core/stamps/synth.sum: $(MACRO_LEFS.core) $(MACRO_LIBS.core)
$(foreach stage,$(STAGES.core),\
  $(eval $(BUILD)/core/stamps/$(stage).sum: $(MACRO_LEFS.core) $(MACRO_LIBS.core)))

# pictures of the top: the die and the band, drawn by OpenROAD from a stage's DEF
core_picture = env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$(MACRO_LEFS.core)' DEF=$(BUILD)/core/$(1).def PICTURE=$(BUILD)/core/pictures/core_$(2).png \
  VIEW=$(2) openroad -threads 4 -no_splash -exit flow/core/picture.tcl > $(BUILD)/core/logs/picture_$(2).log 2>&1

$(BUILD)/core/pictures/core_floorplan.png: $(BUILD)/core/pdn.odb flow/core/picture.tcl
	@mkdir -p $(@D)
	$(call core_picture,pdn,floorplan)
$(BUILD)/core/pictures/core_grid.png: $(BUILD)/core/pdn.odb flow/core/picture.tcl
	@mkdir -p $(@D)
	$(call core_picture,pdn,grid)
$(BUILD)/core/pictures/core_placement.png: $(BUILD)/core/dplace.odb flow/core/picture.tcl
	@mkdir -p $(@D)
	$(call core_picture,dplace,placement)

$(BUILD)/core/pictures/core_clock.png: $(BUILD)/core/final.odb flow/core/picture.tcl
	@mkdir -p $(@D)
	$(call core_picture,final,clock)
$(BUILD)/core/pictures/core_routing.png: $(BUILD)/core/final.odb flow/core/picture.tcl
	@mkdir -p $(@D)
	$(call core_picture,final,routing)
$(BUILD)/core/pictures/core_layout.png: $(BUILD)/core/final.odb flow/core/picture.tcl
	@mkdir -p $(@D)
	$(call core_picture,final,layout)

floorplan-core: $(BUILD)/core/pictures/core_floorplan.png $(BUILD)/core/pictures/core_grid.png
place-core: $(BUILD)/core/reports/place_func.txt $(BUILD)/core/reports/place_shift.txt \
  $(BUILD)/core/pictures/core_placement.png
.PHONY: floorplan-core place-core

# Stages after placement time the slow and fast corners in one session, with the tiles' own views
# at each. Each reads the previous stage's database and writes its own.
TILE_LIB_FAST.core := $(TILE_VIEWS_DIR)/xbar_tile_ff.lib

# the tiles' mean register insertion at each corner, against which the trunk is balanced
TILE_INSERTION.core := $(filter %.insertion,$(addprefix $(TILE_VIEWS_DIR)/,$(TILE_VIEWS)))
CORNER_STAGES.core := cts grt route eco
CORNER_PREVIOUS.cts := $(BUILD)/core/dplace.odb
CORNER_PREVIOUS.grt := $(BUILD)/core/cts.odb
CORNER_PREVIOUS.route := $(BUILD)/core/grt.odb
CORNER_PREVIOUS.eco := $(BUILD)/core/route.odb

corner_env = $(call layout_env,core) LIBS='$(LIBS.ss) $(MACRO_LIBS.core)' \
  LIBS_FAST='$(LIBS.ff) $(TILE_LIB_FAST.core)' TILE_LIB=$(MACRO_LIBS.core) \
  TILE_LIB_FAST=$(TILE_LIB_FAST.core) SDC=$(SDC_FUNC.core) SDC_SHIFT=$(SDC_SHIFT.core) \
  TILE_INSERTION_SS=$(TILE_VIEWS_DIR)/xbar_tile_ss.insertion TILE_INSERTION_FF=$(TILE_VIEWS_DIR)/xbar_tile_ff.insertion

define corner_stage_rules
$(BUILD)/core/stamps/$(1).sum: $(CORNER_PREVIOUS.$(1)) $(MACRO_LIBS.core) $(TILE_LIB_FAST.core) $(TILE_INSERTION.core) FORCE
	@$$(STAGE_HASH) $$@ $$< $(call variant_script,core,$(1)) flow/core/corners.tcl flow/core/balance.tcl $$(SDC_FUNC.core) \
	  $(MACRO_LIBS.core) $(TILE_LIB_FAST.core) $(TILE_INSERTION.core) -- "$$(call layout_settings,core)" '$$(LIBS.ss)' '$$(LIBS.ff)'

$(BUILD)/core/$(1).odb: $(BUILD)/core/stamps/$(1).sum
	@mkdir -p $(BUILD)/core/reports $(BUILD)/core/logs
	@echo "[core] $(1)"
	@start=$$$$(date +%s); \
	$$(corner_env) IN_FILE=$(CORNER_PREVIOUS.$(1)) OUT_DB=$$@ STAGE=$(1) \
	  $$(LAYPNR) $(call variant_script,core,$(1)) > $(BUILD)/core/logs/$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/core/logs/$(1).log; exit 1; }; \
	echo "[core] $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee $(BUILD)/core/logs/$(1).time

$(1)-core: $(BUILD)/core/$(1).odb
.PHONY: $(1)-core
endef
$(foreach stage,$(CORNER_STAGES.core),$(eval $(call corner_stage_rules,$(stage))))

# the routed top: database, DEF, netlist and parasitics
$(BUILD)/core/stamps/final.sum: $(BUILD)/core/eco.odb FORCE
	@$(STAGE_HASH) $@ $< flow/core/final.tcl flow/core/corners.tcl -- "$(call layout_settings,core)"

$(BUILD)/core/final.odb $(BUILD)/core/final.def $(BUILD)/core/final.v $(BUILD)/core/final.spef &: \
  $(BUILD)/core/stamps/final.sum
	@echo "[core] final"
	@$(corner_env) IN_FILE=$(BUILD)/core/eco.odb OUT_DB=$(BUILD)/core/final.odb \
	  $(LAYPNR) flow/core/final.tcl > $(BUILD)/core/logs/final.log 2>&1 \
	  || { tail -30 $(BUILD)/core/logs/final.log; exit 1; }

# The GDS holds the top's wires and the cells as instances of the kit's layouts and of the tile's
# own GDS.
TILE_GDS := $(BUILD)/tile/final.gds
$(BUILD)/core/final.gds: $(BUILD)/core/final.def $(TILE_GDS) flow/core/merge_gds.py
	@echo "[core] gds"
	@$(KLAYOUT_PYTHON) flow/core/merge_gds.py --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS.core)) $(addprefix --cells ,$(CELL_GDS)) \
	  --macro xbar_tile=$(TILE_GDS) --def $(BUILD)/core/final.def --top xbar_core --out $@ \
	  > $(BUILD)/core/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/core/logs/gds.log; exit 1; }

# Timing of the routed top in each mode at each corner, one session each, as the sign-off reads it.
# The slow session of each mode also writes the constraints as they apply to this layout.
ROUTED_LIBS.ss = $(LIBS.ss) $(MACRO_LIBS.core)
ROUTED_LIBS.ff = $(LIBS.ff) $(TILE_VIEWS_DIR)/xbar_tile_ff.lib
ROUTED_LIBS.tt = $(LIBS.tt) $(TILE_VIEWS_DIR)/xbar_tile_tt.lib
ROUTED_SDC.func = $(SDC_FUNC.core)
ROUTED_SDC.shift = $(SDC_SHIFT.core)

define routed_core_rules
$(BUILD)/core/reports/routed_$(1)_$(2).txt: $(BUILD)/core/final.odb flow/core/routed_report.tcl \
  flow/core/balance.tcl $(TILE_VIEWS_DIR)/xbar_tile_$(2).lib $(TILE_VIEWS_DIR)/xbar_tile_$(2).insertion
	@echo "[core] routed report $(1) $(2)"
	@$$(call layout_env,core) LIBS='$$(ROUTED_LIBS.$(2))' TILE_LIB=$(TILE_VIEWS_DIR)/xbar_tile_$(2).lib \
	  TILE_INSERTION=$(TILE_VIEWS_DIR)/xbar_tile_$(2).insertion \
	  SDC=$$(ROUTED_SDC.$(1)) MODE=$(1) CORNER=$(2) IN_FILE=$(BUILD)/core/final.odb \
	  SPEF=$(BUILD)/core/final.spef REPORT=$$@ SDC_OUT=$(BUILD)/core/reports/routed_$(1)_$(2).sdc \
	  $$(LAYPNR) flow/core/routed_report.tcl > $(BUILD)/core/logs/routed_report_$(1)_$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/core/logs/routed_report_$(1)_$(2).log; exit 1; }
	@head -3 $$@
endef
ROUTED_REPORTS.core := $(foreach mode,func shift,$(foreach corner,ss ff tt,\
  $(BUILD)/core/reports/routed_$(mode)_$(corner).txt))
$(foreach mode,func shift,$(foreach corner,ss ff tt,$(eval $(call routed_core_rules,$(mode),$(corner)))))

# Abstract of the top for the chip: LEF, and one Liberty for each corner, each written from the routed
# layout in a session of its own with the tiles' views of the same corner. The constraints are the
# functional ones without the driving cells, as for the tile, and without the case analysis on scan_en,
# so that the model keeps the enable's arcs for shift. Every other arc comes out the same with scan_en
# free.
CORE_ABSTRACT := $(BUILD)/core/abstract
CORE_ROUTED := $(BUILD)/core/final.odb
CORE_VIEW_SDC := $(CORE_ABSTRACT)/xbar_core.view.sdc

$(CORE_VIEW_SDC): constraints/xbar_core.func.sdc tools/core.mk
	@mkdir -p $(@D)
	@sed -e '/^set_driving_cell/d' -e '/^set_case_analysis/d' $< > $@

define core_abstract_rules
$(BUILD)/core/stamps/abstract_$(1).sum: $(CORE_ROUTED) $(CORE_VIEW_SDC) $(TILE_VIEWS_DIR)/xbar_tile_$(1).lib FORCE
	@$$(STAGE_HASH) $$@ $(CORE_ROUTED) $(CORE_VIEW_SDC) $(TILE_VIEWS_DIR)/xbar_tile_$(1).lib flow/common/abstract.tcl \
	  $$(FLOW_HELPERS) -- "$$(call layout_settings,core)" '$$(LIBS.$(1))'

$(CORE_ABSTRACT)/xbar_core_$(1).lib $(2) &: $(BUILD)/core/stamps/abstract_$(1).sum
	@mkdir -p $(BUILD)/core/logs
	@echo "[core] abstract $(1)"
	@$$(call layout_env,core) LIBS='$$(LIBS.$(1)) $(TILE_VIEWS_DIR)/xbar_tile_$(1).lib' SDC=$(CORE_VIEW_SDC) \
	  CLOCK_TREE_BUILT=1 IN_FILE=$(CORE_ROUTED) CORNER=$(1) OUT_LIB=$(CORE_ABSTRACT)/xbar_core_$(1).lib OUT_LEF=$(2) \
	  $$(LAYPNR) flow/common/abstract.tcl > $(BUILD)/core/logs/abstract_$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/core/logs/abstract_$(1).log; exit 1; }
endef
$(eval $(call core_abstract_rules,ss,$(CORE_ABSTRACT)/xbar_core.lef))
$(eval $(call core_abstract_rules,ff,))
$(eval $(call core_abstract_rules,tt,))

CORE_VIEWS := $(addprefix $(CORE_ABSTRACT)/,xbar_core.lef xbar_core_ss.lib xbar_core_tt.lib xbar_core_ff.lib)
abstract-core: $(CORE_VIEWS)
.PHONY: abstract-core

# The top's Liberty, placed once in a shell, against flat timing of the top with its eight tiles:
# port slacks at SS and FF under the same bare constraints, and the clock insertion of the flat view
# at every corner. A view may differ from flat timing by no more than the hold uncertainty of 8 ps.
VIEWS_CHECK := $(BUILD)/core/views
VIEW_TOLERANCE := 8
VIEW_COMPARED := ss ff
VIEW_FLAT := ss tt ff
VIEWS_BAD_SED := tests/cases/views_missing_arcs.sed
BAD_VIEW = $(VIEWS_CHECK)/bad_ss.txt

$(VIEWS_CHECK)/shell.v: $(BUILD)/core/final.v scripts/compare_views.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/compare_views.py shell --netlist $< --top xbar_core --out $@

# $(1) view, $(2) corner, $(3) libraries, $(4) netlists, $(5) top, $(6) result
view_session = env THREADS=$(THREADS) CLOCK_PS=$(CLOCK_PS) VIEW=$(1) CORNER=$(2) LIBS='$(3)' NETLISTS='$(4)' TOP=$(5) \
  SPEF_TOP=$(BUILD)/core/final.spef SPEF_BLOCK=$(BUILD)/tile/final.spef RESULT=$(6) \
  $(LAYPNR) scripts/compare_views.tcl > $(basename $(6)).log 2>&1 || { tail -20 $(basename $(6)).log; exit 1; }

define view_rules
$(VIEWS_CHECK)/flat_$(1).txt: $(BUILD)/core/final.v $(BUILD)/core/final.spef $(BUILD)/tile/final.v \
  $(BUILD)/tile/final.spef scripts/compare_views.tcl
	@mkdir -p $$(@D)
	@echo "[core] flat timing for the views, $(1)"
	@$$(call view_session,flat,$(1),$$(LIBS.$(1)),$(BUILD)/core/final.v $(BUILD)/tile/final.v,xbar_core,$$@)

$(VIEWS_CHECK)/model_$(1).txt: $(VIEWS_CHECK)/shell.v $(CORE_ABSTRACT)/xbar_core_$(1).lib scripts/compare_views.tcl
	@echo "[core] timing view in its shell, $(1)"
	@$$(call view_session,model,$(1),$$(LIBS.$(1)) $(CORE_ABSTRACT)/xbar_core_$(1).lib,$$<,xbar_core_shell,$$@)
endef
$(foreach corner,$(VIEW_FLAT),$(eval $(call view_rules,$(corner))))

compare-views: $(foreach corner,$(VIEW_FLAT),$(VIEWS_CHECK)/flat_$(corner).txt) \
  $(foreach corner,$(VIEW_COMPARED),$(VIEWS_CHECK)/model_$(corner).txt)
	@$(PYTHON) scripts/compare_views.py table --tolerance $(VIEW_TOLERANCE) --out $(VIEWS_CHECK)/compare.rst \
	  $(foreach corner,$(VIEW_FLAT),--run flat:$(corner):$(VIEWS_CHECK)/flat_$(corner).txt) \
	  $(foreach corner,$(VIEW_COMPARED),--run model:$(corner):$(VIEWS_CHECK)/model_$(corner).txt)

# the comparison must fail on a slow view that lost the arcs of one credit input
compare-views-bad: $(VIEWS_CHECK)/flat_ss.txt $(VIEWS_CHECK)/shell.v $(CORE_ABSTRACT)/xbar_core_ss.lib
	@echo "[core] timing views, one input without arcs"
	@sed -f $(VIEWS_BAD_SED) $(CORE_ABSTRACT)/xbar_core_ss.lib > $(VIEWS_CHECK)/bad_ss.lib
	@! cmp -s $(CORE_ABSTRACT)/xbar_core_ss.lib $(VIEWS_CHECK)/bad_ss.lib
	@$(call view_session,model,ss,$(LIBS.ss) $(VIEWS_CHECK)/bad_ss.lib,$(VIEWS_CHECK)/shell.v,xbar_core_shell,$(BAD_VIEW))
	@$(PYTHON) scripts/compare_views.py table --tolerance $(VIEW_TOLERANCE) --run flat:ss:$(VIEWS_CHECK)/flat_ss.txt \
	  --run model:ss:$(BAD_VIEW) > $(VIEWS_CHECK)/bad_verdict.txt || true
	@tail -3 $(VIEWS_CHECK)/bad_verdict.txt
	@grep -q '^VIEWS FAIL ' $(VIEWS_CHECK)/bad_verdict.txt
.PHONY: compare-views compare-views-bad

# The abstract LEF against the routed layout: outline, every pin's shapes, signal pins within the top's
# layers, obstructions over the whole block up to M9, and supply pins on M9 under the 16 um bump pads.
LEF_CHECK = $(PYTHON) scripts/compare_views.py lef --layout $(BUILD)/core/final.def --bumps $(BUILD)/core/bumps.txt \
  --pad 16 --supply-layer M9 --signal-layers M1 M2 M3 M4 M5 M6 M7 --obstructed M1 M2 M3 M4 M5 M6 M7 M8 M9
LEF_BAD_SED := tests/cases/views_no_ground_pin.sed

check-lef-core: $(CORE_ABSTRACT)/xbar_core.lef $(BUILD)/core/final.def
	@$(LEF_CHECK) --lef $<

# the LEF check must fail on an abstract without its ground pins
check-lef-core-bad: $(CORE_ABSTRACT)/xbar_core.lef $(BUILD)/core/final.def
	@mkdir -p $(VIEWS_CHECK)
	@sed -f $(LEF_BAD_SED) $< > $(VIEWS_CHECK)/bad.lef
	@! cmp -s $< $(VIEWS_CHECK)/bad.lef
	@$(LEF_CHECK) --lef $(VIEWS_CHECK)/bad.lef > $(VIEWS_CHECK)/bad_lef_verdict.txt || true
	@cat $(VIEWS_CHECK)/bad_lef_verdict.txt
	@grep -q '^VIEWS FAIL .*VSS has no pin' $(VIEWS_CHECK)/bad_lef_verdict.txt
.PHONY: check-lef-core check-lef-core-bad

# hand-off views of the top, named after the grade or build where one is built
HANDOFF.core := $(BUILD)/core/handoff
HANDOFF_NAME.core := xbar_core$(VIEW_SUFFIX)
HANDOFF_STEM.core := $(HANDOFF.core)/$(HANDOFF_NAME.core)
$(HANDOFF_STEM.core).gds: $(BUILD)/core/final.gds
$(HANDOFF_STEM.core).v: $(BUILD)/core/final.v
$(HANDOFF_STEM.core).spef: $(BUILD)/core/final.spef
$(HANDOFF_STEM.core).lef: $(CORE_ABSTRACT)/xbar_core.lef
$(HANDOFF_STEM.core).func.sdc: $(BUILD)/core/reports/routed_func_ss.txt
$(HANDOFF_STEM.core).shift.sdc: $(BUILD)/core/reports/routed_shift_ss.txt
$(HANDOFF_STEM.core).gds $(HANDOFF_STEM.core).v $(HANDOFF_STEM.core).spef $(HANDOFF_STEM.core).lef:
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_STEM.core).%.sdc:
	@mkdir -p $(@D)
	cp $(BUILD)/core/reports/routed_$*_ss.sdc $@
$(HANDOFF_STEM.core)_%.lib: $(CORE_ABSTRACT)/xbar_core_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Equivalence of the routed top with its RTL, the tiles as black boxes compared at their pins. Both
# clocks are listed, so the control rule is off, and the crossings are judged by the sign-off instead.
# The checker refuses inputs in its working folder and paths through links.
EQ_DIR.core = $(realpath $(BUILD))/core/eqcheck

$(BUILD)/core/eqcheck/in/ref.v: $(RTL.core) $(BUILD)/core/synth.v
	@mkdir -p $(@D)
	@echo "[core] equivalence reference"
	@$(GATESYN) ref --top xbar_core $(addprefix --lib ,$(LIBS.ss)) --blackbox xbar_tile --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $@ $(RTL.core) > $(BUILD)/core/logs/eqcheck_ref.log 2>&1 \
	  || { tail -20 $(BUILD)/core/logs/eqcheck_ref.log; exit 1; }
	@rm -rf $(@D)/stages
	@cp -r $(BUILD)/core/synth_stages $(@D)/stages

$(BUILD)/core/eqcheck/in/final.v: $(BUILD)/core/final.v
	@mkdir -p $(@D)
	@$(PYTHON) scripts/drop_output_port.py scan_out $< $@

$(BUILD)/core/eqcheck/job.yaml: $(BUILD)/core/eqcheck/in/ref.v $(BUILD)/core/eqcheck/in/final.v tools/core.mk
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

equivalence-core: $(BUILD)/core/eqcheck/job.yaml
	cd $(EQ_DIR.core) && $(EQCHECK) --config job.yaml
.PHONY: equivalence-core

route-core: $(BUILD)/core/final.gds $(ROUTED_REPORTS.core) $(addprefix $(BUILD)/core/pictures/core_,clock.png \
  routing.png layout.png)
handoff-core: $(addprefix $(HANDOFF_STEM.core),.gds .v .spef .func.sdc .shift.sdc .lef _ss.lib _tt.lib _ff.lib)
.PHONY: route-core handoff-core
