PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = tdr_top
export DESIGN_NICKNAME = tdr_top

# SOURCES
# The slice is a black box here, but slang still elaborates every module below it, so the
# whole RTL and the SRAM views are read.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tdr_top.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = tdr_slice
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/tdr_top/synth_blackbox.tcl

SRAM_MASTERS = fakeram_256x128 fakeram7_128x64
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# THRESHOLD VOLTAGES
# LVT gives the flops, ties and clock buffers, and ABC may use SLVT where it is faster. RVT is
# loaded only for the clock gate that the RTL instantiates.
export ASAP7_USE_VT = LVT SLVT RVT

# SYNTHESIS
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# DFFHQx4 has no scan twin, so the flops map to DFFHQNx1. The platform assigns
# DONT_USE_CELLS itself, so the Makefile passes this list on make's command line.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R
