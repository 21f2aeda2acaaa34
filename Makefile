BUILD ?= build
.DEFAULT_GOAL := all
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 12
# extra options of the whole sign-off runs, such as --record or --release
SIGNOFF_FLAGS ?=

# the flow scripts' kit views
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/core.mk
include tools/tools.mk
include tools/sim.mk
include tools/checks.mk
include tools/drop.mk
include tools/reports.mk
include tools/eco.mk
include tools/metal.mk
include tools/breakdown.mk

# the top's views against flat timing and its LEF against the layout, with the other own checks
CHECK_TARGETS += compare-views check-lef-core
CHECK_BAD_TARGETS += compare-views-bad check-lef-core-bad

.PHONY: all check lock bench-check early-check flow-check gate-check-bad floorplan-check floorplan-check-bad signoff

# Release 1.3.1 from a clean checkout to GDS: release 1.3's tile with spares and its base top, whose
# outline and pins the new top keeps, then both levels of release 1.3.1. A top is made by a second
# make, which reads the tile's abstract once it exists instead of the placeholder views. Earlier
# releases, their ECOs and metal change among them, are built at their own commits.
all:
	$(MAKE) --no-print-directory spares-tile
	$(MAKE) --no-print-directory spares-core
	$(MAKE) --no-print-directory busy

# the checks of every landing
check: lock bench-check idle-single-case idle-single-sweep idle-single-bad sim-clock-gates-four-state sim-clock-gates-bad \
  busy-flow-check spares-reach-tile spares-reach-bad handoff-sdc-bad busy-reset-bad

# the flow checks on release 1.3.1's levels
busy-flow-check: busy-sources
	$(BUSY_MAKE) flow-check gate-check-bad early-check floorplan-check floorplan-check-bad
.PHONY: busy-flow-check

lock:
	$(SIGNOFF) lock

# The bench that checks the mend on release 1.3.1's RTL, with its coverage and mutants, at both levels.
# The low-power configurations are read and their design files checked.
bench-check: busy-sources eco-sources
	$(SIGNOFF) run signoff/xbar_tile_busy.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/tile_busy_bench
	$(SIGNOFF) run signoff/xbar_core_busy.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/core_busy_bench
	$(SIGNOFF) run signoff/xbar_tile_low_power.toml --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/tile_low_power_design
	$(SIGNOFF) run signoff/xbar_core_low_power.toml --only lock,design -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/core_low_power_design

# The check of the tile's hand-off constraints must fail on the project's own constraint file, which
# takes its reference pin from the sign-off's helper.
handoff-sdc-bad:
	! $(PYTHON) scripts/check_sdc.py constraints/xbar_tile.func.sdc > $(BUILD)/handoff_sdc_bad.txt
	@cat $(BUILD)/handoff_sdc_bad.txt
	@grep -q '^SDC FAIL .*source is no SDC command' $(BUILD)/handoff_sdc_bad.txt
.PHONY: handoff-sdc-bad

# the tile through placement, with the gate on constraints, macros and supplies, and the equivalence
# of that netlist with the RTL
flow-check: gate-tile equivalence-tile

# the gate must fail on a constraint that names a port the tile does not have
gate-check-bad: $(BUILD)/tile/dplace.odb
	cat constraints/xbar_tile.func.sdc tests/cases/unmatched_port.sdc > $(BUILD)/tile/gate_bad.sdc
	! $(MAKE) --no-print-directory gate-tile GATE_SDC=$(BUILD)/tile/gate_bad.sdc

early-check: $(BUILD)/tile/dplace.odb $(BUILD)/core/synth.v
	$(SIGNOFF) run signoff/xbar_tile$(VIEW_SUFFIX).toml --early $(BUILD)/tile/dplace.def -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/tile_early
	$(SIGNOFF) run signoff/xbar_core$(VIEW_SUFFIX).toml --early $(BUILD)/core/synth.v -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/core_early

floorplan-check: $(BUILD)/tile/floorplan.odb $(BUILD)/tile/dplace.odb $(BUILD)/core/dplace.odb
	$(PYTHON) scripts/check_floorplan.py --level tile --stage floorplan --def $(BUILD)/tile/floorplan.def --settings flow/tile/gplace.tcl
	$(PYTHON) scripts/check_floorplan.py --level tile --stage placed --def $(BUILD)/tile/dplace.def --settings flow/tile/gplace.tcl
	$(PYTHON) scripts/check_floorplan.py --level core --stage placed --def $(BUILD)/core/dplace.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS.core)) --settings flow/core/gplace.tcl

# the floorplan check must fail on a pin moved to the wrong edge and layer
floorplan-check-bad: $(BUILD)/tile/floorplan.odb
	sed -f tests/cases/floorplan_bad_pin.sed $(BUILD)/tile/floorplan.def > $(BUILD)/tile/floorplan_bad.def
	! $(PYTHON) scripts/check_floorplan.py --level tile --stage floorplan --def $(BUILD)/tile/floorplan_bad.def --settings flow/tile/gplace.tcl

# idle_single on the patched RTL: the start that once made no third-iteration frame (the third random
# start at 1.000 ns), then a sweep of starts at both periods, then a bench copy whose random rounds
# request nothing and whose planned frame leaves out its third input, which must fail on coverage
IDLE_DIR := $(BUILD)/idle_single
IDLE_THREADS ?= 4
IDLE_RTL := $(addprefix $(ECO_SOURCES)/,rtl/xbar_pkg.sv $(filter-out rtl/xbar_pkg.sv,$(sort $(wildcard rtl/*.sv))))
IDLE_BAD_SED := tests/cases/idle_single_two_iterations.sed
IDLE_STARTS := $(shell seq 1 30)

$(IDLE_DIR)/stamps/bad.sum: FORCE
	@$(STAGE_HASH) $@ $(IDLE_BAD_SED)

$(IDLE_DIR)/good/xbar_tb.sv: $(ECO_SOURCES)/stamp
	@mkdir -p $(@D)
	cp $(ECO_SOURCES)/tb/xbar_tb.sv $@

$(IDLE_DIR)/bad/xbar_tb.sv: $(ECO_SOURCES)/stamp $(IDLE_DIR)/stamps/bad.sum
	@mkdir -p $(@D)
	sed -f $(IDLE_BAD_SED) $(ECO_SOURCES)/tb/xbar_tb.sv > $@
	@test $$(diff $(ECO_SOURCES)/tb/xbar_tb.sv $@ | grep -c '^>') -eq 2 || { echo "$(IDLE_BAD_SED) did not apply"; rm -f $@; exit 1; }

$(IDLE_DIR)/%/xbar_tb: $(IDLE_DIR)/%/xbar_tb.sv
	verilator --binary --timing -j $(IDLE_THREADS) -Wno-fatal --timescale 1ns/1ps --top-module xbar_tb \
	  --Mdir $(@D)/obj -o ../xbar_tb $(SIM_CELLS) $(IDLE_RTL) $(ECO_SOURCES)/model/xbar_model.sv \
	  $(ECO_SOURCES)/tb/xbar_bench.sv $< > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

idle-single-case: $(IDLE_DIR)/good/xbar_tb
	$(PYTHON) scripts/idle_single_sweep.py --bench $< --periods 1 --starts 3 --jobs 1

idle-single-sweep: $(IDLE_DIR)/good/xbar_tb
	$(PYTHON) scripts/idle_single_sweep.py --bench $< --periods 1.111 1 --starts $(IDLE_STARTS) --jobs $(IDLE_THREADS) \
	  --summary $(IDLE_DIR)/sweep.txt

idle-single-bad: $(IDLE_DIR)/bad/xbar_tb
	! $(PYTHON) scripts/idle_single_sweep.py --bench $< --periods 1.111 1 --starts 1 2 3 --jobs $(IDLE_THREADS) \
	  > $(IDLE_DIR)/bad.txt
	@cat $(IDLE_DIR)/bad.txt
	@test $$(grep -c '^FAIL.*no match made in the third iteration' $(IDLE_DIR)/bad.txt) -eq 6
.PHONY: idle-single-case idle-single-sweep idle-single-bad

# The 1 GHz speed grade: the patched RTL of release 1.1 built again at 1.000 ns, both levels in a folder
# of their own, with the grade's constraints. The top is made by a second make, as for the release.
GRADE_BUILD := $(BUILD)/1ghz
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) GRADE=1ghz SOURCE_ROOT=$(ECO_SOURCES)/ \
  RELEASED_BUILD=$(BUILD) SIM_PERIOD=1.0 CLOCK_PS=1000

grade: grade-tile
	$(MAKE) --no-print-directory grade-core

grade-tile: eco-sources $(BUILD)/tile/floorplan.odb
	$(GRADE_MAKE) handoff-tile route-tile place-tile

grade-core: eco-sources
	$(GRADE_MAKE) handoff-core route-core place-core

# the grade's hand-off views against release 1.1's, whose tile is release 1.0's
grade-changes: handoff-tile handoff-eco
	@$(PYTHON) scripts/compare_handoff.py --level xbar_tile --name xbar_tile_1ghz --against "release 1.1" \
	  --released $(TILE_HANDOFF) --changed $(GRADE_BUILD)/tile/handoff --out $(GRADE_BUILD)/tile/reports/handoff_changes.rst
	@$(PYTHON) scripts/compare_handoff.py --level xbar_core --name xbar_core_1ghz --against "release 1.1" \
	  --released $(HANDOFF.eco) --changed $(GRADE_BUILD)/core/handoff --out $(GRADE_BUILD)/core/reports/handoff_changes.rst
	@cat $(GRADE_BUILD)/tile/reports/handoff_changes.rst $(GRADE_BUILD)/core/reports/handoff_changes.rst

# the own checks on the grade's top with its tiles, from the patched bench at the grade's period, and
# the equivalence of its routed top with the patched RTL
GRADE_CHECK_SETTINGS = SIM_RTL='$(addprefix $(ECO_SOURCES)/,$(SIM_RTL))' SIM_BENCH='$(addprefix $(ECO_SOURCES)/,$(SIM_BENCH))' \
  IR_DIR.tile=$(BUILD)/signoff/xbar_tile_1ghz/ir IR_DIR.core=$(BUILD)/signoff/xbar_core_1ghz/ir DROP_LABEL=check-drop-1ghz

checks-grade: eco-sources
	$(GRADE_MAKE) checks $(GRADE_CHECK_SETTINGS)

equivalence-grade: eco-sources
	$(GRADE_MAKE) equivalence-core
.PHONY: grade grade-tile grade-core grade-changes checks-grade equivalence-grade

# Release 1.3: release 1.0's RTL and scripts with the spare stage, both levels in a folder of their own,
# then release 1.1's change made on that base from spares alone. The top is made by a second make, as
# for the release.
SPARES_BUILD := $(BUILD)/spares
SPARES_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARES_BUILD) SPARE_STAGE=spares

spares: spares-tile
	$(MAKE) --no-print-directory spares-core
	$(MAKE) --no-print-directory metal

spares-tile:
	$(SPARES_MAKE) handoff-tile route-tile place-tile

spares-core:
	$(SPARES_MAKE) handoff-core route-core place-core

metal: eco-sources
	$(SPARES_MAKE) eco-patch handoff-metal route-metal spares-pictures
	$(MAKE) --no-print-directory spares-reach metal-map-bad spares-changes

# the mapping must fail when the drivers reach no spare: a wire capacitance that leaves about 1 um
metal-map-bad:
	@mkdir -p $(SPARES_BUILD)/metal/map/bad
	@$(PYTHON) scripts/spare_map.py --patch $(SPARES_BUILD)/eco/patch/patch.json --def $(SPARES_BUILD)/core/final.def \
	  $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --liberty ,$(LIBS.ss)) --wire-cap-ff-per-um 17 \
	  --json $(SPARES_BUILD)/metal/map/bad/map.json --tcl $(SPARES_BUILD)/metal/map/bad/patch.tcl \
	  --report $(SPARES_BUILD)/metal/map/bad/report.txt > $(SPARES_BUILD)/metal/map/bad/verdict.txt || true
	@cat $(SPARES_BUILD)/metal/map/bad/verdict.txt
	@grep -q '^SPARE MAP FAIL: no free and2, or nand2 with inv, within the reach' $(SPARES_BUILD)/metal/map/bad/verdict.txt
.PHONY: spares spares-tile spares-core metal metal-map-bad

# release 1.3's hand-off views against release 1.1's, whose tile is release 1.0's
spares-changes: handoff-tile handoff-eco
	@$(PYTHON) scripts/compare_handoff.py --level xbar_tile --name xbar_tile --against "release 1.1" \
	  --released $(TILE_HANDOFF) --changed $(SPARES_BUILD)/tile/handoff --out $(SPARES_BUILD)/tile/reports/handoff_changes.rst
	@$(PYTHON) scripts/compare_handoff.py --level xbar_core --name xbar_core_metal --against "release 1.1" \
	  --released $(HANDOFF.eco) --changed $(SPARES_BUILD)/metal/handoff --out $(SPARES_BUILD)/metal/reports/handoff_changes.rst
	@cat $(SPARES_BUILD)/tile/reports/handoff_changes.rst $(SPARES_BUILD)/metal/reports/handoff_changes.rst
.PHONY: spares-changes

# Every register's distance to its nearest whole spare cluster at both levels of the base, against
# 10 um, and at the top the spares within the slew reach of the drivers of release 1.1's change, with
# a quarter of each class that it uses left over. The routed metal top is measured again after the
# change.
SPARE_REACH = $(PYTHON) scripts/spare_reach.py $(addprefix --lef ,$(CELL_LEFS)) --limit-um 10
SPARE_NEEDS = --patch $(SPARES_BUILD)/eco/patch/patch.json $(addprefix --liberty ,$(LIBS.ss)) \
  --max-transition-ps 320 --input-slew-ps 320 --wire-cap-ff-per-um 0.173 --need and2=64 or2=2 buf=6

spares-reach-tile: $(SPARES_BUILD)/tile/spares.odb
	$(SPARE_REACH) --def $(SPARES_BUILD)/tile/spares.def --out $(SPARES_BUILD)/tile/reports/spare_reach.txt

spares-reach: spares-reach-tile
	$(SPARE_REACH) --def $(SPARES_BUILD)/core/spares.def $(SPARE_NEEDS) --out $(SPARES_BUILD)/core/reports/spare_reach.txt
	$(SPARE_REACH) --def $(SPARES_BUILD)/metal/final.def $(SPARE_NEEDS) --out $(SPARES_BUILD)/metal/reports/spare_reach.txt

# the reach check must fail on the tile with one cluster in its middle removed
SPARES_BAD_SED := tests/cases/spares_cluster_removed.sed

spares-reach-bad: $(SPARES_BUILD)/tile/spares.odb
	sed -f $(SPARES_BAD_SED) $(SPARES_BUILD)/tile/spares.def > $(SPARES_BUILD)/tile/spares_bad.def
	@! cmp -s $(SPARES_BUILD)/tile/spares.def $(SPARES_BUILD)/tile/spares_bad.def
	! $(SPARE_REACH) --def $(SPARES_BUILD)/tile/spares_bad.def --out $(SPARES_BUILD)/tile/reports/spare_reach_bad.txt
	@grep -q '^SPARES FAIL .*no whole cluster within 10.0 um' $(SPARES_BUILD)/tile/reports/spare_reach_bad.txt

$(SPARES_BUILD)/tile/spares.odb: FORCE
	$(SPARES_MAKE) $@
.PHONY: spares-reach-tile spares-reach spares-reach-bad

# The own checks on the metal top with the tiles that carry spares, from the patched bench, and the
# equivalence of its routed netlist with the patched RTL
METAL_CHECK_SETTINGS = CHECKS_DIR=$(SPARES_BUILD)/metal/checks FINAL_NETLIST.core=$(SPARES_BUILD)/metal/final.v \
  FINAL_SPEF.core=$(SPARES_BUILD)/metal/final.spef FINAL_DEF.core=$(SPARES_BUILD)/metal/final.def \
  SIM_RTL='$(addprefix $(ECO_SOURCES)/,$(SIM_RTL))' SIM_BENCH='$(addprefix $(ECO_SOURCES)/,$(SIM_BENCH))' \
  XSTATE_FILES.netlists='$$(CELL_MODELS) rtl/xbar_pkg.sv $(SPARES_BUILD)/eco/synth.v $(SPARES_BUILD)/tile/synth.v $(addprefix $(ECO_SOURCES)/,$(SIM_BENCH))' \
  IR_DIR.tile=$(BUILD)/signoff/xbar_tile_spares/ir IR_DIR.core=$(BUILD)/signoff/xbar_core_metal/ir \
  DROP_LAYOUT.core=$(SPARES_BUILD)/metal/final.odb DROP_LABEL=check-drop-metal CHECK_TARGETS='$(ECO_CHECK_TARGETS)'

checks-metal: eco-sources
	$(SPARES_MAKE) checks $(METAL_CHECK_SETTINGS)

equivalence-metal: eco-sources
	$(SPARES_MAKE) metal-equivalence
.PHONY: checks-metal equivalence-metal

# Release 1.4: release 1.3's product laid out again for lower power at the same clock. Both levels are
# built from the patched sources with the spare stage, in a folder of their own, and a stage takes its
# script from flow/LEVEL/low_power/ where one is there. The top is made by a second make, as for the
# release.
LOW_POWER_BUILD := $(BUILD)/low_power
LOW_POWER_MAKE = $(MAKE) --no-print-directory BUILD=$(LOW_POWER_BUILD) SOURCE_ROOT=$(ECO_SOURCES)/ \
  SPARE_STAGE=spares LOW_POWER=1 VIEW_SUFFIX=_low_power

low-power: low-power-tile
	$(MAKE) --no-print-directory low-power-core
	$(MAKE) --no-print-directory low-power-changes

low-power-tile: eco-sources
	$(LOW_POWER_MAKE) handoff-tile route-tile place-tile $(LOW_POWER_BUILD)/tile/pictures/tree.png
	$(SPARES_MAKE) $(SPARES_BUILD)/tile/pictures/tree.png

low-power-core: eco-sources
	$(LOW_POWER_MAKE) handoff-core route-core place-core

# the own checks on the low-power top with its tiles, from the patched bench, and the equivalence of
# its routed top with the patched RTL
LOW_POWER_CHECK_SETTINGS = SIM_RTL='$(addprefix $(ECO_SOURCES)/,$(SIM_RTL))' \
  SIM_BENCH='$(addprefix $(ECO_SOURCES)/,$(SIM_BENCH))' IR_DIR.tile=$(BUILD)/signoff/xbar_tile_low_power/ir \
  IR_DIR.core=$(BUILD)/signoff/xbar_core_low_power/ir DROP_LABEL=check-drop-low-power

checks-low-power: eco-sources
	$(LOW_POWER_MAKE) checks $(LOW_POWER_CHECK_SETTINGS)

equivalence-low-power: eco-sources
	$(LOW_POWER_MAKE) equivalence-core
.PHONY: low-power low-power-tile low-power-core checks-low-power equivalence-low-power

# release 1.4's hand-off views against release 1.3's
low-power-changes:
	@$(PYTHON) scripts/compare_handoff.py --level xbar_tile --name xbar_tile_low_power --against "release 1.3" \
	  --released $(SPARES_BUILD)/tile/handoff --changed $(LOW_POWER_BUILD)/tile/handoff \
	  --out $(LOW_POWER_BUILD)/tile/reports/handoff_changes.rst
	@$(PYTHON) scripts/compare_handoff.py --level xbar_core_metal --name xbar_core_low_power --against "release 1.3" \
	  --released $(SPARES_BUILD)/metal/handoff --changed $(LOW_POWER_BUILD)/core/handoff \
	  --out $(LOW_POWER_BUILD)/core/reports/handoff_changes.rst
	@cat $(LOW_POWER_BUILD)/tile/reports/handoff_changes.rst $(LOW_POWER_BUILD)/core/reports/handoff_changes.rst
.PHONY: low-power-changes

# Every register of the low-power tile within 10 um of a whole spare cluster, as in release 1.3, on the
# placed spare stage and on the routed tile, and the check failing on the tile with one cluster removed
low-power-reach:
	$(SPARE_REACH) --def $(LOW_POWER_BUILD)/tile/spares.def --out $(LOW_POWER_BUILD)/tile/reports/spare_reach.txt
	$(SPARE_REACH) --def $(LOW_POWER_BUILD)/tile/final.def --out $(LOW_POWER_BUILD)/tile/reports/spare_reach_final.txt
	sed -f $(SPARES_BAD_SED) $(LOW_POWER_BUILD)/tile/spares.def > $(LOW_POWER_BUILD)/tile/spares_bad.def
	@! cmp -s $(LOW_POWER_BUILD)/tile/spares.def $(LOW_POWER_BUILD)/tile/spares_bad.def
	! $(SPARE_REACH) --def $(LOW_POWER_BUILD)/tile/spares_bad.def --out $(LOW_POWER_BUILD)/tile/reports/spare_reach_bad.txt
	@grep -q '^SPARES FAIL .*no whole cluster within 10.0 um' $(LOW_POWER_BUILD)/tile/reports/spare_reach_bad.txt
	$(MAKE) --no-print-directory low-power-reach-core

# Release 1.1's change restated on the low-power top, which already holds it: the derivation from its
# netlist back to release 1.0's RTL finds the same 49 registers and proves the existing nets that serve
# as the change's side terms there, and the change keeps its own forms. Its spares must lie within the
# drivers' slew reach with a quarter of each class left, as in release 1.3, and must not with a wire
# capacitance that leaves about 1 um of reach.
LOW_POWER_REACH := $(LOW_POWER_BUILD)/core/reach
LOW_POWER_NEEDS = --patch $(LOW_POWER_REACH)/patch.json $(addprefix --liberty ,$(LIBS.ss)) \
  --max-transition-ps 320 --input-slew-ps 320 --need and2=64 or2=2 buf=6

low-power-reach-core:
	@mkdir -p $(LOW_POWER_REACH)
	$(PYTHON) scripts/eco_patch.py --released $(LOW_POWER_BUILD)/core/synth.v --patched $(BUILD)/core/synth.v \
	  $(addprefix --lib ,$(LIBS.ss)) --scope u_apb. --json $(LOW_POWER_REACH)/derived.json \
	  --tcl $(LOW_POWER_REACH)/derived.tcl --report $(LOW_POWER_REACH)/derived.txt
	$(PYTHON) scripts/reach_patch.py --change $(SPARES_BUILD)/eco/patch/patch.json --derived $(LOW_POWER_REACH)/derived.json \
	  --out $(LOW_POWER_REACH)/patch.json
	@$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); d["patches"] = d["patches"][1:]; \
	  json.dump(d, open(sys.argv[2], "w"))' $(LOW_POWER_REACH)/derived.json $(LOW_POWER_REACH)/derived_short.json
	! $(PYTHON) scripts/reach_patch.py --change $(SPARES_BUILD)/eco/patch/patch.json \
	  --derived $(LOW_POWER_REACH)/derived_short.json --out $(LOW_POWER_REACH)/patch_bad.json > $(LOW_POWER_REACH)/bad.txt
	@grep -q '^REACH PATCH FAIL: registers differ' $(LOW_POWER_REACH)/bad.txt
	$(SPARE_REACH) --def $(LOW_POWER_BUILD)/core/final.def $(LOW_POWER_NEEDS) --wire-cap-ff-per-um 0.173 \
	  --out $(LOW_POWER_BUILD)/core/reports/spare_reach.txt
	! $(SPARE_REACH) --def $(LOW_POWER_BUILD)/core/final.def $(LOW_POWER_NEEDS) --wire-cap-ff-per-um 17 \
	  --out $(LOW_POWER_BUILD)/core/reports/spare_reach_bad.txt > /dev/null
	@grep -q '^SPARES FAIL 0 free and2 spares within reach' $(LOW_POWER_BUILD)/core/reports/spare_reach_bad.txt
.PHONY: low-power-reach low-power-reach-core

# Release 1.3.1: release 1.3's tile with spare cells, and the top laid out again with release 1.3's
# scripts, constraints and spare plan from copies of the RTL that carry release 1.1's change and the
# CFG_BUSY mend, with the bench that checks it. Both levels are built in a folder of their own, the top
# by a second make, as for the release.
BUSY_BUILD := $(BUILD)/busy
BUSY_SOURCES := $(BUSY_BUILD)/sources
BUSY_PATCHES ?= eco/rtl.patch eco/bench.patch eco/busy.patch eco/busy_bench.patch
BUSY_MAKE = $(MAKE) --no-print-directory BUILD=$(BUSY_BUILD) SOURCE_ROOT=$(BUSY_SOURCES)/ SPARE_STAGE=spares \
  VIEW_SUFFIX=_busy

$(BUSY_BUILD)/stamps/sources.sum: FORCE
	@$(STAGE_HASH) $@ $(BUSY_PATCHES) $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))

$(BUSY_SOURCES)/stamp: $(BUSY_BUILD)/stamps/sources.sum
	@rm -rf $(BUSY_SOURCES) && mkdir -p $(BUSY_SOURCES)
	@cp -r rtl model tb $(BUSY_SOURCES)/
	@for patch in $(BUSY_PATCHES); do patch -s -d $(BUSY_SOURCES) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

busy-sources: $(BUSY_SOURCES)/stamp
.PHONY: busy-sources

busy: busy-tile
	$(MAKE) --no-print-directory busy-core

busy-tile: busy-sources
	$(BUSY_MAKE) handoff-tile route-tile place-tile

busy-core: busy-sources
	$(BUSY_MAKE) handoff-core route-core place-core
.PHONY: busy busy-tile busy-core

# The bench's busy_reset run must fail on the RTL without the mend, which reads CFG_BUSY as 0 for a word
# that a core reset lost.
BUSY_BAD := $(BUSY_BUILD)/unmended
BUSY_BAD_PATCHES := eco/rtl.patch eco/bench.patch eco/busy_bench.patch

$(BUSY_BAD)/stamps/sources.sum: FORCE
	@$(STAGE_HASH) $@ $(BUSY_BAD_PATCHES) $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))

$(BUSY_BAD)/xbar_tb: $(BUSY_BAD)/stamps/sources.sum
	@rm -rf $(BUSY_BAD)/sources && mkdir -p $(BUSY_BAD)/sources
	@cp -r rtl model tb $(BUSY_BAD)/sources/
	@for patch in $(BUSY_BAD_PATCHES); do patch -s -d $(BUSY_BAD)/sources -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	verilator --binary --timing -j $(IDLE_THREADS) -Wno-fatal --timescale 1ns/1ps --top-module xbar_tb \
	  --Mdir $(BUSY_BAD)/obj -o ../xbar_tb $(SIM_CELLS) $(addprefix $(BUSY_BAD)/sources/,$(SIM_RTL) $(SIM_BENCH)) \
	  > $(BUSY_BAD)/build.log 2>&1 || { tail -20 $(BUSY_BAD)/build.log; exit 1; }

busy-reset-bad: $(BUSY_BAD)/xbar_tb
	! $< +test=busy_reset +period_ns=1.111 > $(BUSY_BAD)/busy_reset.log 2>&1
	@grep -m1 'CFG_BUSY 0' $(BUSY_BAD)/busy_reset.log
	@grep -q 'STATUS CFG_BUSY 0, expected 1 for the word in flight while a core reset begins' $(BUSY_BAD)/busy_reset.log
.PHONY: busy-reset-bad

# the own checks on the top with its tiles, from the bench that checks the mend, and the equivalence of
# the routed top with the patched RTL
BUSY_CHECK_SETTINGS = SIM_RTL='$(addprefix $(BUSY_SOURCES)/,$(SIM_RTL))' \
  SIM_BENCH='$(addprefix $(BUSY_SOURCES)/,$(SIM_BENCH))' IR_DIR.tile=$(BUILD)/signoff/xbar_tile_busy/ir \
  IR_DIR.core=$(BUILD)/signoff/xbar_core_busy/ir DROP_LABEL=check-drop-busy

checks-busy: busy-sources
	$(BUSY_MAKE) checks $(BUSY_CHECK_SETTINGS)

equivalence-busy: busy-sources
	$(BUSY_MAKE) equivalence-core
.PHONY: checks-busy equivalence-busy

# Every register within 10 um of a whole spare cluster, on the placed spare stage and on the routed
# layout of both levels, as in release 1.3
busy-reach:
	$(SPARE_REACH) --def $(BUSY_BUILD)/tile/spares.def --out $(BUSY_BUILD)/tile/reports/spare_reach.txt
	$(SPARE_REACH) --def $(BUSY_BUILD)/tile/final.def --out $(BUSY_BUILD)/tile/reports/spare_reach_final.txt
	$(SPARE_REACH) --def $(BUSY_BUILD)/core/spares.def --out $(BUSY_BUILD)/core/reports/spare_reach.txt
	$(SPARE_REACH) --def $(BUSY_BUILD)/core/final.def --out $(BUSY_BUILD)/core/reports/spare_reach_final.txt
.PHONY: busy-reach

# Release 1.3.1 from a clean checkout to GDS, then the whole sign-off of both levels, the own checks on
# the top with its tiles, the equivalence of the routed top with the patched RTL and the spare reach
signoff: all
	@status=0; \
	$(SIGNOFF) run signoff/xbar_tile_busy.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run signoff/xbar_core_busy.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks-busy || status=1; \
	$(MAKE) --no-print-directory equivalence-busy || status=1; \
	$(MAKE) --no-print-directory busy-reach || status=1; \
	exit $$status

# small copies of the layout pictures for the run records (ImageMagick), and the drop maps that
# the own checks draw from the sign-off's full-load drop
RECORD_PICTURES := core-placement:core/pictures/core_placement.png:160 \
  core-band-placement:core/pictures/core_placement_band.png:700 \
  core-band-clock:core/pictures/core_clock_band.png:500 \
  tile-placement:tile/pictures/placement.png:700 tile-rows:tile/pictures/rows.png:700 \
  tile-layout:tile/pictures/layout.png:700 eco-band:eco/pictures/eco_band.png:700 \
  grade-core-band-placement:1ghz/core/pictures/core_placement_band.png:700 \
  grade-tile-layout:1ghz/tile/pictures/layout.png:700 spares-tile:spares/tile/pictures/spares.png:700 \
  spares-band:spares/core/pictures/spares.png:700 metal-band:spares/metal/pictures/metal_band.png:700 \
  spares-tile-tree:spares/tile/pictures/tree.png:700 low-power-tile-tree:low_power/tile/pictures/tree.png:700

# the routed top with its tiles' layout, drawn from the merged GDS
$(BUILD)/core/pictures/core_gds.png: $(BUILD)/core/final.gds scripts/gds_picture.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/gds_picture.py --gds $< --out $@ --width 300 --height 1400

$(GRADE_BUILD)/core/pictures/core_gds.png: $(GRADE_BUILD)/core/final.gds scripts/gds_picture.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/gds_picture.py --gds $< --out $@ --width 300 --height 1400

$(LOW_POWER_BUILD)/core/pictures/core_gds.png: $(LOW_POWER_BUILD)/core/final.gds scripts/gds_picture.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/gds_picture.py --gds $< --out $@ --width 300 --height 1400

record-pictures: $(BUILD)/core/pictures/core_gds.png $(BUILD)/eco/pictures/eco_band.png $(GRADE_BUILD)/core/pictures/core_gds.png \
  $(LOW_POWER_BUILD)/core/pictures/core_gds.png
	@mkdir -p runs/pictures
	cp $(BUILD)/core/pictures/core_gds.png runs/pictures/core-layout.png
	cp $(GRADE_BUILD)/core/pictures/core_gds.png runs/pictures/grade-core-layout.png
	cp $(LOW_POWER_BUILD)/core/pictures/core_gds.png runs/pictures/low-power-core-layout.png
	@for entry in $(RECORD_PICTURES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; source=$${rest%%:*}; width=$${rest##*:}; \
	  convert $(BUILD)/$$source -resize $${width}x -colors 64 runs/pictures/$$name.png || exit 1; \
	done
	cp $(BUILD)/checks/ir/xbar_core.png runs/pictures/core-drop.png
	cp $(BUILD)/checks/ir/xbar_tile.png runs/pictures/tile-drop.png
	convert $(BUILD)/checks/drop/map/VDD.png -resize 500x -colors 64 runs/pictures/full-load-drop-vdd.png
	convert $(BUILD)/checks/drop/map/VSS.png -resize 500x -colors 64 runs/pictures/full-load-drop-vss.png
	convert $(GRADE_BUILD)/checks/drop/map/VDD.png -resize 500x -colors 64 runs/pictures/grade-full-load-drop-vdd.png
.PHONY: record-pictures

# release 1.3.1's top from its merged GDS, its band's placement, and the drop maps of its own checks
$(BUSY_BUILD)/core/pictures/core_gds.png: $(BUSY_BUILD)/core/final.gds scripts/gds_picture.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/gds_picture.py --gds $< --out $@ --width 300 --height 1400

record-pictures-busy: $(BUSY_BUILD)/core/pictures/core_gds.png
	@mkdir -p runs/pictures
	cp $(BUSY_BUILD)/core/pictures/core_gds.png runs/pictures/busy-core-layout.png
	convert $(BUSY_BUILD)/core/pictures/core_placement_band.png -resize 700x -colors 64 runs/pictures/busy-band-placement.png
	convert $(BUSY_BUILD)/checks/drop/map/VDD.png -resize 500x -colors 64 runs/pictures/busy-full-load-drop-vdd.png
	convert $(BUSY_BUILD)/checks/drop/map/VSS.png -resize 500x -colors 64 runs/pictures/busy-full-load-drop-vss.png
.PHONY: record-pictures-busy

# cells of each level's final netlist by unit and threshold voltage flavour
vt-mix:
	@for level in tile core; do \
	  mkdir -p $(BUILD)/$$level/reports; \
	  $(PYTHON) scripts/vt_mix.py $(BUILD)/$$level/final.v > $(BUILD)/$$level/reports/vt_mix.txt || exit 1; \
	  cat $(BUILD)/$$level/reports/vt_mix.txt; \
	done

vt-mix-grade:
	$(GRADE_MAKE) vt-mix
.PHONY: vt-mix vt-mix-grade
