# TOOL COMMANDS
SYNTH    := gatesyn
PNR      := laypnr
EQUIV    := eqcheck
OPENROAD := openroad
PYTHON   := python3

# THREADS
SYNTH_THREADS := 8
PNR_THREADS   := 8
EQUIV_THREADS := 8
PIN_CPUS      ?= 0-7
PINNED        := taskset -c $(PIN_CPUS)

# KIT
PDK_ROOT   ?= /opt/pdk
FLOW_HOME  ?= /opt/orfs/flow
KIT_REF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_DIR   := $(KIT_REF)/sg13g2_sram
# The sign-off checks read the flow platform's views, whose via rules differ from the kit's, so the
# layout uses the same ones. Macros the platform lacks come from the kit.
PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF   := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF   := $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_LIB   := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS     := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
view        = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2)) $(SRAM_DIR)/$(1)/$(2))
MACRO_LEF  := $(foreach m,$(MACROS),$(call view,lef,$(m).lef))
MACRO_LIB  := $(foreach m,$(MACROS),$(call view,lib,$(m)_slow_1p08V_125C.lib))
RC_SCRIPT  := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
SIGNOFF_DIR := /opt/signoff

# RUNS
RUN_SYNTH = $(PINNED) $(SYNTH) tools/synth.tcl
# Cell counts by unit, from a second build that keeps every module.
RUN_UNIT_COUNTS = $(PINNED) $(SYNTH) tools/unit_counts.tcl
# Layout: one script a stage, settings and paths passed in the environment.
RUN_PNR   = $(PINNED) $(PNR) -threads $(PNR_THREADS) -exit -no_init
LAYOUT_HOOKS := tools/layout_hooks.tcl
RUN_VIEW  = QT_QPA_PLATFORM=offscreen $(PINNED) $(OPENROAD) -threads $(PNR_THREADS) -exit -no_init -no_splash
RUN_EQUIV = $(PINNED) tools/equiv.sh

export LAYOUT_HOOKS TECH_LEF CELL_LEF CELL_LIB MACRO_LEF MACRO_LIB RC_SCRIPT SIGNOFF_DIR
export SYNTH SYNTH_THREADS EQUIV EQUIV_THREADS

# SIMULATION
# Gate-level runs take the kit's cell models and the SRAMs' functional models, with specify blocks off.
SIM         := poppy
SIM_THREADS := 2
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(foreach m,$(MACROS),$(SRAM_DIR)/verilog/$(m).v) \
               $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
RUN_SIM      = $(PINNED) tools/sim.sh
export SIM SIM_THREADS CELL_MODELS SRAM_MODELS
