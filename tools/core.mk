# Settings of the top level. Include this file before tools.mk, whose rules take the views below.
BUILD ?= build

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
TILE_VIEWS := xbar_tile.lef xbar_tile_ss.lib $(notdir $(wildcard $(TILE_ABSTRACT_DIR)/xbar_tile_ff.lib))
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
STAGES.core := floorplan pdn scan repeaters gplace dplace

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

floorplan-core: $(BUILD)/core/pictures/core_floorplan.png $(BUILD)/core/pictures/core_grid.png
place-core: $(BUILD)/core/reports/place_func.txt $(BUILD)/core/reports/place_shift.txt \
  $(BUILD)/core/pictures/core_placement.png
.PHONY: floorplan-core place-core
