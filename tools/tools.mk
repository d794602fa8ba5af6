# -----------------------------------------------------------------------------
# tools.mk    Commands of synthesis, layout, simulation and equivalence
# -----------------------------------------------------------------------------

TOOL_THREADS ?= 4

# =============================================================================
# Synthesis
# =============================================================================

SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_VERSION  := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
SIGNOFF_SDC_DIR := /opt/signoff

# $(call synthesize,TOP,OUT,FILES,SDC,BOXES,BOX_LIBERTY)
# Writes OUT/synth.v, its reports and OUT/stages for the equivalence checker.
synthesize = $(SYNTH) --run-record $(2)/synth.run.json $(SYNTH_SCRIPT) \
  top '$(1)' \
  out '$(2)' \
  files '$(strip $(3))' \
  defines '$(SYNTH_DEFINES)' \
  sdc '$(strip $(4))' \
  sdc_dir '$(SIGNOFF_SDC_DIR)' \
  boxes '$(strip $(5))' \
  box_liberty '$(strip $(6))' \
  liberty '$(LIBERTY_SLOW)' \
  macro_liberty '$(MACRO_LIBERTY)' \
  lefs '$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
  rc '$(RC_SETTINGS)' \
  dont_use '$(DONT_USE_CELLS)' \
  slvt_share_max '$(SLVT_SHARE_MAX)' \
  threads '$(TOOL_THREADS)' \
  > $(2)/synth.log 2>&1 || { tail -n 30 $(2)/synth.log; false; }

# =============================================================================
# Layout
# =============================================================================

ROUTER_EXE     := laypnr
ROUTER_VERSION := $(shell $(ROUTER_EXE) --version 2>/dev/null | head -n 1)
ROUTER         := $(ROUTER_EXE) -no_init -no_splash -threads $(TOOL_THREADS) -exit

# =============================================================================
# Simulation
# =============================================================================

SIMULATOR         := poppy sim --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS)
SIMULATOR_VERSION := $(shell poppy --version 2>/dev/null | head -n 1)
export SIMULATOR

# Random start of every register and memory below one module, in two states.
# The runs fill in {seed} and {module}.
SIMULATOR_RANDOM_START := --two-state=random:{seed} --two-state-module {module}
export SIMULATOR_RANDOM_START

# =============================================================================
# Equivalence
# =============================================================================

EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)

# $(call prove_equal,TOP,NETLIST,STAGES,FILES,CLOCKS,OUT)
prove_equal = tools/equiv.sh \
  --top '$(1)' \
  --netlist '$(2)' \
  --stages '$(3)' \
  --files '$(strip $(4))' \
  --clocks '$(strip $(5))' \
  --liberty '$(LIBERTY_SLOW) $(MACRO_LIBERTY)' \
  --threads '$(TOOL_THREADS)' \
  --out '$(6)'

TOOL_VERSIONS := $(SYNTH_VERSION) | $(ROUTER_VERSION) | $(SIMULATOR_VERSION) | $(EQUIV_VERSION)
