# -----------------------------------------------------------------------------
# clock_slew.mk    Clock tree slew of both final layouts
# -----------------------------------------------------------------------------

CLOCK_SLEW     := scripts/clock_slew.sh
CLOCK_SLEW_DIR ?= $(BUILD)/clock_slew
CLOCK_SLEW_BAD := $(CLOCK_SLEW_DIR)/bad

CLOCK_SLEW_RUN = ROUTER='$(ROUTER)' LAYOUT_THREADS=$(TOOL_THREADS) \
  LAYOUT_LIBERTY_SLOW='$(LIBERTY_SLOW) $(MACRO_LIBERTY)' \
  LAYOUT_LIBERTY_TYPICAL='$(LIBERTY_TYPICAL) $(MACRO_LIBERTY)' \
  LAYOUT_LIBERTY_FAST='$(LIBERTY_FAST) $(MACRO_LIBERTY)' \
  $(CLOCK_SLEW)

CLOCK_SLEW_CORNERS := --corner slow --corner typical --corner fast
PART_SLEW_LAYOUT   := --level lsdm_part --db $(PART_DIR)/final.odb --spef $(PART_DIR)/final.spef
PART_SLEW_MODES    := --mode func=constraints/lsdm_part.func.sdc --mode shift=constraints/lsdm_part.shift.sdc
TOP_SLEW_LAYOUT    := --level lsdm_top --netlist $(TOP_DIR)/final.v --spef $(TOP_DIR)/final.spef \
  --part-netlist $(PART_DIR)/final.v --part-spef $(PART_DIR)/final.spef
TOP_SLEW_MODES     := --mode func=constraints/lsdm_top.func.sdc --mode shift=constraints/lsdm_top.shift.sdc

# The weakened copy of the partition swaps the strongest buffer of its tree
# for the port driver.
CLOCK_SLEW_STRONG := BUFx12_ASAP7_75t_R
CLOCK_SLEW_WEAK   := $(PORT_DRIVER)
CLOCK_SLEW_SWAP_ENV = $(call part_view_env,slow) LAYOUT_SWAP_FROM=$(CLOCK_SLEW_STRONG) \
  LAYOUT_SWAP_TO=$(CLOCK_SLEW_WEAK) LAYOUT_SWAP_DB=$(CLOCK_SLEW_BAD)/weak_buffer.odb

# $(call slew_refused,NAME,STATUS,ARGUMENTS)
slew_refused = status=0; $(CLOCK_SLEW_RUN) $(3) --out $(CLOCK_SLEW_BAD)/$(1) > $(CLOCK_SLEW_BAD)/$(1).log 2>&1 \
  || status=$$?; \
  if [ $$status -ne $(2) ]; then tail -n 20 $(CLOCK_SLEW_BAD)/$(1).log; \
  echo "clock-slew: the bad case $(1) was not refused (exit $$status)"; exit 1; fi; \
  echo "clock-slew: the bad case $(1) was refused (exit $$status): \
  $$(grep -m 1 -e 'FAIL [^,]' -e 'no clock path' $(CLOCK_SLEW_BAD)/$(1).log)"

.PHONY: clock-slew

# The check must refuse a limit below the measured slews, a weakened clock
# buffer and constraints without a limit before its verdict on the layout
# counts. Both levels are judged, and the worse exit stands.
clock-slew: $(PART_DIR)/final.odb $(PART_DIR)/final.v $(PART_DIR)/final.spef $(TOP_DIR)/final.v \
  $(TOP_DIR)/final.spef $(CLOCK_SLEW) flow/clock_slew.tcl flow/clock_buffer_swap.tcl
	mkdir -p $(CLOCK_SLEW_BAD)
	sed -E 's/^(set_max_transition -clock_path )[0-9.]+ /\140 /' constraints/lsdm_part.func.sdc \
	  > $(CLOCK_SLEW_BAD)/func_40ps.sdc
	grep -q -- '-clock_path 40 ' $(CLOCK_SLEW_BAD)/func_40ps.sdc
	grep -v '^set_max_transition' constraints/lsdm_part.func.sdc > $(CLOCK_SLEW_BAD)/func_no_limit.sdc
	$(call run_stage,$(CLOCK_SLEW_SWAP_ENV),flow/clock_buffer_swap.tcl,$(CLOCK_SLEW_BAD)/weak_buffer.swap.log)
	grep '^Clock buffer swap:' $(CLOCK_SLEW_BAD)/weak_buffer.swap.log
	$(call slew_refused,limit_40ps,1,$(PART_SLEW_LAYOUT) --mode func=$(CLOCK_SLEW_BAD)/func_40ps.sdc --corner slow)
	$(call slew_refused,weak_buffer,1,--level lsdm_part --db $(CLOCK_SLEW_BAD)/weak_buffer.odb \
	  --spef $(PART_DIR)/final.spef --mode func=constraints/lsdm_part.func.sdc --corner slow)
	$(call slew_refused,no_limit,2,$(PART_SLEW_LAYOUT) --mode func=$(CLOCK_SLEW_BAD)/func_no_limit.sdc --corner slow)
	status=0; \
	$(CLOCK_SLEW_RUN) $(PART_SLEW_LAYOUT) $(PART_SLEW_MODES) $(CLOCK_SLEW_CORNERS) \
	  --out $(CLOCK_SLEW_DIR)/lsdm_part || status=$$?; \
	$(CLOCK_SLEW_RUN) $(TOP_SLEW_LAYOUT) $(TOP_SLEW_MODES) $(CLOCK_SLEW_CORNERS) \
	  --out $(CLOCK_SLEW_DIR)/lsdm_top || status=$$(( $$? > status ? $$? : status )); \
	cat $(CLOCK_SLEW_DIR)/lsdm_part/summary.txt $(CLOCK_SLEW_DIR)/lsdm_top/summary.txt \
	  > $(CLOCK_SLEW_DIR)/summary.txt 2>/dev/null || status=2; \
	exit $$status
