# -----------------------------------------------------------------------------
# Makefile    Build, check and sign-off of Lumpsucker-DM
# -----------------------------------------------------------------------------

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

# Lanes of a partition. 3 builds the three-lane block under build/, and 4 the
# four-lane block under build/l4, from the same RTL.
LANES ?= 3
ifeq ($(LANES),3)
BUILD         ?= build
LEVEL_SUFFIX  :=
SYNTH_DEFINES :=
else ifeq ($(LANES),4)
BUILD         ?= build/l4
LEVEL_SUFFIX  := _l4
SYNTH_DEFINES := LSDM_LANES=4
else
$(error LANES is 3 or 4, not $(LANES))
endif

# make alone builds every hand-off view of both levels
.DEFAULT_GOAL := all

include flow/tech.mk
include tools/tools.mk

# =============================================================================
# Designs
# =============================================================================

# $(call json_words,FILE,KEY...): a string or list of a design's JSON
json_words = $(or $(shell python3 -c 'import functools, json, sys; \
  value = functools.reduce(lambda node, key: node[key], sys.argv[2:], json.load(open(sys.argv[1]))); \
  print(" ".join(value) if isinstance(value, list) else value)' $(1) $(2)), \
  $(error cannot read $(2) from $(1)))

# Sign-off levels of the lane count
PART_LEVEL := lsdm_part$(LEVEL_SUFFIX)
TOP_LEVEL  := lsdm_top$(LEVEL_SUFFIX)

PART_DESIGN := designs/lsdm_part$(LEVEL_SUFFIX).json
TOP_DESIGN  := $(if $(LEVEL_SUFFIX),designs/lsdm_top$(LEVEL_SUFFIX).json,design.json)
PART_FILES  := $(call json_words,$(PART_DESIGN),files)
TOP_FILES   := $(call json_words,$(TOP_DESIGN),files)

PART_DIR := $(BUILD)/lsdm_part
TOP_DIR  := $(BUILD)/lsdm_top

# Layout settings of each level. The derivative's files take the 1.x
# settings and change only the values that follow the lane count.
PART_SETTINGS       := flow/partition_settings$(LEVEL_SUFFIX).tcl
TOP_SETTINGS        := flow/top_settings$(LEVEL_SUFFIX).tcl
PART_ROUTE_SETTINGS := flow/partition_route_settings$(LEVEL_SUFFIX).tcl
TOP_ROUTE_SETTINGS  := flow/top_route_settings$(LEVEL_SUFFIX).tcl

PART_SDC := constraints/lsdm_part.func.sdc
TOP_SDC  := constraints/lsdm_top.func.sdc

PART_NETLIST := $(PART_DIR)/synth.v
TOP_NETLIST  := $(TOP_DIR)/synth.v

# The top is synthesized and laid out against the partition's routed slow
# view. CI places the top before the partition is routed, so it sets this
# empty and leaves the partition untimed there.
PART_VIEW_SLOW ?= $(PART_DIR)/lsdm_part.slow.lib

CHECK_256X64 := python3 scripts/check_no_256x64.py
SIGNOFF_SDC  := $(SIGNOFF_SDC_DIR)/sdc.tcl

# =============================================================================
# Content stamps
# =============================================================================

# $(call stamp,STAMP,FILES,SETTINGS): STAMP is rewritten only when the content
# of FILES or the SETTINGS text changes, so a stage that depends on it is
# redone on content and never on dates alone.
define stamp
$(shell mkdir -p $(dir $(1)))$(file >$(1).settings,$(3))
@sha256sum $(2) $(1).settings > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

.PHONY: FORCE all
FORCE:

all: views

# =============================================================================
# Layout
# =============================================================================

ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
include flow/clock_slew.mk
endif

include flow/views.mk
include flow/pins.mk

# =============================================================================
# Bench of release 1.1
# =============================================================================

# Every level runs the locked bench of release 1.0 with its release 1.1
# patch, applied to a copy that the designs name. Both lane counts read the
# copy under build/.
ECO_PATCHES := eco/tb.patch
ECO_SRC     := $(if $(LEVEL_SUFFIX),build/eco/src,$(BUILD)/eco/src)
ECO_COPIED  := rtl tb tests model

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

# A make call of the four-lane block that runs beside one of three lanes is
# given ECO_SRC_READY=1 after the copy is made, so that it never rewrites the
# copy's stamp while the other reads it.
ifeq ($(ECO_SRC_READY),)
$(ECO_SRC).stamp: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),$(ECO_PATCHES))
endif

# The patch must apply cleanly, without fuzz, to the locked files.
$(ECO_SRC)/applied: $(ECO_SRC).stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	touch $@

# The hash check of the partition, which the three-lane block keeps from
# release 1.0. It must refuse a copy of the build with the routed netlist
# changed by one byte, on a FAIL line for that netlist, before its verdict
# on the build counts.
FROZEN_CHECK := $(PYTHON_EXE) scripts/check_part_frozen.py
PART_FROZEN  := eco/lsdm_part_1.0.sha256

# $(call frozen_files,RECORD): the record's paths, from the build folder
frozen_files = $(shell awk '!/^\#/ { print $$3 }' $(1))

.PHONY: part-frozen
part-frozen: $(addprefix $(BUILD)/,$(call frozen_files,$(PART_FROZEN)))
	rm -rf $(BUILD)/eco/part_frozen_bad
	for path in $(call frozen_files,$(PART_FROZEN)); do \
	  mkdir -p $(BUILD)/eco/part_frozen_bad/$$(dirname $$path) && \
	  ln -s $(abspath $(BUILD))/$$path $(BUILD)/eco/part_frozen_bad/$$path; \
	done
	rm $(BUILD)/eco/part_frozen_bad/lsdm_part/final.v
	sed '0,/^module /s//module  /' $(BUILD)/lsdm_part/final.v > $(BUILD)/eco/part_frozen_bad/lsdm_part/final.v
	status=0; $(FROZEN_CHECK) --record $(PART_FROZEN) --root $(BUILD)/eco/part_frozen_bad \
	  > $(BUILD)/eco/part_frozen_bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -m 1 ^FAIL $(BUILD)/eco/part_frozen_bad.log | grep -q '^FAIL lsdm_part/final.v:'; then \
	  cat $(BUILD)/eco/part_frozen_bad.log; echo "part-frozen: the bad case was not refused on lsdm_part/final.v (exit $$status)"; exit 1; fi; \
	echo "part-frozen: the bad case was refused: $$(grep -m 1 ^FAIL $(BUILD)/eco/part_frozen_bad.log)"
	$(FROZEN_CHECK) --record $(PART_FROZEN) --root $(BUILD)

# Every DEF that a layout stage writes is checked for the withdrawn shape
# before the stage's target counts as made.
LAYOUT_STAGES ?= 1_floorplan 2_scan 3_grid 4_global_place 5_placed

%.def.checked: %.def
	$(CHECK_256X64) $<
	touch $@

floorplan-part: $(PART_DIR)/1_floorplan.def.checked
floorplan-top: $(TOP_DIR)/1_floorplan.def.checked
place-part: $(foreach stage,$(LAYOUT_STAGES),$(PART_DIR)/$(stage).def.checked)
place-top: $(foreach stage,$(LAYOUT_STAGES),$(TOP_DIR)/$(stage).def.checked)

# =============================================================================
# Synthesis
# =============================================================================

.PHONY: synth-part synth-top

synth-part: $(PART_NETLIST)
synth-top: $(TOP_NETLIST)

$(PART_DIR)/synth.stamp: FORCE
	$(call stamp,$@,$(PART_FILES) $(PART_SDC) $(SIGNOFF_SDC) $(SYNTH_SCRIPT) $(LIBERTY_SLOW) $(MACRO_LIBERTY), \
	  $(call synthesize,lsdm_part,$(PART_DIR),$(PART_FILES),$(PART_SDC),,) $(SYNTH_VERSION))

$(PART_NETLIST): $(PART_DIR)/synth.stamp
	$(call synthesize,lsdm_part,$(PART_DIR),$(PART_FILES),$(PART_SDC),,)
	$(CHECK_256X64) $@
	cat $(PART_DIR)/synth.figures

# The top is built with the partition as a black box, timed by its slow view
TOP_BOX_LIBERTY = $(PART_VIEW_SLOW)

$(TOP_DIR)/synth.stamp: $(TOP_BOX_LIBERTY) FORCE
	$(call stamp,$@,$(TOP_FILES) $(TOP_SDC) $(SIGNOFF_SDC) $(SYNTH_SCRIPT) $(LIBERTY_SLOW) $(MACRO_LIBERTY) \
	  $(TOP_BOX_LIBERTY), \
	  $(call synthesize,lsdm_top,$(TOP_DIR),$(TOP_FILES),$(TOP_SDC),lsdm_part,$(TOP_BOX_LIBERTY)) $(SYNTH_VERSION))

$(TOP_NETLIST): $(TOP_DIR)/synth.stamp
	$(call synthesize,lsdm_top,$(TOP_DIR),$(TOP_FILES),$(TOP_SDC),lsdm_part,$(TOP_BOX_LIBERTY))
	$(CHECK_256X64) $@
	cat $(TOP_DIR)/synth.figures

# =============================================================================
# Equivalence
# =============================================================================

.PHONY: equiv-part

# Both the synthesized netlist and the netlist of the partition's global
# placement are proved. The placed one holds the scan flops with their enable
# tied low, the tap cells and the placer's buffers and resized cells.
PART_PLACED_NETLIST := $(PART_DIR)/4_global_place.v
EQUIV_INPUTS        := $(PART_FILES) tools/equiv.sh tools/equiv_job.yaml.in
EQUIV_SETTINGS       = $(EQUIV_VERSION) $(LIBERTY_SLOW) $(MACRO_LIBERTY)
EQUIV_BAD_DIR       := $(PART_DIR)/equiv_bad

equiv-part: $(PART_DIR)/equiv/passed $(PART_DIR)/equiv_placed/passed

$(PART_DIR)/equiv.stamp: FORCE | $(PART_NETLIST)
	$(call stamp,$@,$(PART_NETLIST) $(EQUIV_INPUTS),$(EQUIV_SETTINGS))

$(PART_DIR)/equiv/passed: $(PART_DIR)/equiv.stamp
	rm -f $@
	$(call prove_equal,lsdm_part,$(PART_NETLIST),$(PART_DIR)/stages,$(PART_FILES),dsp_clk,$(PART_DIR)/equiv)
	touch $@

$(PART_DIR)/equiv_placed.stamp: FORCE | $(PART_PLACED_NETLIST)
	$(call stamp,$@,$(PART_PLACED_NETLIST) $(EQUIV_INPUTS) scripts/swap_cell.py,$(EQUIV_SETTINGS))

# The proof must refuse a copy of the placed netlist with one AND gate made an
# OR gate (exit 1, not equal) before its verdict on the real netlist counts.
$(EQUIV_BAD_DIR)/refused: $(PART_DIR)/equiv_placed.stamp
	rm -f $@
	python3 scripts/swap_cell.py --netlist $(PART_PLACED_NETLIST) --from AND2x2 --to OR2x2 \
	  --out $(EQUIV_BAD_DIR)/netlist.v
	status=0; $(call prove_equal,lsdm_part,$(EQUIV_BAD_DIR)/netlist.v,$(PART_DIR)/stages,$(PART_FILES), \
	  dsp_clk,$(EQUIV_BAD_DIR)/proof) > $(EQUIV_BAD_DIR)/proof.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then tail -n 20 $(EQUIV_BAD_DIR)/proof.log; \
	  echo "equiv-part: the bad case was not refused (exit $$status)"; exit 1; fi; \
	echo "equiv-part: the bad case was refused: $$(tail -n 1 $(EQUIV_BAD_DIR)/proof.log)"
	touch $@

$(PART_DIR)/equiv_placed/passed: $(PART_DIR)/equiv_placed.stamp $(EQUIV_BAD_DIR)/refused
	rm -f $@
	$(call prove_equal,lsdm_part,$(PART_PLACED_NETLIST),$(PART_DIR)/stages,$(PART_FILES),dsp_clk,$(PART_DIR)/equiv_placed)
	touch $@

# =============================================================================
# Checks
# =============================================================================

.PHONY: check-256x64

# The check must refuse the hand-written bad case before its verdict on the
# builds counts.
check-256x64: $(PART_NETLIST) $(TOP_NETLIST)
	status=0; $(CHECK_256X64) tests/cases/no256x64 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check-256x64: the bad case was not refused (exit $$status)"; exit 1; fi
	$(CHECK_256X64) $(wildcard $(PART_DIR)/*.v $(PART_DIR)/*.def $(PART_DIR)/*.def.gz \
	  $(TOP_DIR)/*.v $(TOP_DIR)/*.def $(TOP_DIR)/*.def.gz)

# =============================================================================
# Reset from X
# =============================================================================

# The reset simulation must refuse an RTL copy with one reset taken out, at
# each level, before its verdict on the design counts.
RESET_X     := python3 tests/reset_x/run_reset_x.py --models $(PLATFORM_DIR)/verilog/stdcell --lanes $(LANES)
RESET_X_DIR := $(BUILD)/reset_x

# $(call reset_x_refused,LEVEL)
define reset_x_refused
	mkdir -p $(RESET_X_DIR)
	status=0; $(RESET_X) --level $(1) --rtl --bad-case --work $(RESET_X_DIR)/$(1).bad \
	  > $(RESET_X_DIR)/$(1).bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(RESET_X_DIR)/$(1).bad.log; \
	  echo "reset-x: the bad case of $(1) was not refused (exit $$status)"; exit 1; fi; \
	echo "reset-x: the bad case of $(1) was refused: $$(grep ^FAIL $(RESET_X_DIR)/$(1).bad.log | head -n 1)"
endef

.PHONY: reset-x reset-x-final

reset-x: $(PART_NETLIST) $(TOP_NETLIST)
	$(call reset_x_refused,part)
	$(call reset_x_refused,top)
	$(RESET_X) --level part --rtl --work $(RESET_X_DIR)/part.rtl
	$(RESET_X) --level top --rtl --work $(RESET_X_DIR)/top.rtl
	$(RESET_X) --level part --netlist $(PART_NETLIST) --work $(RESET_X_DIR)/part.synth
	$(RESET_X) --level top --netlist $(TOP_NETLIST) $(PART_NETLIST) --work $(RESET_X_DIR)/top.synth

reset-x-final: $(PART_DIR)/final.v $(TOP_DIR)/final.v
	$(call reset_x_refused,part)
	$(call reset_x_refused,top)
	$(RESET_X) --level part --netlist $(PART_DIR)/final.v --work $(RESET_X_DIR)/part.final
	$(RESET_X) --level top --netlist $(TOP_DIR)/final.v $(PART_DIR)/final.v --work $(RESET_X_DIR)/top.final

# Every bench run of the top from random start states of the RTL. The runs
# must refuse an RTL copy whose spine reset is never driven before their
# verdict on the design counts.
RANDOM_START      := python3 tests/random_start/run_random_start.py --lanes $(LANES) --eco-src $(ECO_SRC)
RANDOM_START_DIR  := $(BUILD)/random_start
RANDOM_START_JOBS ?= 2

.PHONY: random-start
random-start: $(ECO_SRC)/applied
	mkdir -p $(RANDOM_START_DIR)
	status=0; $(RANDOM_START) --bad-case --jobs $(RANDOM_START_JOBS) --work $(RANDOM_START_DIR)/bad \
	  > $(RANDOM_START_DIR)/bad.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then cat $(RANDOM_START_DIR)/bad.log; \
	  echo "random-start: the bad case was not refused (exit $$status)"; exit 1; fi; \
	echo "random-start: the bad case was refused: $$(tail -n 1 $(RANDOM_START_DIR)/bad.log)"
	$(RANDOM_START) --jobs $(RANDOM_START_JOBS) --work $(RANDOM_START_DIR)/design

# =============================================================================
# Model and testbench
# =============================================================================

.PHONY: model bench

# The cases of both lane counts, 3 (releases 1.x) in tests/cases and 4 (the
# derivative) in tests/cases/l4, each read back by the model's checks at its
# own lane count
MODEL_ARGS_3 := --lanes 3
MODEL_ARGS_4 := --lanes 4 --spread-r0 --switch-after 5

model:
	python3 model/gen_cases.py $(MODEL_ARGS_3) --out tests/cases && python3 model/check_model.py --lanes 3 --cases tests/cases
	python3 model/gen_cases.py $(MODEL_ARGS_4) --out tests/cases/l4 && python3 model/check_model.py --lanes 4 --cases tests/cases/l4

# The same cases written under $(BUILD)/model and compared with the committed
# ones, which the benches may read meanwhile. The comparison must refuse two
# different cases before its verdict counts.
MODEL_DIR := $(BUILD)/model

.PHONY: model-check
model-check:
	rm -rf $(MODEL_DIR)
	python3 model/gen_cases.py $(MODEL_ARGS_3) --out $(MODEL_DIR)/l3 && python3 model/check_model.py --lanes 3 --cases $(MODEL_DIR)/l3
	python3 model/gen_cases.py $(MODEL_ARGS_4) --out $(MODEL_DIR)/l4 && python3 model/check_model.py --lanes 4 --cases $(MODEL_DIR)/l4
	if diff -r -q $(MODEL_DIR)/l3/basic $(MODEL_DIR)/l3/smallk > /dev/null; then \
	  echo "model-check: the bad case was not refused"; exit 1; fi
	status=0; \
	for folder in $(MODEL_DIR)/l3/*/; do \
	  diff -r -q $$folder tests/cases/$$(basename $$folder) || status=1; done; \
	for folder in $(MODEL_DIR)/l4/*/; do \
	  diff -r -q $$folder tests/cases/l4/$$(basename $$folder) || status=1; done; \
	if [ $$status -ne 0 ]; then echo "model-check: the committed cases differ from the model's"; exit 1; fi; \
	echo "model-check: $$(ls -d $(MODEL_DIR)/l3/*/ $(MODEL_DIR)/l4/*/ | wc -l) cases equal the model's"

# The locked bench of release 1.1 runs on the design's RTL in a copy under
# $(BUILD)/bench (scripts/bench_copy.py): the files of the lane count's
# design, its cases as the copy's tests/cases, the checks of
# tests/assertions/bound beside the bench's own assertions, and an
# rtl/files.f with the lane define, which the bench's own run_bench.sh reads.
# The designs name the patched copy build/eco/src, which is read from
# ECO_SRC. BENCH_RUNS picks runs by a pattern of their plusargs.
BENCH_RUNS       ?=
BOUND_ASSERTIONS := tests/assertions/bound
DESIGN_SOURCES   := --design $(TOP_DESIGN) --eco-src $(ECO_SRC)
BENCH_COPY       := python3 scripts/bench_copy.py $(DESIGN_SOURCES) --assertions $(BOUND_ASSERTIONS)

bench: $(ECO_SRC)/applied
	$(BENCH_COPY) --work $(BUILD)/bench $(BENCH_RUNS)

# The two fixed latencies, measured inside the partitions, against the
# model's at the lane count
.PHONY: latency
latency:
	tests/latency/run_latency.sh $(if $(LEVEL_SUFFIX),--lanes $(LANES) --build $(abspath $(BUILD))/tb/latency)

# Protocol assertions. Every planted fault must be caught by its own
# assertion before the bench runs with the assertions count, in Verilator as
# the sign-off runs them and then in the simulator. All three parts take the
# lane count's design file, so the release 1.1 bench and its cases, and the
# bench runs in a copy as in make bench.
ASSERTIONS_DIR := $(abspath $(BUILD))/assertions
ASSERTION_JOBS ?= 3

.PHONY: assertions
assertions: $(ECO_SRC)/applied
	python3 tests/assertions/run_faults.py --jobs $(ASSERTION_JOBS) --work $(ASSERTIONS_DIR)/faults $(DESIGN_SOURCES)
	BENCH_JOBS=$(ASSERTION_JOBS) $(BENCH_COPY) --work $(ASSERTIONS_DIR)/bench
	tests/assertions/run_simulator.sh $(ASSERTIONS_DIR)/simulator $(DESIGN_SOURCES)

# Checks of every landing; the last line gives the passed and failed counts
.PHONY: ci
ci:
	scripts/ci.sh

# =============================================================================
# Flat timing
# =============================================================================

# Both levels linked from their netlists, each with its own parasitics, in
# one session for each mode and corner. The check must refuse a dsp_clk made
# too fast, a missing SPEF, a SPEF cut short and a constraint that matches
# nothing before its verdict on the layout counts.
FLAT_DIR          ?= $(BUILD)/flat_timing
FLAT_TIMING       := scripts/flat_timing.sh
FLAT_TOP_INPUTS   ?= --top-netlist $(TOP_DIR)/final.v --top-spef $(TOP_DIR)/final.spef
FLAT_PART_NETLIST ?= $(PART_DIR)/final.v
FLAT_PART_SPEF    ?= $(PART_DIR)/final.spef
FLAT_MODES   := --mode func=constraints/lsdm_top.func.sdc --mode shift=constraints/lsdm_top.shift.sdc
FLAT_CORNERS := --corner slow --corner fast
FLAT_RUN = ROUTER='$(ROUTER)' LAYOUT_THREADS=$(TOOL_THREADS) LAYOUT_RC=$(RC_SETTINGS) \
  LAYOUT_LIBERTY_SLOW='$(LIBERTY_SLOW) $(MACRO_LIBERTY)' \
  LAYOUT_LIBERTY_FAST='$(LIBERTY_FAST) $(MACRO_LIBERTY)' \
  $(FLAT_TIMING) $(FLAT_TOP_INPUTS) --part-netlist $(FLAT_PART_NETLIST)
FLAT_BAD := $(FLAT_DIR)/bad

# $(call flat_refused,NAME,STATUS,ARGUMENTS)
flat_refused = status=0; $(FLAT_RUN) $(3) --out $(FLAT_BAD)/$(1) > $(FLAT_BAD)/$(1).log 2>&1 \
  || status=$$?; \
  if [ $$status -ne $(2) ]; then tail -n 20 $(FLAT_BAD)/$(1).log; \
  echo "flat-timing: the bad case $(1) was not refused (exit $$status)"; exit 1; fi; \
  echo "flat-timing: the bad case $(1) was refused (exit $$status)"

.PHONY: flat-timing flat-timing-estimate

flat-timing: $(TOP_DIR)/final.odb $(PART_DIR)/final.odb $(FLAT_TIMING) flow/flat_timing.tcl
	mkdir -p $(FLAT_BAD)
	sed 's/-period 941 /-period 600 /' constraints/lsdm_top.func.sdc > $(FLAT_BAD)/func_600ps.sdc
	grep -q -- '-period 600 ' $(FLAT_BAD)/func_600ps.sdc
	{ cat constraints/lsdm_top.func.sdc; echo 'set_false_path -from [get_cells no_such_cell]'; } \
	  > $(FLAT_BAD)/func_unread.sdc
	awk '/^\*D_NET/ { nets++ } nets > 18000 { exit } { print }' $(FLAT_PART_SPEF) > $(FLAT_BAD)/part_cut.spef
	rm -f $(FLAT_BAD)/missing.spef
	$(call flat_refused,period,1,--part-spef $(FLAT_PART_SPEF) --mode func=$(FLAT_BAD)/func_600ps.sdc --corner slow)
	$(call flat_refused,spef_missing,2,--part-spef $(FLAT_BAD)/missing.spef $(FLAT_MODES) $(FLAT_CORNERS))
	$(call flat_refused,spef_cut,2,--part-spef $(FLAT_BAD)/part_cut.spef --mode func=constraints/lsdm_top.func.sdc --corner slow)
	$(call flat_refused,unread,2,--part-spef $(FLAT_PART_SPEF) --mode func=$(FLAT_BAD)/func_unread.sdc --corner slow)
	$(FLAT_RUN) --part-spef $(FLAT_PART_SPEF) $(FLAT_MODES) $(FLAT_CORNERS) --out $(FLAT_DIR)/flat

# Before the top is routed, its nets are estimated from the placement of its
# clock tree stage. The figures are for development and never for sign-off.
flat-timing-estimate: $(TOP_DIR)/7_cts.odb $(PART_DIR)/final.odb $(FLAT_TIMING) flow/flat_timing.tcl
	$(FLAT_RUN) --estimate-top-from $(TOP_DIR)/7_cts.odb --part-spef $(FLAT_PART_SPEF) \
	  $(FLAT_MODES) $(FLAT_CORNERS) --out $(FLAT_DIR)/estimate

# =============================================================================
# Sign-off
# =============================================================================

.PHONY: early-part early-top signoff signoff-part signoff-top

# Constraints and taps of each level before routing: the partition on its
# globally placed DEF, the top on its netlist
early-part: $(PART_DIR)/4_global_place.checked
	signoff run signoff/$(PART_LEVEL).toml -j $(TOOL_THREADS) -D build=$(BUILD) \
	  --early $(PART_DIR)/4_global_place.def --out $(BUILD)/signoff/$(PART_LEVEL).early

early-top: $(TOP_NETLIST)
	signoff run signoff/$(TOP_LEVEL).toml -j $(TOOL_THREADS) -D build=$(BUILD) \
	  --early $(TOP_NETLIST) --out $(BUILD)/signoff/$(TOP_LEVEL).early

# The whole sign-off of each level, the partition first. The layout make file
# gives the rules for the final database, GDS and views of each level. The
# command's job count leaves the layout's thread count, and so its results,
# unchanged.
SIGNOFF_JOBS ?= $(TOOL_THREADS)
SIGNOFF_FLAGS ?=
PART_FINAL ?= $(PART_DIR)/final.def $(PART_DIR)/final.gds $(PART_DIR)/lsdm_part.lef
TOP_FINAL  ?= $(TOP_DIR)/final.def $(TOP_DIR)/final.gds \
  $(foreach corner,slow typical fast,$(PART_DIR)/lsdm_part.$(corner).lib)

signoff-part: $(PART_NETLIST) $(PART_FINAL)
	signoff run signoff/$(PART_LEVEL).toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/$(PART_LEVEL)

signoff-top: $(TOP_NETLIST) $(TOP_FINAL)
	signoff run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_FLAGS) \
	  --out $(BUILD)/signoff/$(TOP_LEVEL)

# =============================================================================
# Targets that the sign-off command does not measure
# =============================================================================

.PHONY: ir-split slvt-share

# Each check must refuse its hand-written bad case before its verdict on the
# layout counts.
# $(call refused_case,NAME,COMMAND)
refused_case = status=0; $(2) > $(BUILD)/$(1).bad.log 2>&1 || status=$$?; \
  if [ $$status -ne 1 ]; then cat $(BUILD)/$(1).bad.log; \
  echo "$(1): the bad case was not refused (exit $$status)"; exit 1; fi; \
  echo "$(1): the bad case was refused: $$(grep -m 1 -e FAIL -e OVER $(BUILD)/$(1).bad.log)"

# Static IR drop of both levels against their shares of the block's 3%
IR_SPLIT := python3 scripts/check_ir_split.py
ir-split:
	$(call refused_case,ir-split,$(IR_SPLIT) \
	  --level $(PART_LEVEL) signoff/$(PART_LEVEL).limits.toml $(BUILD)/signoff/$(PART_LEVEL)/report.json \
	  --level $(TOP_LEVEL) signoff/$(TOP_LEVEL).limits.toml tests/cases/ir_split_bad/lsdm_top.report.json)
	$(IR_SPLIT) --level $(PART_LEVEL) signoff/$(PART_LEVEL).limits.toml $(BUILD)/signoff/$(PART_LEVEL)/report.json \
	  --level $(TOP_LEVEL) signoff/$(TOP_LEVEL).limits.toml $(BUILD)/signoff/$(TOP_LEVEL)/report.json

# SLVT share of the final netlists, the partition counted once a copy
SLVT_SHARE := python3 scripts/check_slvt.py
slvt-share: $(PART_DIR)/final.v $(TOP_DIR)/final.v
	$(call refused_case,slvt-share,$(SLVT_SHARE) tests/cases/slvt_bad/netlist.v)
	$(SLVT_SHARE) $(PART_DIR)/final.v:8 $(TOP_DIR)/final.v

# make signoff runs the command at every level and every own check, and
# fails at the end if any of them failed. The own checks read only the built
# layouts, so they run beside the sign-off of both levels, and the IR split,
# which reads the reports, comes last. SIGNOFF_FLAGS=--release gives the
# release run.
OWN_CHECKS := check-floorplan check-256x64 slvt-share scan-check-part scan-check-top scan-chains \
  reset-x-final random-start flat-timing clock-slew latency views-check pin-order \
  $(if $(LEVEL_SUFFIX),,part-frozen)

# The own checks share no output, so OWN_JOBS of them may run at once.
OWN_JOBS ?= 1

# The partition's sign-off runs in the background once its layout is built,
# while the top is built and the own checks run in make, so that no two make
# calls evaluate the content stamps at once. The top's sign-off starts only
# when the partition's has ended, because its levels check needs the
# partition's run to have passed on the same GDS, and its power and IR
# checks take each partition's power from that run. A dry run (make -n) still
# runs this recipe for its make calls, so it only prints the sign-off
# commands.
SIGNOFF_LOGS := $(BUILD)/signoff/logs
DRY_RUN      := $(findstring n,$(firstword -$(MAKEFLAGS)))
signoff_command = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) $(SIGNOFF_FLAGS) \
  --out $(BUILD)/signoff/$(1)
signoff_run = $(if $(DRY_RUN),echo '$(signoff_command)',$(signoff_command) > $(SIGNOFF_LOGS)/$(1).log 2>&1)

# At three lanes the four-lane block is signed off by a make call of its own
# in $(BUILD)/l4, which runs beside from the start, once the patched bench
# that both read is made. Its log is shown at the end.
SIGNOFF_FOUR_LANES = $(if $(LEVEL_SUFFIX),, \
  $(MAKE) eco-src || status=1; \
  $(if $(DRY_RUN),echo '$(MAKE) LANES=4 BUILD=$(BUILD)/l4 ECO_SRC_READY=1 signoff', \
    $(MAKE) LANES=4 BUILD=$(BUILD)/l4 ECO_SRC_READY=1 signoff > $(SIGNOFF_LOGS)/four_lanes.log 2>&1) \
    & four_lanes=$$!;)
SIGNOFF_FOUR_LANES_END = $(if $(LEVEL_SUFFIX),, \
  wait $$four_lanes || status=1; \
  echo "---- four lanes, $(SIGNOFF_LOGS)/four_lanes.log"; \
  $(if $(DRY_RUN),,tail -n 60 $(SIGNOFF_LOGS)/four_lanes.log;))

signoff:
	status=0; \
	mkdir -p $(SIGNOFF_LOGS); \
	$(SIGNOFF_FOUR_LANES) \
	$(MAKE) $(PART_NETLIST) $(PART_FINAL) || status=1; \
	$(call signoff_run,$(PART_LEVEL)) & part=$$!; \
	$(MAKE) $(TOP_NETLIST) $(TOP_FINAL) views || status=1; \
	$(MAKE) -k -j $(OWN_JOBS) $(OWN_CHECKS) || status=1; \
	wait $$part || status=1; \
	cat $(SIGNOFF_LOGS)/$(PART_LEVEL).log; \
	$(call signoff_run,$(TOP_LEVEL)) & top=$$!; \
	$(if $(LEVEL_SUFFIX),$(MAKE) assertions || status=1;) \
	wait $$top || status=1; \
	cat $(SIGNOFF_LOGS)/$(TOP_LEVEL).log; \
	$(MAKE) -k ir-split || status=1; \
	$(SIGNOFF_FOUR_LANES_END) \
	exit $$status
