PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = tdr_slice
export DESIGN_NICKNAME = tdr_slice

# SOURCES
# Every RTL file except the top-level units, which the slice never instantiates.
TOP_ONLY = tdr_top.sv tdr_alloc%.sv tdr_xbar%.sv
export VERILOG_FILES = $(filter-out $(addprefix $(PROJECT_ROOT)/rtl/,$(TOP_ONLY)), \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tdr_slice.func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
SRAM_MASTERS = fakeram_256x128 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# THRESHOLD VOLTAGES
# LVT is named first, so it gives the flops, ties and clock buffers. RVT is loaded for the
# clock gate that the RTL instantiates and for the port driver of the SDC, and is otherwise
# barred. SLVT is barred in synthesis and left to timing repair after the clock tree, which
# must keep it under a quarter of the cells.
export ASAP7_USE_VT = LVT SLVT RVT

# SYNTHESIS
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176
export SYNTH_HIERARCHICAL = 0

# The stock adder map (FAx1, HAxp5) gives slow arithmetic on ASAP7 at this size, so adders
# go to ABC's speed script with the rest, and Yosys's generic ABC pass ahead of it is skipped.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# DFFHQx4 has no scan twin, so it is barred and the flops map to DFFHQNx1, whose twin is
# SDFHx1. The platform assigns DONT_USE_CELLS itself, so the flow's Makefile passes this
# list on make's command line.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
                 *_ASAP7_75t_R *_ASAP7_75t_SL
