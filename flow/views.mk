# -----------------------------------------------------------------------------
# views.mk    Hand-off views of both levels and their read-back
# -----------------------------------------------------------------------------

VIEWS_DIR    := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
PART_VIEWS   := $(VIEWS_DIR)/lsdm_part
TOP_VIEWS    := $(VIEWS_DIR)/lsdm_top

# The top's views come from this layout: 1.0's, or the ECO's in release 1.1
VIEW_TOP_DIR ?= $(TOP_DIR)

# The kit's rules hold one extraction model, which serves every timing corner
SPEF_CORNER  := nominal
RCX_MODELS    = $(shell grep -c '^DensityModel' $(RCX_RULES))

HANDOFF_SDC  := python3 flow/handoff_sdc.py
VIEW_NOTES   := python3 flow/view_notes.py
VIEW_CHECK   := python3 scripts/check_views.py

# =============================================================================
# Sessions
# =============================================================================

# Views of the top at one corner read the partition's view of that corner.
top_view_env = $(call route_env,lsdm_top,$(VIEW_TOP_DIR),$(TOP_SETTINGS), \
  $(TOP_NETLIST),$(TOP_SDC),$(MACRO_LEFS) $(PART_ABSTRACT),$(TOP_ROUTE_SETTINGS),$(1), \
  $(PART_VIEW_SLOW),$(PART_VIEW_TYPICAL),$(PART_VIEW_FAST))

# $(call view_env,LEVEL,CORNER)
view_env = $(if $(filter lsdm_part,$(1)),$(call part_view_env,$(2)),$(call top_view_env,$(2)))

# $(call view_session,LEVEL,CORNER,SCRIPT,LOG,EXTRA)
view_session = $(call run_stage,$(call view_env,$(1),$(2)) $(5),$(3),$(4))

VIEW_COMMON := $(ROUTE_COMMON) flow/views.tcl

# =============================================================================
# Top timing views
# =============================================================================

# One session a corner, as for the partition
$(VIEW_TOP_DIR)/views.%.stamp: $(VIEW_TOP_DIR)/final.odb $(PART_DIR)/lsdm_part.%.lib FORCE
	$(call stamp,$@,$(VIEW_TOP_DIR)/final.odb $(VIEW_TOP_DIR)/final.spef $(PART_DIR)/lsdm_part.$*.lib $(TOP_SDC) \
	  $(VIEW_COMMON) $(TOP_SETTINGS) $(TOP_ROUTE_SETTINGS), \
	  $(call top_view_env,$*) $(ROUTER_VERSION))

$(VIEW_TOP_DIR)/lsdm_top.%.lib: $(VIEW_TOP_DIR)/views.%.stamp
	$(call run_stage,$(call top_view_env,$*),flow/views.tcl,$(VIEW_TOP_DIR)/logs/views.$*.log)

# =============================================================================
# Views of one level
# =============================================================================

# $(call level_views,LEVEL,DIR,VIEWS,LEF_SOURCE)
# Copies of the final GDS, netlist and parasitics, the abstract, the Liberty
# of each corner with its notes, and the stand-alone constraints of each
# mode. Each session is redone only when the content of its inputs changes.
define level_views

$(3)/$(1).gds: $(2)/final.gds
	mkdir -p $(3) && cp -f $$< $$@

$(3)/$(1).v: $(2)/final.v
	mkdir -p $(3) && cp -f $$< $$@

$(3)/$(1).$(SPEF_CORNER).spef: $(2)/final.spef $(RCX_RULES)
	@if [ "$$(RCX_MODELS)" != 1 ]; then \
	  echo "views: $(RCX_RULES) holds $$(RCX_MODELS) extraction models, and the views name one"; exit 1; fi
	mkdir -p $(3) && cp -f $$< $$@

# Clock arrivals behind the port budgets, at the corners of setup and hold
$(3)/budgets/%.stamp: $(2)/final.odb FORCE
	$$(call stamp,$$@,$(2)/final.odb $(2)/final.spef constraints/$(1).$$(word 1,$$(subst ., ,$$*)).sdc \
	  flow/view_budgets.tcl $(ROUTE_COMMON) $$(if $$(filter lsdm_top,$(1)),$(PART_DIR)/lsdm_part.$$(word 2,$$(subst ., ,$$*)).lib), \
	  $$(call view_env,$(1),$$(word 2,$$(subst ., ,$$*))) $(ROUTER_VERSION))

$(3)/budgets/%.txt: $(3)/budgets/%.stamp
	$$(call view_session,$(1),$$(word 2,$$(subst ., ,$$*)),flow/view_budgets.tcl,$(3)/logs/budgets.$$*.log, \
	  LAYOUT_VIEW_SDC=constraints/$(1).$$(word 1,$$(subst ., ,$$*)).sdc LAYOUT_VIEW_BUDGETS=$$@)

# The constraints of each mode take -max at SS and -min at FF, as sign-off
# judges them. Those of one mode and corner hold at that corner alone.
$(foreach mode,$(VIEW_MODES),$(3)/$(1).$(mode).sdc): $(3)/$(1).%.sdc: constraints/$(1).%.sdc \
  $(3)/budgets/%.slow.txt $(3)/budgets/%.fast.txt flow/handoff_sdc.py
	$(HANDOFF_SDC) --sdc $$< --slow $(3)/budgets/$$*.slow.txt --fast $(3)/budgets/$$*.fast.txt \
	  --level $(1) --mode $$* --out $$@

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(3)/$(1).$(mode).$(corner).sdc)): \
  $(3)/$(1).%.sdc: $(3)/budgets/%.txt $(foreach mode,$(VIEW_MODES),constraints/$(1).$(mode).sdc) flow/handoff_sdc.py
	$(HANDOFF_SDC) --sdc constraints/$(1).$$(word 1,$$(subst ., ,$$*)).sdc \
	  --corner $$(word 2,$$(subst ., ,$$*)) $$< --level $(1) --mode $$(word 1,$$(subst ., ,$$*)) --out $$@

# Ports whose arcs rest on an SRAM's or a partition's view
$(3)/estimates.stamp: $(2)/final.odb FORCE
	$$(call stamp,$$@,$(2)/final.odb flow/view_estimates.tcl $(ROUTE_COMMON) \
	  $$(if $$(filter lsdm_top,$(1)),$(PART_DIR)/lsdm_part.slow.lib), \
	  $$(call view_env,$(1),slow) $(ROUTER_VERSION))

$(3)/estimates.txt: $(3)/estimates.stamp
	$$(call view_session,$(1),slow,flow/view_estimates.tcl,$(3)/logs/estimates.log,LAYOUT_VIEW_ESTIMATES=$$@)

$(foreach corner,$(VIEW_CORNERS),$(3)/$(1).$(corner).lib) $(3)/$(1).notes.txt &: \
  $(foreach corner,$(VIEW_CORNERS),$(2)/$(1).$(corner).lib) $(3)/estimates.txt flow/view_notes.py
	$(VIEW_NOTES) --level $(1) --estimates $(3)/estimates.txt --rcx-models $$(RCX_MODELS) \
	  --spef $(1).$(SPEF_CORNER).spef --notes $(3)/$(1).notes.txt \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(corner) $(2)/$(1).$(corner).lib $(3)/$(1).$(corner).lib) \
	  $(if $(4),--lef-note "$(4)")

$(1)_VIEWS := $(addprefix $(3)/$(1),.gds .lef .v .$(SPEF_CORNER).spef .notes.txt \
  $(foreach corner,$(VIEW_CORNERS),.$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),.$(mode).sdc $(foreach corner,$(VIEW_CORNERS),.$(mode).$(corner).sdc)))

endef

PART_LEF_NOTE := The abstract is the one that the top's layout reads. It closes M1 to M6 \
over the outline and its supply pins are the M6 straps.
TOP_LEF_NOTE := The abstract closes M1 to M8 over the outline and leaves every third M7 \
track free for the chip. These are exactly the tracks that the floorplan reserves. Its \
supply pins are the M9 straps.

$(eval $(call level_views,lsdm_part,$(PART_DIR),$(PART_VIEWS),$(PART_LEF_NOTE)))
$(eval $(call level_views,lsdm_top,$(VIEW_TOP_DIR),$(TOP_VIEWS),$(TOP_LEF_NOTE)))

# The partition's abstract is the one that the top's layout reads
$(PART_VIEWS)/lsdm_part.lef: $(PART_ABSTRACT)
	mkdir -p $(PART_VIEWS) && cp -f $< $@

$(TOP_VIEWS)/lsdm_top.lef.stamp: $(VIEW_TOP_DIR)/final.odb FORCE
	$(call stamp,$@,$(VIEW_TOP_DIR)/final.odb flow/top_abstract.tcl $(TOP_SETTINGS) $(LAYOUT_COMMON), \
	  $(call top_view_env,slow) $(ROUTER_VERSION))

$(TOP_VIEWS)/lsdm_top.lef: $(TOP_VIEWS)/lsdm_top.lef.stamp
	$(call view_session,lsdm_top,slow,flow/top_abstract.tcl,$(TOP_VIEWS)/logs/abstract.log,LAYOUT_VIEW_LEF=$@)

.PHONY: views views-part views-top
views-part: $(lsdm_part_VIEWS)
views-top: $(lsdm_top_VIEWS)
views: views-part views-top

# Stamps and arrivals stay between runs, so that a session is redone on
# content alone.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_TOP_DIR)/views.$(corner).stamp) \
  $(foreach level,lsdm_part lsdm_top,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(VIEWS_DIR)/$(level)/budgets/$(mode).$(corner).stamp $(VIEWS_DIR)/$(level)/budgets/$(mode).$(corner).txt)))

# =============================================================================
# Read-back
# =============================================================================

# Every view is read back by a tool of its own: the abstract and Liberty of
# each corner in a test design, the netlist, parasitics and both modes'
# constraints in a timing session at each corner, the GDS by KLayout. The
# check must refuse an abstract with a pin taken out and constraints with one
# budget changed before its verdict on the views counts.
VIEW_CHECK_DIR := $(VIEWS_DIR)/check
# The worst slacks with the constraints of a mode and corner must agree with
# the project's at that corner, and those with the constraints of a mode at
# the checks of sign-off. An output path may read up to 30 ps worse, since
# the plain budgets lose the reconvergence credit of the reference register
# (24.5 ps on the top's outputs at SS in run views).
VIEW_TOLERANCE := --optimistic 0.5 --pessimistic 30
VIEW_THREADS   := LAYOUT_THREADS=$(TOOL_THREADS) LAYOUT_TECH_LEF=$(TECH_LEF)

liberty_of = $(LIBERTY_$(call upper,$(1))) $(MACRO_LIBERTY)
upper = $(subst slow,SLOW,$(subst typical,TYPICAL,$(subst fast,FAST,$(1))))

# $(call view_closed,LEVEL): layers closed over the outline, and the supply layer
view_closed = $(if $(filter lsdm_top,$(1)),--closed M1 M2 M3 M4 M5 M6 M8 --supply M9 --reserved M7, \
  --closed M1 M2 M3 M4 M5 M6 --supply M6)

# $(call lef_session,LEVEL,CORNER,LEF,WORK)
lef_session = mkdir -p $(4) && $(VIEW_THREADS) VIEW_LEVEL=$(1) VIEW_WORK=$(4) VIEW_LEF=$(3) \
  VIEW_LIBERTY='$(call liberty_of,$(2)) $(VIEWS_DIR)/$(1)/$(1).$(2).lib' \
  VIEW_SDC=$(VIEWS_DIR)/$(1)/$(1).func.sdc \
  $(ROUTER) flow/views_check.tcl > $(4)/session.log 2>&1 || { tail -n 20 $(4)/session.log; false; }

# $(call lef_verdict,LEVEL,CORNER,WORK)
lef_verdict = $(VIEW_CHECK) lef --level $(1) --dump $(3)/dump.txt --def $(if $(filter lsdm_top,$(1)),$(VIEW_TOP_DIR),$(PART_DIR))/final.def \
  --liberty $(VIEWS_DIR)/$(1)/$(1).$(2).lib --sdc $(VIEWS_DIR)/$(1)/$(1).func.sdc \
  --signoff signoff/$(1).toml $(call view_closed,$(1))

# $(call sdc_session,LEVEL,CORNER,SDC,STEM)
sdc_session = mkdir -p $(dir $(4)) && $(VIEW_THREADS) VIEW_LEVEL=$(1) \
  VIEW_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(if $(filter lsdm_top,$(1)),$(PART_VIEWS)/lsdm_part.lef)' \
  VIEW_LIBERTY='$(call liberty_of,$(2)) $(if $(filter lsdm_top,$(1)),$(PART_VIEWS)/lsdm_part.$(2).lib)' \
  VIEW_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v VIEW_SPEF=$(VIEWS_DIR)/$(1)/$(1).$(SPEF_CORNER).spef \
  VIEW_SDC=$(3) VIEW_FIGURES=$(4).figures \
  $(ROUTER) flow/views_timing.tcl > $(4).log 2>&1 || { tail -n 20 $(4).log; false; }

# $(call refused,NAME,COMMAND)
view_refused = status=0; $(2) > $(VIEW_CHECK_DIR)/bad/$(1).log 2>&1 || status=$$?; \
  if [ $$status -ne 1 ]; then cat $(VIEW_CHECK_DIR)/bad/$(1).log; \
  echo "views-check: the bad case $(1) was not refused (exit $$status)"; exit 1; fi; \
  grep -q ^FAIL $(VIEW_CHECK_DIR)/bad/$(1).log || { echo "views-check: the bad case $(1) failed without a finding"; exit 1; }; \
  echo "views-check: the bad case $(1) was refused: $$(grep -m 1 ^FAIL $(VIEW_CHECK_DIR)/bad/$(1).log)"

VIEW_BAD := $(VIEW_CHECK_DIR)/bad
VIEW_SDC_DIR := $(VIEW_CHECK_DIR)/sdc
comma    := ,

.PHONY: views-check
views-check: views flow/views_check.tcl flow/views_timing.tcl scripts/check_views.py
	rm -rf $(VIEW_CHECK_DIR) && mkdir -p $(VIEW_BAD)
	awk '/^  PIN [a-z]/ && !done { skip = 1 } !skip { print } skip && /^  END / { skip = 0; done = 1 }' \
	  $(TOP_VIEWS)/lsdm_top.lef > $(VIEW_BAD)/lsdm_top.lef
	test $$(grep -c '^  PIN ' $(VIEW_BAD)/lsdm_top.lef) -eq $$(( $$(grep -c '^  PIN ' $(TOP_VIEWS)/lsdm_top.lef) - 1 ))
	$(call lef_session,lsdm_top,slow,$(VIEW_BAD)/lsdm_top.lef,$(VIEW_BAD)/lef)
	$(call view_refused,lef,$(call lef_verdict,lsdm_top,slow,$(VIEW_BAD)/lef))
	awk '/^set_input_delay .*-max/ && !done { for (i = 1; i < NF; i++) if ($$i == "-max") $$(i + 1) += 200; done = 1 } { print }' \
	  $(PART_VIEWS)/lsdm_part.func.slow.sdc > $(VIEW_BAD)/lsdm_part.func.slow.sdc
	! cmp -s $(VIEW_BAD)/lsdm_part.func.slow.sdc $(PART_VIEWS)/lsdm_part.func.slow.sdc
	$(call sdc_session,lsdm_part,slow,constraints/lsdm_part.func.sdc,$(VIEW_BAD)/project)
	$(call sdc_session,lsdm_part,slow,$(VIEW_BAD)/lsdm_part.func.slow.sdc,$(VIEW_BAD)/handoff)
	$(call view_refused,sdc,$(VIEW_CHECK) sdc $(VIEW_TOLERANCE) \
	  --case lsdm_part.func.slow $(VIEW_BAD)/project $(VIEW_BAD)/handoff setup$(comma)hold)
	$(foreach level,lsdm_part lsdm_top,$(foreach corner,$(VIEW_CORNERS), \
	  $(call lef_session,$(level),$(corner),$(VIEWS_DIR)/$(level)/$(level).lef,$(VIEW_CHECK_DIR)/$(level).$(corner)); \
	  $(call lef_verdict,$(level),$(corner),$(VIEW_CHECK_DIR)/$(level).$(corner)) \
	  | tee -a $(VIEW_CHECK_DIR)/summary.txt;))
	$(foreach level,lsdm_part lsdm_top,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	  $(call sdc_session,$(level),$(corner),constraints/$(level).$(mode).sdc,$(VIEW_SDC_DIR)/$(level).$(mode).$(corner).project); \
	  $(call sdc_session,$(level),$(corner),$(VIEWS_DIR)/$(level)/$(level).$(mode).$(corner).sdc,$(VIEW_SDC_DIR)/$(level).$(mode).$(corner).corner); \
	  $(if $(filter slow fast,$(corner)),$(call sdc_session,$(level),$(corner),$(VIEWS_DIR)/$(level)/$(level).$(mode).sdc,$(VIEW_SDC_DIR)/$(level).$(mode).$(corner).mode);))))
	$(VIEW_CHECK) sdc $(VIEW_TOLERANCE) \
	  $(foreach level,lsdm_part lsdm_top,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	  --case $(level).$(mode).$(corner) $(VIEW_SDC_DIR)/$(level).$(mode).$(corner).project \
	    $(VIEW_SDC_DIR)/$(level).$(mode).$(corner).corner setup$(comma)hold \
	  $(if $(filter slow fast,$(corner)),--case $(level).$(mode).sdc@$(corner) $(VIEW_SDC_DIR)/$(level).$(mode).$(corner).project \
	    $(VIEW_SDC_DIR)/$(level).$(mode).$(corner).mode $(if $(filter slow,$(corner)),setup,hold))))) \
	  | tee -a $(VIEW_CHECK_DIR)/summary.txt
	$(VIEW_CHECK) gds --level lsdm_part --gds $(PART_VIEWS)/lsdm_part.gds --def $(PART_DIR)/final.def \
	  --expect fakeram7_256x32 3 --expect fakeram7_128x64 2 | tee -a $(VIEW_CHECK_DIR)/summary.txt
	$(VIEW_CHECK) gds --level lsdm_top --gds $(TOP_VIEWS)/lsdm_top.gds --def $(VIEW_TOP_DIR)/final.def \
	  --expect lsdm_part 8 | tee -a $(VIEW_CHECK_DIR)/summary.txt
