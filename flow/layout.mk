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

PART_LAYOUT_ENV = $(call layout_env,lsdm_part,$(PART_DIR),$(PART_SETTINGS), \
  $(PART_NETLIST),$(PART_SDC),$(MACRO_LEFS),$(LIBERTY_SLOW) $(MACRO_LIBERTY))

# The top sees the partition through its abstract and its slow timing view
PART_ABSTRACT := $(PART_DIR)/lsdm_part.lef
TOP_LAYOUT_ENV = $(call layout_env,lsdm_top,$(TOP_DIR),$(TOP_SETTINGS), \
  $(TOP_NETLIST),$(TOP_SDC),$(MACRO_LEFS) $(PART_ABSTRACT), \
  $(LIBERTY_SLOW) $(MACRO_LIBERTY) $(PART_VIEW_SLOW))

# $(call run_stage,ENV,SCRIPT,LOG)
run_stage = mkdir -p $(dir $(3)) && \
  $(1) $(ROUTER) $(2) > $(3) 2>&1 || { tail -n 30 $(3); false; }

# =============================================================================
# Stages
# =============================================================================

# $(call layout_stages,LEVEL,DIR,ENV,FLOORPLAN,GRID,SETTINGS,INPUTS)
# Each stage saves its database and DEF, and is redone only when the content
# of its scripts, settings, inputs (the constraints among them) or the
# previous database changes.
define layout_stages

$(2)/1_floorplan.stamp: $(7) FORCE
	$$(call stamp,$$@,$(7) $(6) $(4) $(LAYOUT_COMMON),$$($(3)) $(ROUTER_VERSION))

$(2)/1_floorplan.odb: $(2)/1_floorplan.stamp
	$$(call run_stage,$$($(3)),$(4),$(2)/logs/1_floorplan.log)

$(2)/2_scan.stamp: $(2)/1_floorplan.odb FORCE
	$$(call stamp,$$@,$$< $(6) $(7) flow/scan_swap.tcl $(LAYOUT_COMMON),$$($(3)) $(ROUTER_VERSION))

$(2)/2_scan.odb: $(2)/2_scan.stamp
	$$(call run_stage,$$($(3)),flow/scan_swap.tcl,$(2)/logs/2_scan.log)

$(2)/3_grid.stamp: $(2)/2_scan.odb FORCE
	$$(call stamp,$$@,$$< $(6) $(7) $(5) $(LAYOUT_COMMON),$$($(3)) $(ROUTER_VERSION))

$(2)/3_grid.odb: $(2)/3_grid.stamp
	$$(call run_stage,$$($(3)),$(5),$(2)/logs/3_grid.log)

$(2)/4_global_place.stamp: $(2)/3_grid.odb FORCE
	$$(call stamp,$$@,$$< $(6) $(7) flow/place_global.tcl $(LAYOUT_COMMON),$$($(3)) $(ROUTER_VERSION))

$(2)/4_global_place.odb: $(2)/4_global_place.stamp
	$$(call run_stage,$$($(3)),flow/place_global.tcl,$(2)/logs/4_global_place.log)

$(2)/5_placed.stamp: $(2)/4_global_place.odb FORCE
	$$(call stamp,$$@,$$< $(6) $(7) flow/place_detailed.tcl $(LAYOUT_COMMON),$$($(3)) $(ROUTER_VERSION))

$(2)/5_placed.odb: $(2)/5_placed.stamp
	$$(call run_stage,$$($(3)),flow/place_detailed.tcl,$(2)/logs/5_placed.log)
	cat $(2)/reports/5_placed.txt

$(2)/%.def: $(2)/%.odb ;

$(2)/4_global_place.netlist.stamp: $(2)/4_global_place.odb FORCE
	$$(call stamp,$$@,$$< $(6) flow/stage_netlist.tcl $(LAYOUT_COMMON),$$($(3)) $(ROUTER_VERSION))

$(2)/4_global_place.v: $(2)/4_global_place.netlist.stamp
	$$(call run_stage,$$($(3)) LAYOUT_NETLIST_STAGE=4_global_place,flow/stage_netlist.tcl, \
	  $(2)/logs/4_global_place.netlist.log)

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
  flow/partition_grid.tcl,$(PART_SETTINGS),$(PART_NETLIST) $(PART_SDC)))

$(eval $(call layout_stages,lsdm_top,$(TOP_DIR),TOP_LAYOUT_ENV,flow/top_floorplan.tcl, \
  flow/top_grid.tcl,$(TOP_SETTINGS),$(TOP_NETLIST) $(TOP_SDC) $(PART_ABSTRACT) \
  $(PART_VIEW_SLOW) $(wildcard $(LAYOUT_HOOKS)/top_*.tcl)))

# Abstract of the placed partition, for floorplanning the top
$(PART_ABSTRACT): $(PART_DIR)/5_placed.odb flow/abstract.tcl
	$(call run_stage,$(PART_LAYOUT_ENV),flow/abstract.tcl,$(PART_DIR)/logs/abstract.log)

# =============================================================================
# Targets
# =============================================================================

.PHONY: floorplan-part place-part floorplan-top place-top check-floorplan
.PHONY: global-place-part global-place-top pictures

# Small placement and routing pictures of both levels for the run records
RUN_IMAGES := runs/images
pictures: $(PART_DIR)/5_placed.odb $(TOP_DIR)/5_placed.odb $(PART_DIR)/final.odb $(TOP_DIR)/final.odb \
  flow/picture.tcl flow/views_picture.tcl
	mkdir -p $(RUN_IMAGES)
	$(PART_LAYOUT_ENV) LAYOUT_PICTURE_DEF=$(PART_DIR)/5_placed.def LAYOUT_PICTURE=$(RUN_IMAGES)/$(PART_LEVEL)_placed.png \
	  LAYOUT_PICTURE_WIDTH=700 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(PART_DIR)/logs/pictures.log 2>&1
	$(TOP_LAYOUT_ENV) LAYOUT_PICTURE_DEF=$(TOP_DIR)/5_placed.def LAYOUT_PICTURE=$(RUN_IMAGES)/$(TOP_LEVEL)_placed.png \
	  LAYOUT_PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl >> $(PART_DIR)/logs/pictures.log 2>&1
	$(PART_ROUTE_ENV) LAYOUT_PICTURE_DEF=$(PART_DIR)/final.def LAYOUT_PICTURE=$(RUN_IMAGES)/$(PART_LEVEL)_routed.png \
	  LAYOUT_PICTURE_WIDTH=700 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/views_picture.tcl >> $(PART_DIR)/logs/pictures.log 2>&1
	$(TOP_ROUTE_ENV) LAYOUT_PICTURE_DEF=$(TOP_DIR)/final.def LAYOUT_PICTURE=$(RUN_IMAGES)/$(TOP_LEVEL)_routed.png \
	  LAYOUT_PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/views_picture.tcl >> $(PART_DIR)/logs/pictures.log 2>&1

# Worst setup paths of the synthesized netlist, with ideal clocks and no
# wires, for the run records
$(PART_DIR)/reports/synth_setup.rpt: $(PART_NETLIST) flow/report_paths.tcl
	$(call run_stage,$(PART_LAYOUT_ENV) LAYOUT_REPORT=$@,flow/report_paths.tcl,$(PART_DIR)/logs/synth_paths.log)

$(TOP_DIR)/reports/synth_setup.rpt: $(TOP_NETLIST) flow/report_paths.tcl
	$(call run_stage,$(TOP_LAYOUT_ENV) LAYOUT_REPORT=$@,flow/report_paths.tcl,$(TOP_DIR)/logs/synth_paths.log)

.PHONY: synth-paths
synth-paths: $(PART_DIR)/reports/synth_setup.rpt $(TOP_DIR)/reports/synth_setup.rpt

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
	$(CHECK_FLOORPLAN) --level partition --settings $(PART_SETTINGS) \
	  --floorplan $(PART_DIR)/2_scan.def --def $(PART_DIR)/5_placed.def --lef $(KIT_LEFS)
	$(CHECK_FLOORPLAN) --level top --settings $(TOP_SETTINGS) \
	  --floorplan $(TOP_DIR)/2_scan.def --def $(TOP_DIR)/5_placed.def --lef $(KIT_LEFS) $(PART_ABSTRACT)

# =============================================================================
# Stages after placement
# =============================================================================

KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
ROUTE_COMMON := $(LAYOUT_COMMON) flow/corners.tcl
PICTURE_DIR  := $(BUILD)/route

# Every stage after placement times the slow and the fast corner in one
# session. A view is written in a session of its own corner.
# $(call route_env,LEVEL,OUT,SETTINGS,NETLIST,SDC,MACRO_LEFS,ROUTE_SETTINGS,CORNERS,SLOW,TYPICAL,FAST)
route_env = $(call layout_env,$(1),$(2),$(3),$(4),$(5),$(6),) \
  LAYOUT_ROUTE_SETTINGS=$(strip $(7)) \
  LAYOUT_CORNERS='$(strip $(8))' \
  LAYOUT_LIBERTY_SLOW='$(LIBERTY_SLOW) $(MACRO_LIBERTY) $(strip $(9))' \
  LAYOUT_LIBERTY_TYPICAL='$(LIBERTY_TYPICAL) $(MACRO_LIBERTY) $(strip $(10))' \
  LAYOUT_LIBERTY_FAST='$(LIBERTY_FAST) $(MACRO_LIBERTY) $(strip $(11))' \
  LAYOUT_RCX=$(RCX_RULES)

# The scan stitch finds the synchronizers of a level in its RTL
PART_ROUTE_ENV = $(call route_env,lsdm_part,$(PART_DIR),$(PART_SETTINGS), \
  $(PART_NETLIST),$(PART_SDC),$(MACRO_LEFS),$(PART_ROUTE_SETTINGS),slow fast) \
  LAYOUT_RTL_FILES='$(PART_FILES) rtl/lsdm_sync.sv'
part_view_env = $(call route_env,lsdm_part,$(PART_DIR),$(PART_SETTINGS), \
  $(PART_NETLIST),$(PART_SDC),$(MACRO_LEFS),$(PART_ROUTE_SETTINGS),$(1))

# The top times the partition by its views, slow for setup and fast for hold.
PART_VIEW_TYPICAL ?= $(PART_DIR)/lsdm_part.typical.lib
PART_VIEW_FAST    ?= $(PART_DIR)/lsdm_part.fast.lib
TOP_ROUTE_ENV = $(call route_env,lsdm_top,$(TOP_DIR),$(TOP_SETTINGS), \
  $(TOP_NETLIST),$(TOP_SDC),$(MACRO_LEFS) $(PART_ABSTRACT),$(TOP_ROUTE_SETTINGS),slow fast, \
  $(PART_VIEW_SLOW),$(PART_VIEW_TYPICAL),$(PART_VIEW_FAST)) \
  LAYOUT_RTL_FILES='$(TOP_FILES)'

# $(call route_stage,DIR,ENV,STAGE,PREVIOUS,SCRIPT,INPUTS)
define route_stage

$(1)/$(3).stamp: $(1)/$(4).odb $(6) FORCE
	$$(call stamp,$$@,$$< $(5) $(6) $(ROUTE_COMMON),$$($(2)) $(ROUTER_VERSION))

$(1)/$(3).odb: $(1)/$(3).stamp
	$$(call run_stage,$$($(2)),$(5),$(1)/logs/$(3).log)
	cat $(1)/reports/$(3).txt

endef

# The ECO on the routed database repairs hold at the fast corner alone, as
# sign-off times it. With both corners in one session, the port budgets'
# reference register was picked over both, which moved a port's hold by 9 ps.
# A level with a slew stage (SLEW_ENV) repairs slew at SS on the routed
# database after the hold ECO, and its final stage starts from that.
# $(call route_stages,DIR,ENV,ECO_ENV,INPUTS,SLEW_ENV,FINAL_ENV)
define route_stages
$(call route_stage,$(1),$(2),6_scan,5_placed,flow/scan_stitch.tcl,$(4) scripts/check_scan_chains.py)
$(call route_stage,$(1),$(2),7_cts,6_scan,flow/cts.tcl,$(4))
$(call route_stage,$(1),$(2),8_grt,7_cts,flow/route_global.tcl,$(4))
$(call route_stage,$(1),$(2),9_route,8_grt,flow/route_detailed.tcl,$(4))
$(call route_stage,$(1),$(3),10_eco,9_route,flow/eco.tcl,$(4))
$(if $(strip $(5)),$(call route_stage,$(1),$(strip $(5)),11_slew,10_eco,flow/eco_slew.tcl,$(4)))
$(call route_stage,$(1),$(or $(strip $(6)),$(2)),final,$(if $(strip $(5)),11_slew,10_eco),flow/final.tcl,$(4))
endef

PART_ECO_ENV = $(call part_view_env,fast)
TOP_ECO_ENV = $(call route_env,lsdm_top,$(TOP_DIR),$(TOP_SETTINGS), \
  $(TOP_NETLIST),$(TOP_SDC),$(MACRO_LEFS) $(PART_ABSTRACT),$(TOP_ROUTE_SETTINGS),fast, \
  $(PART_VIEW_SLOW),$(PART_VIEW_TYPICAL),$(PART_VIEW_FAST))

$(eval $(call route_stages,$(PART_DIR),PART_ROUTE_ENV,PART_ECO_ENV, \
  $(PART_SETTINGS) $(PART_ROUTE_SETTINGS) $(PART_SDC)))
# The derivative's top repairs slew after its hold ECO (run first_pass_l4)
TOP_SLEW_ENV  = $(TOP_ROUTE_ENV)
TOP_FINAL_ENV = $(TOP_ROUTE_ENV) LAYOUT_FINAL_FROM=11_slew

$(eval $(call route_stages,$(TOP_DIR),TOP_ROUTE_ENV,TOP_ECO_ENV, \
  $(TOP_SETTINGS) $(TOP_ROUTE_SETTINGS) $(TOP_SDC) $(PART_ABSTRACT) $(PART_VIEW_SLOW) $(PART_VIEW_FAST), \
  $(if $(LEVEL_SUFFIX),TOP_SLEW_ENV),$(if $(LEVEL_SUFFIX),TOP_FINAL_ENV)))

$(PART_DIR)/final.def $(PART_DIR)/final.v $(PART_DIR)/final.spef: $(PART_DIR)/final.odb ;
$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb ;

# =============================================================================
# GDS, views and pictures
# =============================================================================

# Cells of the kit come from its GDS. The SRAMs have none, and stay empty.
$(PART_DIR)/final.gds: $(PART_DIR)/final.def flow/gds_merge.py
	python3 flow/gds_merge.py $(KLAYOUT_TECH) $< $@.tmp '$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	  '$(CELL_GDS)' 'fakeram.*' > $(PART_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(PART_DIR)/logs/gds.log; false; }
	mv -f $@.tmp $@
	tail -n 1 $(PART_DIR)/logs/gds.log

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(PART_DIR)/final.gds flow/gds_merge.py
	python3 flow/gds_merge.py $(KLAYOUT_TECH) $< $@.tmp '$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PART_ABSTRACT)' \
	  '$(CELL_GDS) $(PART_DIR)/final.gds' 'fakeram.*' > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/gds.log; false; }
	mv -f $@.tmp $@
	tail -n 1 $(TOP_DIR)/logs/gds.log

# One session a corner, so that no view takes another corner's delays
$(PART_DIR)/lsdm_part.%.lib: $(PART_DIR)/final.odb flow/views.tcl
	$(call run_stage,$(call part_view_env,$*),flow/views.tcl,$(PART_DIR)/logs/views.$*.log)

# $(call picture,ENV,DEF,PNG,LOG)
picture = mkdir -p $(dir $(3)) && $(1) LAYOUT_PICTURE_DEF=$(2) LAYOUT_PICTURE=$(3) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -no_init -exit flow/views_picture.tcl > $(4) 2>&1 || { tail -n 30 $(4); false; }

$(PICTURE_DIR)/lsdm_part.routed.png: $(PART_DIR)/final.def flow/views_picture.tcl
	$(call picture,$(PART_ROUTE_ENV),$<,$@,$(PART_DIR)/logs/picture_routed.log)

$(PICTURE_DIR)/lsdm_top.routed.png: $(TOP_DIR)/final.def flow/views_picture.tcl
	$(call picture,$(TOP_ROUTE_ENV),$<,$@,$(TOP_DIR)/logs/picture_routed.log)

# =============================================================================
# Targets after placement
# =============================================================================

.PHONY: scan-part cts-part route-part final-part scan-top cts-top route-top final-top

scan-part: $(PART_DIR)/6_scan.odb
cts-part: $(PART_DIR)/7_cts.odb
route-part: $(PART_DIR)/9_route.odb
final-part: $(PART_DIR)/final.odb $(PART_DIR)/final.gds $(PART_ABSTRACT) \
  $(foreach corner,slow typical fast,$(PART_DIR)/lsdm_part.$(corner).lib) \
  $(PICTURE_DIR)/lsdm_part.routed.png

scan-top: $(TOP_DIR)/6_scan.odb
cts-top: $(TOP_DIR)/7_cts.odb
route-top: $(TOP_DIR)/9_route.odb
final-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(PICTURE_DIR)/lsdm_top.routed.png

# =============================================================================
# Scan shift
# =============================================================================

# The shift simulation must refuse a chain made too long and a chain cut in
# two before its verdict on the layout counts.
SCAN_SHIFT := python3 scripts/scan_shift.py --models $(PLATFORM_DIR)/verilog/stdcell --macros $(MACRO_MODELS)
SCAN_DIR   := $(BUILD)/route/scan

# $(call scan_refused,NAME,NETLIST,CHAINS,MUTATION,CHECK_ARGS)
define scan_refused
	mkdir -p $(SCAN_DIR)/$(1)
	python3 scripts/scan_mutate.py --netlist $(2) --chains $(3) $(4) --out $(SCAN_DIR)/$(1)/netlist.v
	status=0; $(SCAN_SHIFT) --netlist $(SCAN_DIR)/$(1)/netlist.v $(5) --work $(SCAN_DIR)/$(1) \
	  > $(SCAN_DIR)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(SCAN_DIR)/$(1).log; \
	  echo "scan-check: the bad case $(1) was not refused (exit $$status)"; exit 1; fi; \
	echo "scan-check: the bad case $(1) was refused: $$(grep ^FAIL $(SCAN_DIR)/$(1).log | head -n 1)"
endef

PART_SCAN_ARGS := --top lsdm_part --clocks dsp_clk

$(SCAN_DIR)/part.refused: $(PART_DIR)/final.v scripts/scan_shift.py scripts/scan_mutate.py
	$(call scan_refused,part_long,$<,$(PART_DIR)/reports/scan_chains.txt,--join 0 1,$(PART_SCAN_ARGS))
	$(call scan_refused,part_cut,$<,$(PART_DIR)/reports/scan_chains.txt,--cut 5,$(PART_SCAN_ARGS))
	touch $@

$(SCAN_DIR)/part.passed: $(PART_DIR)/final.v $(SCAN_DIR)/part.refused
	$(SCAN_SHIFT) --netlist $< $(PART_SCAN_ARGS) --work $(SCAN_DIR)/part > $(SCAN_DIR)/part.log 2>&1 \
	  || { cat $(SCAN_DIR)/part.log; false; }
	tail -n 1 $(SCAN_DIR)/part.log
	touch $@

TOP_SCAN_ARGS := --top lsdm_top --clocks dsp_clk reg_clk

$(SCAN_DIR)/top.refused: $(TOP_DIR)/final.v $(PART_DIR)/final.v scripts/scan_shift.py scripts/scan_mutate.py
	$(call scan_refused,top_cut,$<,$(TOP_DIR)/reports/scan_chains.txt,--cut 97,$(PART_DIR)/final.v $(TOP_SCAN_ARGS))
	touch $@

$(SCAN_DIR)/top.passed: $(TOP_DIR)/final.v $(PART_DIR)/final.v $(SCAN_DIR)/top.refused
	$(SCAN_SHIFT) --netlist $< $(PART_DIR)/final.v $(TOP_SCAN_ARGS) --work $(SCAN_DIR)/top > $(SCAN_DIR)/top.log 2>&1 \
	  || { cat $(SCAN_DIR)/top.log; false; }
	tail -n 1 $(SCAN_DIR)/top.log
	touch $@

.PHONY: scan-check-part scan-check-top
scan-check-part: $(SCAN_DIR)/part.passed
scan-check-top: $(SCAN_DIR)/top.passed

# Every synchronizer's first stage must be followed in its chain by its own
# second stage, and no chain may end on one. The instances come from the
# level's RTL. The partition's files hold no lsdm_sync, so its definition is
# added to them, or an instance there would go unseen. The check must refuse
# a hand-written chain list that breaks both rules before its verdict on the
# stitched lists counts.
SCAN_CHAINS     := python3 scripts/check_scan_chains.py
SCAN_CHAINS_BAD := tests/cases/scan_chains_bad

.PHONY: scan-chains
scan-chains: $(PART_DIR)/6_scan.odb $(TOP_DIR)/6_scan.odb
	$(call refused_case,scan-chains,$(SCAN_CHAINS) --top scan_bad_top \
	  --rtl $(SCAN_CHAINS_BAD)/scan_bad_top.sv rtl/lsdm_sync.sv --chains $(SCAN_CHAINS_BAD)/scan_chains.txt)
	$(SCAN_CHAINS) --top lsdm_part --rtl $(PART_FILES) rtl/lsdm_sync.sv \
	  --chains $(PART_DIR)/reports/scan_chains.txt
	$(SCAN_CHAINS) --top lsdm_top --boxes lsdm_part --rtl $(TOP_FILES) \
	  --chains $(TOP_DIR)/reports/scan_chains.txt
