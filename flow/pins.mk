# -----------------------------------------------------------------------------
# pins.mk    Pin order of both levels and its tables
# -----------------------------------------------------------------------------

PIN_ORDER     := python3 scripts/pin_order.py
PIN_ORDER_BAD := tests/cases/pin_order_bad
PIN_ORDER_OUT := $(BUILD)/pin_order_bad
PIN_ORDER_DOC := doc/pin_order$(LEVEL_SUFFIX).rst

PART_ABSTRACT ?= $(PART_DIR)/lsdm_part.lef
TOP_VIEWS    ?= $(BUILD)/views/lsdm_top
TOP_ABSTRACT ?= $(TOP_VIEWS)/lsdm_top.lef
TOP_PINS     := $(TOP_VIEWS)/lsdm_top.pins.csv
PART_PINS    := $(PART_DIR)/lsdm_part.pins.csv

# Run whose build the committed tables describe
PIN_ORDER_RUN ?= cut_request

# The tables are numbered under the section of the integration notes that
# includes them, 2 at three lanes and 10 at four lanes.
PIN_ORDER_SECTION ?= $(if $(LEVEL_SUFFIX),10,2)

PIN_ORDER_LEVELS = --level lsdm_top $(TOP_DIR)/final.def $(TOP_ABSTRACT) $(TOP_DIR)/final.v $(TOP_PINS) \
  --level lsdm_part $(PART_DIR)/final.def $(PART_ABSTRACT) $(PART_DIR)/final.v $(PART_PINS)

# $(call pin_case,DEF,LEF,ORDER)
pin_case = --level lsdm_top $(PIN_ORDER_BAD)/$(1) $(PIN_ORDER_BAD)/$(2) $(PIN_ORDER_BAD)/lsdm_top.v $(3)

# A refused case must exit 1 with a FAIL line and write no pin order.
# $(call pin_order_refused,NAME,ARGUMENTS)
pin_order_refused = rm -f $(PIN_ORDER_OUT)/$(1).pins.csv; status=0; \
  $(PIN_ORDER) $(2) > $(PIN_ORDER_OUT)/$(1).log 2>&1 || status=$$?; \
  if [ $$status -ne 1 ] || ! grep -q ^FAIL $(PIN_ORDER_OUT)/$(1).log || [ -e $(PIN_ORDER_OUT)/$(1).pins.csv ]; then \
  cat $(PIN_ORDER_OUT)/$(1).log; echo "pin-order: the bad case $(1) was not refused (exit $$status)"; exit 1; fi; \
  echo "pin-order: the bad case $(1) was refused: $$(grep -m 1 ^FAIL $(PIN_ORDER_OUT)/$(1).log)"

.PHONY: pin-order

# The small case must pass as written, and each bad case, which differs from
# it in one pin, must be refused before the builds are judged. The routed
# DEF, netlists and abstracts are read as they stand, so the levels and the
# top's abstract must be built first.
pin-order: scripts/pin_order.py
	mkdir -p $(PIN_ORDER_OUT)
	$(PIN_ORDER) $(call pin_case,lsdm_top.def,lsdm_top.lef,$(PIN_ORDER_OUT)/small.pins.csv) \
	  > $(PIN_ORDER_OUT)/small.log 2>&1 || { cat $(PIN_ORDER_OUT)/small.log; false; }
	$(PIN_ORDER) --check $(call pin_case,lsdm_top.def,lsdm_top.lef,$(PIN_ORDER_OUT)/small.pins.csv) \
	  >> $(PIN_ORDER_OUT)/small.log 2>&1 || { cat $(PIN_ORDER_OUT)/small.log; false; }
	$(call pin_order_refused,pin_missing,$(call pin_case,pin_missing.def,lsdm_top.lef,$(PIN_ORDER_OUT)/pin_missing.pins.csv))
	$(call pin_order_refused,pin_moved,$(call pin_case,lsdm_top.def,pin_moved.lef,$(PIN_ORDER_OUT)/pin_moved.pins.csv))
	$(call pin_order_refused,pin_layer,$(call pin_case,lsdm_top.def,pin_layer.lef,$(PIN_ORDER_OUT)/pin_layer.pins.csv))
	$(call pin_order_refused,pin_edge,$(call pin_case,pin_edge.def,pin_edge.lef,$(PIN_ORDER_OUT)/pin_edge.pins.csv))
	$(call pin_order_refused,order_swapped,--check $(call pin_case,lsdm_top.def,lsdm_top.lef,$(PIN_ORDER_BAD)/order_swapped.csv))
	$(PIN_ORDER) $(PIN_ORDER_LEVELS) --rst $(PIN_ORDER_DOC) --section $(PIN_ORDER_SECTION) --run $(PIN_ORDER_RUN)
	$(PIN_ORDER) --check $(PIN_ORDER_LEVELS)
