# -----------------------------------------------------------------------------
# eco.mk    Release 1.1: the parity source register as an ECO on the routed top
# -----------------------------------------------------------------------------
#
# The released sources stay as they are. The changes of release 1.1 are the
# patches in eco/, applied in this order to a copy under ECO_SRC, which the
# ECO level's design (designs/lsdm_top_eco.json) names.

ECO_PATCHES := eco/rtl.patch
ECO_SRC     := $(BUILD)/eco/src
ECO_COPIED  := rtl tb tests model

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(BUILD)/eco/src.stamp: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),$(ECO_PATCHES))

# Each patch must apply cleanly, without fuzz, to the released files.
$(ECO_SRC)/applied: $(BUILD)/eco/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	touch $@

# =============================================================================
# Synthesis of the patched top
# =============================================================================

# The patched netlist is what the ECO'd layout is proved against. The layout
# itself is patched by hand-placed gates on the 1.0 routed database.
ECO_DESIGN  := designs/lsdm_top_eco.json
ECO_DIR     := $(BUILD)/lsdm_top_eco
ECO_FILES   := $(call json_words,$(ECO_DESIGN),files)
ECO_NETLIST := $(ECO_DIR)/synth.v

.PHONY: synth-eco
synth-eco: $(ECO_NETLIST)

$(ECO_DIR)/synth.stamp: $(ECO_SRC)/applied $(TOP_BOX_LIBERTY) FORCE
	$(call stamp,$@,$(ECO_FILES) $(TOP_SDC) $(SIGNOFF_SDC) $(SYNTH_SCRIPT) $(LIBERTY_SLOW) $(MACRO_LIBERTY) \
	  $(TOP_BOX_LIBERTY), \
	  $(call synthesize,lsdm_top,$(ECO_DIR),$(ECO_FILES),$(TOP_SDC),lsdm_part,$(TOP_BOX_LIBERTY)) $(SYNTH_VERSION))

$(ECO_NETLIST): $(ECO_DIR)/synth.stamp
	$(call synthesize,lsdm_top,$(ECO_DIR),$(ECO_FILES),$(TOP_SDC),lsdm_part,$(TOP_BOX_LIBERTY))
	$(CHECK_256X64) $@
	cat $(ECO_DIR)/synth.figures

# =============================================================================
# Layout: the patch on the 1.0 routed top
# =============================================================================

# The 1.0 databases come from the unchanged 1.0 scripts. Every ECO stage
# starts from the 1.0 final database and writes under ECO_DIR only.
ECO_START := $(TOP_DIR)/final.odb
ECO_ROUTE_ENV = $(call route_env,lsdm_top,$(ECO_DIR),flow/top_settings.tcl, \
  $(ECO_NETLIST),$(TOP_SDC),$(MACRO_LEFS) $(PART_ABSTRACT),flow/top_route_settings.tcl,slow fast, \
  $(PART_VIEW_SLOW),$(PART_VIEW_TYPICAL),$(PART_VIEW_FAST)) ECO_START=$(ECO_START)
ECO_INPUTS := flow/top_settings.tcl flow/top_route_settings.tcl flow/eco_parity_settings.tcl $(TOP_SDC) \
  $(PART_ABSTRACT) $(PART_VIEW_SLOW) $(PART_VIEW_FAST)

$(ECO_DIR)/11_patch.stamp: $(ECO_START) FORCE
	$(call stamp,$@,$(ECO_START) flow/eco_parity.tcl $(ECO_INPUTS) $(ROUTE_COMMON),$(ECO_ROUTE_ENV) $(ROUTER_VERSION))

$(ECO_DIR)/11_patch.odb: $(ECO_DIR)/11_patch.stamp
	$(call run_stage,$(ECO_ROUTE_ENV),flow/eco_parity.tcl,$(ECO_DIR)/logs/11_patch.log)
	cat $(ECO_DIR)/reports/11_patch.txt

.PHONY: patch-eco
patch-eco: $(ECO_DIR)/11_patch.odb

$(ECO_DIR)/final.stamp: $(ECO_DIR)/11_patch.odb FORCE
	$(call stamp,$@,$< flow/eco_final.tcl $(ECO_INPUTS) $(ROUTE_COMMON),$(ECO_ROUTE_ENV) $(ROUTER_VERSION))

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.stamp
	$(call run_stage,$(ECO_ROUTE_ENV),flow/eco_final.tcl,$(ECO_DIR)/logs/final.log)
	cat $(ECO_DIR)/reports/final.txt

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(PART_DIR)/final.gds flow/gds_merge.py
	python3 flow/gds_merge.py $(KLAYOUT_TECH) $< $@.tmp '$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PART_ABSTRACT)' \
	  '$(CELL_GDS) $(PART_DIR)/final.gds' 'fakeram.*' > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/gds.log; false; }
	mv -f $@.tmp $@
	tail -n 1 $(ECO_DIR)/logs/gds.log

.PHONY: final-eco
final-eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds

# =============================================================================
# Partition kept as in 1.0
# =============================================================================

# The check must refuse a partition netlist with one byte changed before its
# verdict on the build counts.
PART_FROZEN       := $(PYTHON_EXE) scripts/check_part_frozen.py --record eco/lsdm_part_1.0.sha256
PART_FROZEN_BAD   := $(BUILD)/eco/part_frozen_bad
PART_FROZEN_FILES  = $(shell awk '!/^\#/ { print $$3 }' eco/lsdm_part_1.0.sha256)

.PHONY: part-frozen
part-frozen: $(addprefix $(BUILD)/,$(PART_FROZEN_FILES))
	rm -rf $(PART_FROZEN_BAD)
	for path in $(PART_FROZEN_FILES); do \
	  mkdir -p $(PART_FROZEN_BAD)/$$(dirname $$path) && ln -s $(abspath $(BUILD))/$$path $(PART_FROZEN_BAD)/$$path; \
	done
	rm $(PART_FROZEN_BAD)/lsdm_part/final.v
	sed '0,/^module /s//module  /' $(BUILD)/lsdm_part/final.v > $(PART_FROZEN_BAD)/lsdm_part/final.v
	status=0; $(PART_FROZEN) --root $(PART_FROZEN_BAD) > $(PART_FROZEN_BAD).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(PART_FROZEN_BAD).log; \
	  echo "part-frozen: the bad case was not refused (exit $$status)"; exit 1; fi; \
	echo "part-frozen: the bad case was refused: $$(grep -m 1 ^FAIL $(PART_FROZEN_BAD).log)"
	$(PART_FROZEN) --root $(BUILD)
