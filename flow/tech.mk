# -----------------------------------------------------------------------------
# tech.mk    ASAP7 kit, cell libraries and SRAM macros
# -----------------------------------------------------------------------------

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set; it must point at the installed flow with the asap7 platform)
endif

# =============================================================================
# Kit
# =============================================================================

PLATFORM     := asap7
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
RC_SETTINGS  := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules

# Threshold flavours: Liberty name, LEF and GDS tag
VT_NAMES     := RVT LVT SLVT
VT_TAGS      := R L SL
SLVT_SHARE_MAX := 0.35

CELL_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS  := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# Cell Liberty of one corner (SS, TT or FF) for every flavour in use
cell_liberty = $(foreach vt,$(VT_NAMES), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

LIBERTY_SLOW    := $(strip $(call cell_liberty,SS))
LIBERTY_TYPICAL := $(strip $(call cell_liberty,TT))
LIBERTY_FAST    := $(strip $(call cell_liberty,FF))

# Cells kept out of synthesis and repair
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
TIE_LOW        := TIELOx1_ASAP7_75t_R L
TIE_HIGH       := TIEHIx1_ASAP7_75t_R H
PORT_DRIVER    := BUFx2_ASAP7_75t_R

# =============================================================================
# SRAM macros
# =============================================================================

# The release is every fakeram view that the kit installs, less the withdrawn
# 256x64 shape. A macro of the design must be in the release.
WITHDRAWN_SHAPE := 256x64
MACRO_RELEASE := $(filter-out %_$(WITHDRAWN_SHAPE), \
  $(basename $(notdir $(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef))))
MACRO_RELEASE := $(sort $(foreach name,$(MACRO_RELEASE), \
  $(if $(wildcard $(LIB_DIR)/$(name).lib),$(name))))

MACROS := fakeram7_256x32 fakeram7_128x64

ifneq ($(filter-out $(MACRO_RELEASE),$(MACROS)),)
$(error macros outside the release: $(filter-out $(MACRO_RELEASE),$(MACROS)))
endif

MACRO_LEFS    := $(foreach name,$(MACROS),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LIBERTY := $(foreach name,$(MACROS),$(LIB_DIR)/$(name).lib)
MACRO_MODELS  := $(foreach name,$(MACROS),rtl/macros/$(name).sv)

# =============================================================================
# Kit check
# =============================================================================

KIT_FILES := $(TECH_LEF) $(RC_SETTINGS) $(RCX_RULES) $(CELL_LEFS) $(CELL_GDS) $(LIBERTY_SLOW) \
  $(LIBERTY_TYPICAL) $(LIBERTY_FAST) $(MACRO_LEFS) $(MACRO_LIBERTY)

ifneq ($(filter-out $(wildcard $(KIT_FILES)),$(KIT_FILES)),)
$(error kit files missing: $(filter-out $(wildcard $(KIT_FILES)),$(KIT_FILES)))
endif
