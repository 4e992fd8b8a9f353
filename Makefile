SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := check

SLICE := $(MAKE) --no-print-directory -f flow/tdr_slice/Makefile
TOP := $(MAKE) --no-print-directory -f flow/tdr_top/Makefile
SLICE_OUT := build/flow/tdr_slice
TOP_OUT := build/flow/tdr_top
OPENROAD := openroad -exit -no_init -threads 4

.PHONY: check model-tests designs bench mutants coverage place-slice place-top early \
        floorplan-check floorplan-check-fault top-check top-check-fault scan-check four-state \
        four-state-fault model clean

# CI
check: model-tests designs four-state four-state-fault bench mutants place-slice early floorplan-check \
       floorplan-check-fault

model-tests:
	python3 -m pytest -q tests/model

# The design files follow the RTL and bench lists, so CI fails when they drift.
designs:
	python3 scripts/design_json.py
	git diff --exit-code designs

# FUNCTION
bench:
	signoff run signoff/tdr_slice.toml --only lock,design,bench
	signoff run signoff/tdr_top.toml --only lock,design,bench

mutants:
	signoff run signoff/tdr_top.toml --only mutants

coverage:
	signoff run signoff/tdr_top.toml --only coverage

# Protocol models run outside CI (rumur)
model:
	$(MAKE) -C model/murphi model

# FLOW
place-slice:
	$(SLICE) place

place-top: place-slice
	$(TOP) place

early: place-slice
	signoff run signoff/tdr_slice.toml --early $(SLICE_OUT)/5_place.odb
	$(TOP) synth
	signoff run signoff/tdr_top.toml --early $(TOP_OUT)/1_synth.v

# FLOORPLAN RULES
floorplan-check: place-slice
	FLOORPLAN_START=$(SLICE_OUT)/3_floorplan.odb FLOORPLAN_ODB=$(SLICE_OUT)/5_place.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The check must refuse a slice whose staging SRAM is turned.
floorplan-check-fault: place-slice
	FLOORPLAN_ODB=$(SLICE_OUT)/5_place.odb FAULT_ODB=$(SLICE_OUT)/fault.odb \
	  $(OPENROAD) tests/floorplan_fault.tcl
	if FLOORPLAN_START=$(SLICE_OUT)/3_floorplan.odb FLOORPLAN_ODB=$(SLICE_OUT)/fault.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "floorplan check passed a turned staging SRAM"; exit 1; \
	fi

top-check: place-top
	TOP_ODB=$(TOP_OUT)/4_place.odb $(OPENROAD) scripts/check_top.tcl

# The check must refuse a top whose slice 2 has lost its mirror.
top-check-fault: place-top
	mkdir -p build/top_check
	TOP_ODB=$(TOP_OUT)/4_place.odb FAULT_ODB=build/top_check/fault.odb $(OPENROAD) tests/top_fault.tcl
	if TOP_ODB=build/top_check/fault.odb $(OPENROAD) scripts/check_top.tcl; then \
	  echo "top check passed an unmirrored upper slice"; exit 1; \
	fi

# SCAN SHIFT
# A shift through every chain of the placed slice; about four minutes, so outside CI.
scan-check: place-slice
	NETLIST_ODB=$(SLICE_OUT)/5_place.odb NETLIST_V=$(SLICE_OUT)/5_place.v $(OPENROAD) scripts/write_netlist.tcl
	python3 tests/scan_shift.py $(SLICE_OUT)/5_place.v --top tdr_slice --work build/scan_check

# FOUR-STATE RESET
four-state:
	python3 tests/four_state.py --work build/four_state

# The check must refuse a copy of the RTL whose egress side misses the core reset.
four-state-fault:
	if python3 tests/four_state.py --fault --work build/four_state/fault; then \
	  echo "four-state check passed an egress side without reset"; exit 1; \
	fi

clean:
	rm -rf build/flow build/signoff
