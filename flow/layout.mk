# -----------------------------------------------------------------------------
# layout.mk    Floorplan, scan swap, power grid and placement rules
# -----------------------------------------------------------------------------

OPENROAD        ?= openroad
LAYOUT_HOOKS    ?= tools/hooks
LAYOUT_COMMON   := flow/setup.tcl flow/tracks.tcl
CHECK_FLOORPLAN := python3 scripts/check_floorplan.py

# =============================================================================
# Stage environment
# =============================================================================

# $(call layout_env,LEVEL,OUT,SETTINGS,NETLIST,SDC,MACRO_LEFS,LIBERTY)
layout_env = LAYOUT_THREADS=$(TOOL_THREADS) \
  LAYOUT_TOP=$(strip $(1)) \
  LAYOUT_OUT=$(strip $(2)) \
  LAYOUT_SETTINGS=$(strip $(3)) \
  LAYOUT_NETLIST=$(strip $(4)) \
  LAYOUT_SDC=$(strip $(5)) \
  LAYOUT_TECH_LEF=$(TECH_LEF) \
  LAYOUT_CELL_LEFS='$(CELL_LEFS)' \
  LAYOUT_MACRO_LEFS='$(strip $(6))' \
  LAYOUT_LIBERTY='$(strip $(7))' \
  LAYOUT_RC=$(RC_SETTINGS) \
  LAYOUT_HOOKS=$(LAYOUT_HOOKS)

PART_LAYOUT_ENV = $(call layout_env,lsdm_part,$(PART_DIR),flow/partition_settings.tcl, \
  $(PART_NETLIST),$(PART_SDC),$(MACRO_LEFS),$(LIBERTY_SLOW) $(MACRO_LIBERTY))

# The top sees the partition through its abstract, and through its slow
# timing view once one has been written.
PART_ABSTRACT := $(PART_DIR)/lsdm_part.lef
TOP_LAYOUT_ENV = $(call layout_env,lsdm_top,$(TOP_DIR),flow/top_settings.tcl, \
  $(TOP_NETLIST),$(TOP_SDC),$(MACRO_LEFS) $(PART_ABSTRACT), \
  $(LIBERTY_SLOW) $(MACRO_LIBERTY) $(wildcard $(PART_VIEW_SLOW)))

# $(call run_stage,ENV,SCRIPT,LOG)
run_stage = mkdir -p $(dir $(3)) && \
  $(1) $(ROUTER) $(2) > $(3) 2>&1 || { tail -n 30 $(3); false; }

# =============================================================================
# Stages
# =============================================================================

# $(call layout_stages,LEVEL,DIR,ENV,FLOORPLAN,GRID,SETTINGS,INPUTS)
# Each stage saves its database and DEF, and is redone only when the content
# of its scripts, settings, inputs or the previous database changes.
define layout_stages

$(2)/1_floorplan.stamp: $(7) FORCE
	$$(call stamp,$$@,$(7) $(6) $(4) $(LAYOUT_COMMON),$$($(3)) $(ROUTER_VERSION))

$(2)/1_floorplan.odb: $(2)/1_floorplan.stamp
	$$(call run_stage,$$($(3)),$(4),$(2)/logs/1_floorplan.log)

$(2)/2_scan.stamp: $(2)/1_floorplan.odb FORCE
	$$(call stamp,$$@,$$< $(6) flow/scan_swap.tcl $(LAYOUT_COMMON),$$($(3)) $(ROUTER_VERSION))

$(2)/2_scan.odb: $(2)/2_scan.stamp
	$$(call run_stage,$$($(3)),flow/scan_swap.tcl,$(2)/logs/2_scan.log)

$(2)/3_grid.stamp: $(2)/2_scan.odb FORCE
	$$(call stamp,$$@,$$< $(6) $(5) $(LAYOUT_COMMON),$$($(3)) $(ROUTER_VERSION))

$(2)/3_grid.odb: $(2)/3_grid.stamp
	$$(call run_stage,$$($(3)),$(5),$(2)/logs/3_grid.log)

$(2)/4_global_place.stamp: $(2)/3_grid.odb FORCE
	$$(call stamp,$$@,$$< $(6) flow/place_global.tcl $(LAYOUT_COMMON),$$($(3)) $(ROUTER_VERSION))

$(2)/4_global_place.odb: $(2)/4_global_place.stamp
	$$(call run_stage,$$($(3)),flow/place_global.tcl,$(2)/logs/4_global_place.log)

$(2)/5_placed.stamp: $(2)/4_global_place.odb FORCE
	$$(call stamp,$$@,$$< $(6) flow/place_detailed.tcl $(LAYOUT_COMMON),$$($(3)) $(ROUTER_VERSION))

$(2)/5_placed.odb: $(2)/5_placed.stamp
	$$(call run_stage,$$($(3)),flow/place_detailed.tcl,$(2)/logs/5_placed.log)
	cat $(2)/reports/5_placed.txt

$(2)/%.def: $(2)/%.odb ;

$(2)/4_global_place.checked: $(2)/4_global_place.odb flow/check_stage.tcl
	$$(call run_stage,$$($(3)) LAYOUT_CHECK_STAGE=4_global_place,flow/check_stage.tcl,$(2)/logs/4_global_place.check.log)
	tail -n 1 $(2)/logs/4_global_place.check.log
	touch $$@

$(2)/$(1).placed.png: $(2)/5_placed.odb flow/picture.tcl
	$$($(3)) LAYOUT_PICTURE_DEF=$(2)/5_placed.def LAYOUT_PICTURE=$$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl > $(2)/logs/picture.log 2>&1 \
	  || { tail -n 30 $(2)/logs/picture.log; false; }

endef

$(eval $(call layout_stages,lsdm_part,$(PART_DIR),PART_LAYOUT_ENV,flow/partition_floorplan.tcl, \
  flow/partition_grid.tcl,flow/partition_settings.tcl,$(PART_NETLIST) $(PART_SDC)))

$(eval $(call layout_stages,lsdm_top,$(TOP_DIR),TOP_LAYOUT_ENV,flow/top_floorplan.tcl, \
  flow/top_grid.tcl,flow/top_settings.tcl,$(TOP_NETLIST) $(TOP_SDC) $(PART_ABSTRACT)))

# Abstract of the placed partition, for floorplanning the top
$(PART_ABSTRACT): $(PART_DIR)/5_placed.odb flow/abstract.tcl
	$(call run_stage,$(PART_LAYOUT_ENV),flow/abstract.tcl,$(PART_DIR)/logs/abstract.log)

# =============================================================================
# Targets
# =============================================================================

.PHONY: floorplan-part place-part floorplan-top place-top check-floorplan
.PHONY: global-place-part global-place-top

# Global placement with its checks: constraints that match nothing,
# unconstrained endpoints, illegal macros and unconnected supply pins
global-place-part: $(PART_DIR)/4_global_place.checked
global-place-top: $(TOP_DIR)/4_global_place.checked

floorplan-part: $(PART_DIR)/1_floorplan.odb
place-part: $(PART_DIR)/5_placed.odb $(PART_DIR)/lsdm_part.placed.png $(PART_ABSTRACT)
floorplan-top: $(TOP_DIR)/1_floorplan.odb
place-top: $(TOP_DIR)/5_placed.odb $(TOP_DIR)/lsdm_top.placed.png

# The check must refuse its hand-made bad cases before it judges the builds.
FLOORPLAN_BAD := tests/cases/floorplan_bad
KIT_LEFS      := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# $(call refused,LEVEL,DEF)
refused = mkdir -p $(BUILD)/floorplan_bad && status=0; \
  $(CHECK_FLOORPLAN) --level $(1) --settings flow/$(1)_settings.tcl \
  --def $(FLOORPLAN_BAD)/$(2) --lef $(KIT_LEFS) $(FLOORPLAN_BAD)/lsdm_part.lef \
  > $(BUILD)/floorplan_bad/$(1).log || status=$$?; \
  if [ $$status -ne 1 ]; then cat $(BUILD)/floorplan_bad/$(1).log; \
  echo "check-floorplan: the bad $(1) case was not refused (exit $$status)"; exit 1; fi; \
  echo "check-floorplan: the bad $(1) case was refused ($$(grep -c ^FAIL $(BUILD)/floorplan_bad/$(1).log) misses)"

check-floorplan: $(PART_DIR)/5_placed.odb $(TOP_DIR)/5_placed.odb
	$(call refused,partition,placed.def)
	$(call refused,top,top_placed.def)
	$(CHECK_FLOORPLAN) --level partition --settings flow/partition_settings.tcl \
	  --floorplan $(PART_DIR)/2_scan.def --def $(PART_DIR)/5_placed.def --lef $(KIT_LEFS)
	$(CHECK_FLOORPLAN) --level top --settings flow/top_settings.tcl \
	  --floorplan $(TOP_DIR)/2_scan.def --def $(TOP_DIR)/5_placed.def --lef $(KIT_LEFS) $(PART_ABSTRACT)
