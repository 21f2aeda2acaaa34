# Release 1.1: the enables reset to zero, made as an ECO on the routed top of release 1.0. The RTL and
# bench changes are patches applied to copies, so that the released sources and scripts stay as built.
ECO_DIR := $(BUILD)/eco
ECO_SOURCES := $(ECO_DIR)/sources
ECO_PATCHES := eco/rtl.patch eco/bench.patch

# patched copies of the RTL, the reference model and the bench, made again when the content of a patch
# or a source changes
$(ECO_DIR)/stamps/sources.sum: FORCE
	@$(STAGE_HASH) $@ $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))

$(ECO_SOURCES)/stamp: $(ECO_DIR)/stamps/sources.sum
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@cp -r rtl model tb $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

eco-sources: $(ECO_SOURCES)/stamp
.PHONY: eco-sources

# synthesis of the patched RTL with the released script and settings
TOP.eco := xbar_core
RTL.eco := $(addprefix $(ECO_SOURCES)/,$(RTL.core))
UNITS.eco := $(UNITS.core)
BLACKBOXES.eco := $(BLACKBOXES.core)
BLACKBOX_LIBS.eco := $(BLACKBOX_LIBS.core)
SDC_FUNC.eco := $(SDC_FUNC.core)
$(RTL.eco): $(ECO_SOURCES)/stamp ;
$(ECO_DIR)/stamps/synth.sum: $(ECO_SOURCES)/stamp $(MACRO_LEFS.core) $(MACRO_LIBS.core)
$(eval $(call synth_rules,eco))

# The functional patch: registers of the released and the patched synthesis paired by RTL name, and
# the smallest gate for each register whose next state changed, on nets that the layout already has.
ECO_PATCH := $(ECO_DIR)/patch
ECO_RELEASED := $(BUILD)/core/final.odb

$(ECO_PATCH)/patch.tcl $(ECO_PATCH)/patch.json $(ECO_PATCH)/report.txt &: $(ECO_DIR)/synth.v $(BUILD)/core/synth.v \
  scripts/eco_patch.py
	@mkdir -p $(ECO_PATCH)
	@echo "[eco] functional patch"
	@$(PYTHON) scripts/eco_patch.py --released $(BUILD)/core/synth.v --patched $(ECO_DIR)/synth.v \
	  $(addprefix --lib ,$(LIBS.ss)) --scope u_apb. --json $(ECO_PATCH)/patch.json --tcl $(ECO_PATCH)/patch.tcl \
	  --report $(ECO_PATCH)/report.txt
	@cat $(ECO_PATCH)/report.txt | sed -n '1,10p'

eco-patch: $(ECO_PATCH)/patch.tcl
.PHONY: eco-patch

# The patch on the routed top of release 1.0: new cells placed in the fillers next to their loads,
# touched nets routed again, then the touched paths checked at both corners on the extraction. Each
# step saves its database.
eco_env = $(corner_env) REPORT_DIR=$(ECO_DIR)/reports PATCH=$(ECO_PATCH)/patch.tcl \
  TOUCHED_NETS=$(ECO_DIR)/reports/touched_nets.txt

$(ECO_DIR)/stamps/route.sum: $(ECO_RELEASED) $(ECO_PATCH)/patch.tcl FORCE
	@$(STAGE_HASH) $@ $< $(ECO_PATCH)/patch.tcl flow/eco/route.tcl flow/eco/place.tcl flow/core/corners.tcl \
	  $(SDC_FUNC.core) $(MACRO_LIBS.core) $(TILE_LIB_FAST.core) -- "$(call layout_settings,core)" '$(LIBS.ss)' '$(LIBS.ff)'

$(ECO_DIR)/route.odb $(ECO_DIR)/place.odb &: $(ECO_DIR)/stamps/route.sum
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	@echo "[eco] place and route the patch"
	@start=$$(date +%s); \
	$(eco_env) IN_FILE=$(ECO_RELEASED) OUT_DB=$(ECO_DIR)/route.odb PLACED_DB=$(ECO_DIR)/place.odb \
	  $(LAYPNR) flow/eco/route.tcl > $(ECO_DIR)/logs/route.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/logs/route.log; exit 1; }; \
	echo "[eco] route took $$(( $$(date +%s) - start )) s" | tee $(ECO_DIR)/logs/route.time

$(ECO_DIR)/stamps/timing.sum: $(ECO_DIR)/route.odb FORCE
	@$(STAGE_HASH) $@ $< flow/eco/timing.tcl flow/core/corners.tcl $(SDC_FUNC.core) $(MACRO_LIBS.core) \
	  $(TILE_LIB_FAST.core) -- "$(call layout_settings,core)" '$(LIBS.ss)' '$(LIBS.ff)'

$(ECO_DIR)/timing.odb: $(ECO_DIR)/stamps/timing.sum
	@echo "[eco] touched paths"
	@$(eco_env) IN_FILE=$(ECO_DIR)/route.odb OUT_DB=$@ $(LAYPNR) flow/eco/timing.tcl > $(ECO_DIR)/logs/timing.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/logs/timing.log; exit 1; }
	@grep '^eco:' $(ECO_DIR)/logs/timing.log

# database, DEF, netlist and parasitics, written as for the released top
$(ECO_DIR)/stamps/final.sum: $(ECO_DIR)/timing.odb FORCE
	@$(STAGE_HASH) $@ $< flow/core/final.tcl flow/core/corners.tcl -- "$(call layout_settings,core)"

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef &: $(ECO_DIR)/stamps/final.sum
	@echo "[eco] final"
	@$(eco_env) IN_FILE=$(ECO_DIR)/timing.odb OUT_DB=$(ECO_DIR)/final.odb \
	  $(LAYPNR) flow/core/final.tcl > $(ECO_DIR)/logs/final.log 2>&1 \
	  || { tail -30 $(ECO_DIR)/logs/final.log; exit 1; }

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(TILE_GDS) flow/core/merge_gds.py
	@echo "[eco] gds"
	@$(KLAYOUT_PYTHON) flow/core/merge_gds.py --tech $(KLAYOUT_TECH) \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS.core)) $(addprefix --cells ,$(CELL_GDS)) \
	  --macro xbar_tile=$(TILE_GDS) --def $(ECO_DIR)/final.def --top xbar_core --out $@ \
	  > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }

route-eco: $(ECO_DIR)/final.gds
.PHONY: route-eco

# Equivalence of the ECO's routed netlist with the patched RTL, the tiles as black boxes compared at
# their pins. Both clocks are listed, so the control rule is off, and the crossings are judged by the
# sign-off instead. The checker refuses inputs in its working folder and paths through links.
EQ_DIR.eco = $(realpath $(BUILD))/eco/eqcheck

$(ECO_DIR)/eqcheck/in/ref.v: $(RTL.eco) $(ECO_DIR)/synth.v
	@mkdir -p $(@D)
	@echo "[eco] equivalence reference"
	@$(GATESYN) ref --top xbar_core $(addprefix --lib ,$(LIBS.ss)) --blackbox xbar_tile --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $@ $(RTL.eco) > $(ECO_DIR)/logs/eqcheck_ref.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/eqcheck_ref.log; exit 1; }
	@rm -rf $(@D)/stages
	@cp -r $(ECO_DIR)/synth_stages $(@D)/stages

$(ECO_DIR)/eqcheck/in/final.v: $(ECO_DIR)/final.v
	@mkdir -p $(@D)
	@$(PYTHON) scripts/drop_output_port.py scan_out $< $@

$(ECO_DIR)/eqcheck/job.yaml: $(ECO_DIR)/eqcheck/in/ref.v $(ECO_DIR)/eqcheck/in/final.v tools/eco.mk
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

equivalence-eco: $(ECO_DIR)/eqcheck/job.yaml
	cd $(EQ_DIR.eco) && $(EQCHECK) --config job.yaml
.PHONY: equivalence-eco

# Timing of the ECO's routed top in each mode at each corner, one session each, as for release 1.0
define eco_routed_rules
$(ECO_DIR)/reports/routed_$(1)_$(2).txt: $(ECO_DIR)/final.odb flow/core/routed_report.tcl flow/core/balance.tcl \
  $(TILE_VIEWS_DIR)/xbar_tile_$(2).lib $(TILE_VIEWS_DIR)/xbar_tile_$(2).insertion
	@echo "[eco] routed report $(1) $(2)"
	@$$(call layout_env,core) REPORT_DIR=$(ECO_DIR)/reports LIBS='$$(ROUTED_LIBS.$(2))' \
	  TILE_LIB=$(TILE_VIEWS_DIR)/xbar_tile_$(2).lib TILE_INSERTION=$(TILE_VIEWS_DIR)/xbar_tile_$(2).insertion \
	  SDC=$$(ROUTED_SDC.$(1)) MODE=$(1) CORNER=$(2) IN_FILE=$(ECO_DIR)/final.odb \
	  SPEF=$(ECO_DIR)/final.spef REPORT=$$@ SDC_OUT=$(ECO_DIR)/reports/routed_$(1)_$(2).sdc \
	  $$(LAYPNR) flow/core/routed_report.tcl > $(ECO_DIR)/logs/routed_report_$(1)_$(2).log 2>&1 \
	  || { tail -30 $(ECO_DIR)/logs/routed_report_$(1)_$(2).log; exit 1; }
	@head -3 $$@
endef
ROUTED_REPORTS.eco := $(foreach mode,func shift,$(foreach corner,ss ff tt,$(ECO_DIR)/reports/routed_$(mode)_$(corner).txt))
$(foreach mode,func shift,$(foreach corner,ss ff tt,$(eval $(call eco_routed_rules,$(mode),$(corner)))))

# The ECO's abstract: LEF, and one Liberty for each corner, each in a session of its own with only that
# corner's libraries, from the same constraints as release 1.0's views
ECO_ABSTRACT := $(ECO_DIR)/abstract

define eco_abstract_rules
$(ECO_DIR)/stamps/abstract_$(1).sum: $(ECO_DIR)/final.odb $(CORE_VIEW_SDC) $(TILE_VIEWS_DIR)/xbar_tile_$(1).lib FORCE
	@$$(STAGE_HASH) $$@ $(ECO_DIR)/final.odb $(CORE_VIEW_SDC) $(TILE_VIEWS_DIR)/xbar_tile_$(1).lib \
	  flow/common/abstract.tcl $$(FLOW_HELPERS) -- "$$(call layout_settings,core)" '$$(LIBS.$(1))'

$(ECO_ABSTRACT)/xbar_core_$(1).lib $(2) &: $(ECO_DIR)/stamps/abstract_$(1).sum
	@mkdir -p $(ECO_ABSTRACT) $(ECO_DIR)/logs
	@echo "[eco] abstract $(1)"
	@$$(call layout_env,core) LIBS='$$(LIBS.$(1)) $(TILE_VIEWS_DIR)/xbar_tile_$(1).lib' SDC=$(CORE_VIEW_SDC) \
	  CLOCK_TREE_BUILT=1 IN_FILE=$(ECO_DIR)/final.odb CORNER=$(1) OUT_LIB=$(ECO_ABSTRACT)/xbar_core_$(1).lib \
	  OUT_LEF=$(2) $$(LAYPNR) flow/common/abstract.tcl > $(ECO_DIR)/logs/abstract_$(1).log 2>&1 \
	  || { tail -30 $(ECO_DIR)/logs/abstract_$(1).log; exit 1; }
endef
$(eval $(call eco_abstract_rules,ss,$(ECO_ABSTRACT)/xbar_core.lef))
$(eval $(call eco_abstract_rules,ff,))
$(eval $(call eco_abstract_rules,tt,))

# hand-off views of the ECO's top, in a folder of their own, and their differences from release 1.0's
HANDOFF.eco := $(ECO_DIR)/handoff
HANDOFF_VIEWS.eco := $(addprefix $(HANDOFF.eco)/xbar_core,.gds .v .spef .func.sdc .shift.sdc .lef _ss.lib _tt.lib _ff.lib)

$(HANDOFF.eco)/xbar_core.gds: $(ECO_DIR)/final.gds
$(HANDOFF.eco)/xbar_core.v: $(ECO_DIR)/final.v
$(HANDOFF.eco)/xbar_core.spef: $(ECO_DIR)/final.spef
$(HANDOFF.eco)/xbar_core.func.sdc: $(ECO_DIR)/reports/routed_func_ss.txt
$(HANDOFF.eco)/xbar_core.shift.sdc: $(ECO_DIR)/reports/routed_shift_ss.txt
$(HANDOFF.eco)/xbar_core.gds $(HANDOFF.eco)/xbar_core.v $(HANDOFF.eco)/xbar_core.spef:
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF.eco)/xbar_core.%.sdc:
	@mkdir -p $(@D)
	cp $(ECO_DIR)/reports/routed_$*_ss.sdc $@
$(HANDOFF.eco)/%: $(ECO_ABSTRACT)/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO_DIR)/reports/handoff_changes.rst: $(HANDOFF_VIEWS.eco) handoff-core scripts/compare_handoff.py
	@$(PYTHON) scripts/compare_handoff.py --released $(HANDOFF.core) --eco $(HANDOFF.eco) --out $@
	@cat $@

handoff-eco: $(HANDOFF_VIEWS.eco) $(ECO_DIR)/reports/handoff_changes.rst $(ROUTED_REPORTS.eco) \
  $(ECO_DIR)/pictures/eco_band.png
.PHONY: handoff-eco

# The own checks on the ECO's layout: the same scripts, reading the ECO's netlist, parasitics, layout
# and sign-off folder, and the patched RTL and bench, in a folder of their own.
ECO_CHECK_TARGETS := check-xstate check-scan check-timing check-power check-physical check-ir-map check-drop
ECO_CHECK_SETTINGS = CHECKS_DIR=$(ECO_DIR)/checks FINAL_NETLIST.core=$(ECO_DIR)/final.v \
  FINAL_SPEF.core=$(ECO_DIR)/final.spef FINAL_DEF.core=$(ECO_DIR)/final.def \
  SIM_RTL='$(addprefix $(ECO_SOURCES)/,$(SIM_RTL))' SIM_BENCH='$(addprefix $(ECO_SOURCES)/,$(SIM_BENCH))' \
  XSTATE_FILES.netlists='$(CELL_MODELS) rtl/xbar_pkg.sv $(ECO_DIR)/synth.v $(BUILD)/tile/synth.v $(addprefix $(ECO_SOURCES)/,$(SIM_BENCH))' \
  IR_DIR.core=$(BUILD)/signoff/xbar_core_eco/ir DROP_LAYOUT.core=$(ECO_DIR)/final.odb DROP_LABEL=check-drop-eco \
  CHECK_TARGETS='$(ECO_CHECK_TARGETS)'

checks-eco: $(ECO_SOURCES)/stamp
	@$(MAKE) --no-print-directory checks $(ECO_CHECK_SETTINGS)
.PHONY: checks-eco

# the band around the patch, its new cells in green and the registers that they feed in yellow
$(ECO_DIR)/pictures/eco_band.png: $(ECO_DIR)/final.odb $(ECO_PATCH)/patch.json flow/eco/picture.tcl
	@mkdir -p $(@D)
	@env QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(MACRO_LEFS.core)' \
	  DEF=$(ECO_DIR)/final.def PICTURE=$@ \
	  REGISTERS="$$($(PYTHON) -c 'import json, sys; print("\n".join(p["instance"] for p in json.load(open(sys.argv[1]))["patches"]))' $(ECO_PATCH)/patch.json)" \
	  openroad -threads 4 -no_splash -exit flow/eco/picture.tcl > $(ECO_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/picture.log; exit 1; }

# the derivation must fail when no existing net may serve a patch
eco-patch-bad: $(ECO_DIR)/synth.v $(BUILD)/core/synth.v
	@mkdir -p $(ECO_PATCH)/bad
	@$(PYTHON) scripts/eco_patch.py --released $(BUILD)/core/synth.v --patched $(ECO_DIR)/synth.v \
	  $(addprefix --lib ,$(LIBS.ss)) --scope no_such_unit. --json $(ECO_PATCH)/bad/patch.json \
	  --tcl $(ECO_PATCH)/bad/patch.tcl --report $(ECO_PATCH)/bad/report.txt > $(ECO_PATCH)/bad/verdict.txt || true
	@cat $(ECO_PATCH)/bad/verdict.txt
	@grep -q '^ECO PATCH FAIL: no patch of the listed forms' $(ECO_PATCH)/bad/verdict.txt
.PHONY: eco-patch-bad
