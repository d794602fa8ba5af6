# -----------------------------------------------------------------------------
# eco.mk    Release 1.1: the parity source register as an ECO on the routed top
# -----------------------------------------------------------------------------
#
# The released sources stay as they are. The changes of release 1.1 are the
# patches in eco/, applied in this order to a copy under ECO_SRC, which the
# ECO level's design (designs/lsdm_top_eco.json) names.

ECO_PATCHES := eco/rtl.patch eco/tb.patch
# The derivative builds from the same copy, which its design names
ECO_SRC     := $(if $(LEVEL_SUFFIX),build/eco/src,$(BUILD)/eco/src)
ECO_COPIED  := rtl tb tests model

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# A make call of the derivative that runs beside one of 1.x is given
# ECO_SRC_READY=1 after the copy is made, so that it never rewrites the
# copy's stamp while the other reads it.
ifeq ($(ECO_SRC_READY),)
$(ECO_SRC).stamp: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),$(ECO_PATCHES))
endif

# Each patch must apply cleanly, without fuzz, to the released files.
$(ECO_SRC)/applied: $(ECO_SRC).stamp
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
# Levels kept as in their releases
# =============================================================================

# The built files of the partition and the top of 1.0 and of the ECO'd top of
# 1.1 against the hashes recorded in eco/, one record a level. Each check must
# refuse a copy of the build with the level's routed netlist changed by one
# byte, on a FAIL line for that netlist, before its verdict on the build
# counts.
FROZEN_CHECK := $(PYTHON_EXE) scripts/check_part_frozen.py
PART_FROZEN  := eco/lsdm_part_1.0.sha256
TOP_FROZEN   := eco/lsdm_top_1.0.sha256
ECO_FROZEN   := eco/lsdm_top_eco_1.1.sha256

# $(call frozen_files,RECORD): the record's paths, from the build folder
frozen_files = $(shell awk '!/^\#/ { print $$3 }' $(1))

# $(call frozen_check,NAME,RECORD,LEVEL ARGUMENTS,NETLIST): the copy with
# NETLIST changed refused, then the build judged
define frozen_check
rm -rf $(BUILD)/eco/$(1)_bad
for path in $(call frozen_files,$(2)); do \
  mkdir -p $(BUILD)/eco/$(1)_bad/$$(dirname $$path) && ln -s $(abspath $(BUILD))/$$path $(BUILD)/eco/$(1)_bad/$$path; \
done
rm $(BUILD)/eco/$(1)_bad/$(4)
sed '0,/^module /s//module  /' $(BUILD)/$(4) > $(BUILD)/eco/$(1)_bad/$(4)
status=0; $(FROZEN_CHECK) --record $(2) $(3) --root $(BUILD)/eco/$(1)_bad > $(BUILD)/eco/$(1)_bad.log 2>&1 || status=$$?; \
if [ $$status -ne 1 ] || ! grep -m 1 ^FAIL $(BUILD)/eco/$(1)_bad.log | grep -q '^FAIL $(4):'; then \
  cat $(BUILD)/eco/$(1)_bad.log; echo "$(subst _,-,$(1)): the bad case was not refused on $(4) (exit $$status)"; exit 1; fi; \
echo "$(subst _,-,$(1)): the bad case was refused: $$(grep -m 1 ^FAIL $(BUILD)/eco/$(1)_bad.log)"
$(FROZEN_CHECK) --record $(2) $(3) --root $(BUILD)
endef

.PHONY: part-frozen top-frozen eco-frozen
part-frozen: $(addprefix $(BUILD)/,$(call frozen_files,$(PART_FROZEN)))
	$(call frozen_check,part_frozen,$(PART_FROZEN),,lsdm_part/final.v)

top-frozen: $(addprefix $(BUILD)/,$(call frozen_files,$(TOP_FROZEN)))
	$(call frozen_check,top_frozen,$(TOP_FROZEN),--level top --release 1.0,lsdm_top/final.v)

# The ECO's timing views and the views of 1.1 are made by views-eco
eco-frozen: views-eco $(ECO_NETLIST) $(ECO_DIR)/final.def $(ECO_DIR)/final.gds
	$(call frozen_check,eco_frozen,$(ECO_FROZEN),--level "ECO'd top" --release 1.1,lsdm_top_eco/final.v)

# =============================================================================
# Own checks on the ECO'd top
# =============================================================================

# The checks of release 1.0 run again on the ECO's netlist, parasitics and
# views, each with its bad cases, and write under ECO_CHECKS only.
ECO_CHECKS := $(BUILD)/eco/checks
ECO_VIEWS  := $(BUILD)/eco/views

# Scan shift through all 100 chains, the new flops in the third dsp_clk chain
.PHONY: scan-check-eco
scan-check-eco: $(ECO_DIR)/final.v $(PART_DIR)/final.v scripts/scan_shift.py scripts/scan_mutate.py
	$(call scan_refused,eco_cut,$<,$(ECO_DIR)/reports/scan_chains.txt,--cut 98,$(PART_DIR)/final.v $(TOP_SCAN_ARGS))
	$(SCAN_SHIFT) --netlist $< $(PART_DIR)/final.v $(TOP_SCAN_ARGS) --work $(SCAN_DIR)/eco > $(SCAN_DIR)/eco.log 2>&1 \
	  || { cat $(SCAN_DIR)/eco.log; false; }
	tail -n 1 $(SCAN_DIR)/eco.log

# Reset from X on the patched RTL and on the ECO's netlist
.PHONY: reset-x-eco
reset-x-eco: $(ECO_DIR)/final.v $(PART_DIR)/final.v $(ECO_SRC)/applied
	$(call reset_x_refused,top)
	$(RESET_X) --level top --netlist $(ECO_DIR)/final.v $(PART_DIR)/final.v --work $(RESET_X_DIR)/eco.final

# Flat timing, clock slew and the fixed latencies, as on 1.0
.PHONY: flat-timing-eco clock-slew-eco latency-eco
flat-timing-eco: $(ECO_DIR)/final.odb
	$(MAKE) flat-timing FLAT_DIR=$(ECO_CHECKS)/flat_timing \
	  FLAT_TOP_INPUTS='--top-netlist $(ECO_DIR)/final.v --top-spef $(ECO_DIR)/final.spef'

clock-slew-eco: $(ECO_DIR)/final.odb
	$(MAKE) clock-slew CLOCK_SLEW_DIR=$(ECO_CHECKS)/clock_slew \
	  TOP_SLEW_LAYOUT='--level lsdm_top --netlist $(ECO_DIR)/final.v --spef $(ECO_DIR)/final.spef \
	  --part-netlist $(PART_DIR)/final.v --part-spef $(PART_DIR)/final.spef'

latency-eco: $(ECO_SRC)/applied
	$(ECO_SRC)/tests/latency/run_latency.sh

# SLVT share and the withdrawn SRAM on the ECO's netlists
.PHONY: slvt-share-eco check-256x64-eco
slvt-share-eco: $(PART_DIR)/final.v $(ECO_DIR)/final.v
	$(call refused_case,slvt-share,$(SLVT_SHARE) tests/cases/slvt_bad/netlist.v)
	$(SLVT_SHARE) $(PART_DIR)/final.v:8 $(ECO_DIR)/final.v

check-256x64-eco: $(ECO_NETLIST) $(ECO_DIR)/final.v
	status=0; $(CHECK_256X64) tests/cases/no256x64 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check-256x64: the bad case was not refused (exit $$status)"; exit 1; fi
	$(CHECK_256X64) $(ECO_NETLIST) $(ECO_DIR)/final.v $(ECO_DIR)/final.def

# Hand-off views of release 1.1, read back, with the partition's as in 1.0
.PHONY: views-eco views-check-eco
views-eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds
	$(MAKE) views VIEW_TOP_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS)

views-check-eco: views-eco
	$(MAKE) views-check VIEW_TOP_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS)

# The ECO's pins in the order of 1.0: the table of the 1.0 layout is made
# apart, and the ECO's layout, abstract and netlist are checked against it,
# after the check refuses a swapped order.
ECO_PINS_10 := $(ECO_CHECKS)/pins/lsdm_top.1.0.pins.csv

.PHONY: pin-order-eco
pin-order-eco: views-eco $(TOP_DIR)/final.def $(TOP_ABSTRACT) $(TOP_DIR)/final.v scripts/pin_order.py
	mkdir -p $(PIN_ORDER_OUT) $(dir $(ECO_PINS_10))
	$(call pin_order_refused,eco_order_swapped,--check $(call pin_case,lsdm_top.def,lsdm_top.lef,$(PIN_ORDER_BAD)/order_swapped.csv))
	$(PIN_ORDER) --level lsdm_top $(TOP_DIR)/final.def $(TOP_ABSTRACT) $(TOP_DIR)/final.v $(ECO_PINS_10)
	$(PIN_ORDER) --level lsdm_top $(ECO_DIR)/final.def $(ECO_VIEWS)/lsdm_top/lsdm_top.lef $(ECO_DIR)/final.v \
	  $(ECO_VIEWS)/lsdm_top/lsdm_top.pins.csv
	diff <(grep -v '^\#' $(ECO_VIEWS)/lsdm_top/lsdm_top.pins.csv) <(grep -v '^\#' $(ECO_PINS_10))
	$(PIN_ORDER) --check --level lsdm_top $(ECO_DIR)/final.def $(ECO_VIEWS)/lsdm_top/lsdm_top.lef $(ECO_DIR)/final.v \
	  $(ECO_PINS_10)

# =============================================================================
# Sign-off of the ECO level
# =============================================================================

# make signoff runs it beside the top's, with the ECO's own checks, and the
# IR split of the partition and the ECO'd top after both reports exist.
ECO_FINAL := $(ECO_DIR)/final.def $(ECO_DIR)/final.gds
ECO_OWN_CHECKS := part-frozen top-frozen eco-frozen scan-check-eco reset-x-eco flat-timing-eco clock-slew-eco latency-eco \
  slvt-share-eco check-256x64-eco views-check-eco pin-order-eco

.PHONY: signoff-eco ir-split-eco
signoff-eco: $(ECO_NETLIST) $(ECO_FINAL) $(TOP_FINAL)
	signoff run signoff/lsdm_top_eco.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/lsdm_top_eco

ir-split-eco:
	$(IR_SPLIT) --level lsdm_part signoff/lsdm_part.limits.toml $(BUILD)/signoff/lsdm_part/report.json \
	  --level lsdm_top signoff/lsdm_top.limits.toml $(BUILD)/signoff/lsdm_top_eco/report.json

# =============================================================================
# Picture
# =============================================================================

ECO_PICTURE_AREA := 240 130 300 190

$(PICTURE_DIR)/lsdm_top_eco.spine.png: $(ECO_DIR)/final.def $(ECO_DIR)/11_patch.odb flow/eco_picture.tcl
	mkdir -p $(dir $@)
	$(ECO_ROUTE_ENV) LAYOUT_PICTURE_DEF=$< LAYOUT_PICTURE=$@ LAYOUT_PICTURE_AREA='$(ECO_PICTURE_AREA)' \
	  LAYOUT_PICTURE_NETS=$(ECO_DIR)/reports/eco_nets.txt \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/eco_picture.tcl > $(ECO_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/logs/picture.log; false; }

.PHONY: picture-eco
picture-eco: $(PICTURE_DIR)/lsdm_top_eco.spine.png

# Paths into the patched ends and the clock pins of the new flops, for the
# run record
.PHONY: eco-report
eco-report: $(ECO_DIR)/final.odb flow/eco_report.tcl
	$(call run_stage,$(ECO_ROUTE_ENV),flow/eco_report.tcl,$(ECO_DIR)/logs/eco_report.log)
	cat $(ECO_DIR)/reports/eco_paths.txt
