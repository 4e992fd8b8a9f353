SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := check

SLICE := $(MAKE) --no-print-directory -f flow/tdr_slice/Makefile
TOP := $(MAKE) --no-print-directory -f flow/tdr_top/Makefile
SLICE_OUT := build/flow/tdr_slice
TOP_OUT := build/flow/tdr_top
OPENROAD := openroad -exit -no_init -threads 4

.PHONY: check model-tests flow-script-tests designs bench bench-slice bench-top mutants coverage latency-fault cq-last-proof place-slice \
        place-top synth-top early early-slice early-top \
        floorplan-check floorplan-check-fault top-check top-check-fault scan-check four-state \
        slice-clock-check slice-clock-check-fault route-check-fault \
        four-state-fault model final-slice final-top signoff floorplan-check-final top-check-final scan-check-final scan-check-top-fault flat-timing flat-timing-fault bumps clean \
        kit kit-fault eco-frozen eco-slice eco-top flat-timing-eco banned-check banned-check-fault port-delay-check port-delay-check-fault

# CI
# The function checks and the slice flow share nothing but the sources, so CI runs them side by
# side (make -j). Every sign-off run here gets a folder of its own, because a run empties its
# folder first and refuses one that another run holds.
check: model-tests flow-script-tests designs four-state four-state-fault bench cq-stall mutants coverage place-slice early \
       floorplan-check floorplan-check-fault

model-tests:
	python3 -m pytest -q tests/model

# The flow's own Python scripts on small inputs, a bad one among them.
flow-script-tests:
	python3 -m pytest -q tests/flow

# The design files follow the RTL and bench lists, so CI fails when they drift.
designs:
	python3 scripts/design_json.py
	git diff --exit-code designs

# FUNCTION
bench: bench-slice bench-top

bench-slice:
	signoff run signoff/tdr_slice.toml --only lock,design,bench --out build/signoff/tdr_slice.bench

bench-top:
	signoff run signoff/tdr_top.toml --only lock,design,bench --out build/signoff/tdr_top.bench

mutants:
	signoff run signoff/tdr_top.toml --only mutants --out build/signoff/tdr_top.mutants

coverage:
	signoff run signoff/tdr_top.toml --only coverage --out build/signoff/tdr_top.coverage

# The bench must refuse a copy of the RTL whose first grant comes a cycle late. It builds the
# bench twice in Verilator (about a minute on four cores), so it runs outside CI.
latency-fault:
	python3 tests/latency_fault.py --work build/latency_fault

# The top's mutant 31 changes cq_last only while cq_valid is low. The proof runs SymbiYosys on a
# copy of the candidate store, and must also refuse the claim that the two never differ.
cq-last-proof:
	python3 tests/cq_last_proof.py --work build/cq_last_proof

# Protocol models run outside CI (rumur)
model:
	$(MAKE) -C model/murphi model

# FLOW
place-slice:
	$(SLICE) place

# The top's views come from the routed slice.
final-slice:
	$(SLICE) final

place-top: final-slice
	$(TOP) place

final-top: final-slice
	$(TOP) final

early: early-slice early-top

early-slice: place-slice
	signoff run signoff/tdr_slice.toml --early $(SLICE_OUT)/5_place.odb

# The top's synthesis takes the slice as a black box, so it runs beside the slice flow.
synth-top:
	$(TOP) synth

early-top: synth-top
	signoff run signoff/tdr_top.toml --early $(TOP_OUT)/1_synth.v

# FLOORPLAN RULES
floorplan-check: place-slice
	FLOORPLAN_START=$(SLICE_OUT)/3_floorplan.odb FLOORPLAN_ODB=$(SLICE_OUT)/5_place.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The check must refuse a slice with a turned staging SRAM, an SLVT share over 25% or a
# floorplan off its utilization, each on its own rule.
FLOORPLAN_FAULTS := orientation slvt utilization

floorplan-check-fault: place-slice
	status=0; \
	for fault in $(FLOORPLAN_FAULTS); do \
	  case $$fault in \
	    orientation) rule="staging is MY" ;; \
	    slvt) rule="SLVT share" ;; \
	    utilization) rule="floorplan utilization" ;; \
	  esac; \
	  start=$(SLICE_OUT)/3_floorplan.odb; \
	  placed=$(SLICE_OUT)/5_place.odb; \
	  copy=$(SLICE_OUT)/fault_$$fault.odb; \
	  log=$(SLICE_OUT)/fault_$$fault.log; \
	  FAULT=$$fault FLOORPLAN_START=$$start FLOORPLAN_ODB=$$placed FAULT_ODB=$$copy \
	    $(OPENROAD) tests/floorplan_fault.tcl > $$log 2>&1 || { cat $$log; exit 1; }; \
	  if [ $$fault = utilization ]; then start=$$copy; else placed=$$copy; fi; \
	  if FLOORPLAN_START=$$start FLOORPLAN_ODB=$$placed $(OPENROAD) scripts/check_floorplan.tcl >> $$log 2>&1; then \
	    echo "$$fault: floorplan check passed it"; status=1; \
	  elif grep -q "^FAIL  $$rule" $$log; then \
	    sed -n "s/^FAIL  /$$fault: refused by /p" $$log; \
	  else \
	    tail -n 20 $$log; echo "$$fault: floorplan check failed without refusing \"$$rule\""; status=1; \
	  fi; \
	done; \
	exit $$status

top-check: place-top
	TOP_ODB=$(TOP_OUT)/4_place.odb $(OPENROAD) scripts/check_top.tcl

# The check must refuse a top with an unmirrored upper slice, a channel over 12 um or an
# SLVT share over 25%, each on its own rule.
TOP_FAULTS := mirror channel slvt

top-check-fault: place-top
	mkdir -p build/top_check
	status=0; \
	for fault in $(TOP_FAULTS); do \
	  case $$fault in \
	    mirror) rule="u_slice2 orientation" ;; \
	    channel) rule="channel between" ;; \
	    slvt) rule="SLVT share" ;; \
	  esac; \
	  copy=build/top_check/fault_$$fault.odb; \
	  log=build/top_check/fault_$$fault.log; \
	  FAULT=$$fault TOP_ODB=$(TOP_OUT)/4_place.odb FAULT_ODB=$$copy \
	    $(OPENROAD) tests/top_fault.tcl > $$log 2>&1 || { cat $$log; exit 1; }; \
	  if TOP_ODB=$$copy $(OPENROAD) scripts/check_top.tcl >> $$log 2>&1; then \
	    echo "$$fault: top check passed it"; status=1; \
	  elif grep -q "^FAIL  $$rule" $$log; then \
	    sed -n "s/^FAIL  /$$fault: refused by /p" $$log; \
	  else \
	    tail -n 20 $$log; echo "$$fault: top check failed without refusing \"$$rule\""; status=1; \
	  fi; \
	done; \
	exit $$status

# SCAN SHIFT
# A shift through every chain of the placed slice; about four minutes, so outside CI.
scan-check: place-slice
	NETLIST_ODB=$(SLICE_OUT)/5_place.odb NETLIST_V=$(SLICE_OUT)/5_place.v $(OPENROAD) scripts/write_netlist.tcl
	python3 tests/scan_shift.py $(SLICE_OUT)/5_place.v --top tdr_slice --work build/scan_check

# The final netlists of both levels. The slice runs alone in Icarus (about four minutes), and the
# top runs with the slice netlist for its eight slices in Verilator (about two minutes). Both
# levels run, and the target fails at the end if either failed.
scan-check-final: final-top
	status=0; \
	python3 tests/scan_shift.py $(SLICE_OUT)/8_final.v --top tdr_slice \
	  --work build/scan_check/final_slice || status=1; \
	python3 tests/scan_shift.py $(TOP_OUT)/7_final.v --top tdr_top \
	  --block $(SLICE_OUT)/8_final.v:tdr_slice --work build/scan_check/final_top || status=1; \
	exit $$status

# The check must refuse a top whose slice 3 is cut from chain 1.
scan-check-top-fault: final-top
	mkdir -p build/scan_check
	TOP_ODB=$(TOP_OUT)/7_final.odb FAULT_V=build/scan_check/top_fault.v \
	  $(OPENROAD) tests/scan_top_fault.tcl
	if python3 tests/scan_shift.py build/scan_check/top_fault.v --top tdr_top \
	  --block $(SLICE_OUT)/8_final.v:tdr_slice --work build/scan_check/top_fault; then \
	  echo "scan check passed a top with slice 3 cut from chain 1"; exit 1; \
	fi

STA := sta -no_init -no_splash -exit -threads 4
FLAT_OUT ?= build/flat_timing
FLAT_INPUTS := FLAT_SLICE_NETLIST=$(SLICE_OUT)/8_final.v FLAT_TOP_NETLIST=$(TOP_OUT)/7_final.v \
               FLAT_SLICE_SPEF=$(SLICE_OUT)/8_final.spef FLAT_TOP_SPEF=$(TOP_OUT)/7_final.spef \
               FLAT_OUT=$(FLAT_OUT)

# FLAT TIMING
# Both levels' final netlists linked, with the slice SPEF read into each of the eight slices.
# Each corner takes about a quarter of an hour, so this runs outside CI.
flat-timing: final-top
	mkdir -p $(FLAT_OUT)
	status=0; \
	for corner in ss ff; do \
	  $(FLAT_INPUTS) FLAT_CORNER=$$corner $(STA) scripts/flat_timing.tcl > $(FLAT_OUT)/$$corner.log 2>&1 \
	    || status=1; \
	  tail -n 1 $(FLAT_OUT)/$$corner.log; \
	done; \
	exit $$status

# The ECO's levels, with the variant's extraction in their SPEF. The kit's Liberty serves, since
# the variant's differs from it only in the banned cells, and the ECO's netlists hold none.
flat-timing-eco: eco-top
	mkdir -p build/flat_timing_eco
	status=0; \
	for corner in ss ff; do \
	  FLAT_SLICE_NETLIST=$(ECO_SLICE_OUT)/8_final.v FLAT_TOP_NETLIST=$(ECO_TOP_OUT)/7_final.v \
	  FLAT_SLICE_SPEF=$(ECO_SLICE_OUT)/8_final.spef FLAT_TOP_SPEF=$(ECO_TOP_OUT)/7_final.spef \
	  FLAT_OUT=build/flat_timing_eco FLAT_CORNER=$$corner $(STA) scripts/flat_timing.tcl \
	    > build/flat_timing_eco/$$corner.log 2>&1 || status=1; \
	  tail -n 1 build/flat_timing_eco/$$corner.log; \
	done; \
	exit $$status

# The script must refuse a slice SPEF that has lost one net with loads.
flat-timing-fault: final-top
	mkdir -p $(FLAT_OUT)/fault
	awk '/^\*D_NET/ {net = 1; text = ""; pins = 0} \
	  net {text = text $$0 "\n"; if (/^\*[IP] /) pins++; \
	       if (/^\*END/) {net = 0; if (!dropped && pins > 1) dropped = 1; else printf "%s", text}; next} \
	  {print}' $(SLICE_OUT)/8_final.spef > $(FLAT_OUT)/fault/slice.spef
	if $(FLAT_INPUTS) FLAT_SLICE_SPEF=$(FLAT_OUT)/fault/slice.spef FLAT_OUT=$(FLAT_OUT)/fault FLAT_CORNER=ss \
	  $(STA) scripts/flat_timing.tcl > $(FLAT_OUT)/fault/ss.log 2>&1; then \
	  echo "flat timing passed a slice SPEF without one of its nets"; exit 1; \
	fi
	tail -n 1 $(FLAT_OUT)/fault/ss.log
	grep -q "drivers without parasitics" $(FLAT_OUT)/fault/ss.log

# FINAL DATABASES
floorplan-check-final: final-slice
	FLOORPLAN_START=$(SLICE_OUT)/3_floorplan.odb FLOORPLAN_ODB=$(SLICE_OUT)/8_final.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

top-check-final: final-top
	TOP_ODB=$(TOP_OUT)/7_final.odb $(OPENROAD) scripts/check_top.tcl

# EGRESS PORT DELAYS
# Stands in for sign-off's sdc item in shift (signoff/pending): each mode's SDC on the final top,
# every egress port on clk_egress from the die edge, within the mode's port limits of the
# specification (func 0 and 450 ps, shift 0 and 4,000 ps).
PORT_DELAY_OUT := build/port_delays

port-delay-check: final-top
	status=0; \
	PORT_MODE=func PORT_SDC=constraints/tdr_top.func.sdc PORT_MIN_PS=0 PORT_MAX_PS=450 PORT_PERIOD_PS=1000 \
	  TOP_ODB=$(TOP_OUT)/7_final.odb PORT_OUT=$(PORT_DELAY_OUT) $(OPENROAD) scripts/check_port_delays.tcl \
	  > $(PORT_DELAY_OUT).func.log 2>&1 || status=1; \
	grep "^pass\|^FAIL" $(PORT_DELAY_OUT).func.log | tail -n 3; \
	PORT_MODE=shift PORT_SDC=constraints/tdr_top.shift.sdc PORT_MIN_PS=0 PORT_MAX_PS=4000 PORT_PERIOD_PS=10000 \
	  TOP_ODB=$(TOP_OUT)/7_final.odb PORT_OUT=$(PORT_DELAY_OUT) $(OPENROAD) scripts/check_port_delays.tcl \
	  > $(PORT_DELAY_OUT).shift.log 2>&1 || status=1; \
	grep "^pass\|^FAIL" $(PORT_DELAY_OUT).shift.log | tail -n 3; \
	exit $$status

# The check must refuse a shift SDC whose egress inputs end 1 ns short of the limit.
port-delay-check-fault: final-top
	mkdir -p $(PORT_DELAY_OUT)/fault
	sed 's/-max 4000 $$egress_in/-max 3000 $$egress_in/' constraints/tdr_top.shift.sdc > $(PORT_DELAY_OUT)/fault/shift.sdc
	! cmp -s constraints/tdr_top.shift.sdc $(PORT_DELAY_OUT)/fault/shift.sdc
	if PORT_MODE=shift PORT_SDC=$(PORT_DELAY_OUT)/fault/shift.sdc PORT_MIN_PS=0 PORT_MAX_PS=4000 PORT_PERIOD_PS=10000 \
	  TOP_ODB=$(TOP_OUT)/7_final.odb PORT_OUT=$(PORT_DELAY_OUT)/fault $(OPENROAD) scripts/check_port_delays.tcl \
	  > $(PORT_DELAY_OUT)/fault/shift.log 2>&1; then \
	  echo "port delay check passed egress inputs 1 ns short"; exit 1; \
	fi
	grep "^FAIL  eg0_ready -max 3000" $(PORT_DELAY_OUT)/fault/shift.log

# SLICE CLOCK BUDGETS
# The slice's own sign-off never charges its egress tree, so the top's egress budget rests on
# this check of the final slice.
slice-clock-check: final-slice
	SLICE_ODB=$(SLICE_OUT)/8_final.odb SLICE_SPEF=$(SLICE_OUT)/8_final.spef \
	  $(OPENROAD) scripts/check_slice_clocks.tcl

# The check must refuse a slice with six delay cells ahead of its egress tree.
slice-clock-check-fault: final-slice
	mkdir -p build/slice_clock_check
	SLICE_ODB=$(SLICE_OUT)/8_final.odb FAULT_ODB=build/slice_clock_check/fault.odb \
	  $(OPENROAD) tests/slice_clock_fault.tcl > build/slice_clock_check/fault.log 2>&1
	if SLICE_ODB=build/slice_clock_check/fault.odb SLICE_SPEF=$(SLICE_OUT)/8_final.spef \
	  $(OPENROAD) scripts/check_slice_clocks.tcl >> build/slice_clock_check/fault.log 2>&1; then \
	  echo "slice clock check passed a slice with a slow egress tree"; exit 1; \
	fi
	grep "^FAIL  clk_egress insertion" build/slice_clock_check/fault.log

# ROUTE CHECK
# The fresh check of the top's route session must count a marker between two nets' wires 5 nm
# apart on the final slice.
route-check-fault: final-slice
	mkdir -p build/route_check_fault
	SLICE_ODB=$(SLICE_OUT)/8_final.odb $(OPENROAD) tests/route_check_fault.tcl > build/route_check_fault/fault.log 2>&1 \
	  || { grep "^FAIL\|^Error" build/route_check_fault/fault.log; exit 1; }
	grep "^pass" build/route_check_fault/fault.log

# BUMPS
# The top's IR check feeds each rail at bumps on a 50 um grid. The points are taken from the
# top's power grid and committed, and the sign-off run writes them again first.
bumps: final-top
	TOP_ODB=$(TOP_OUT)/3_pdn.odb BUMPS_TOML=signoff/tdr_top.bumps.toml $(OPENROAD) scripts/bump_sources.tcl

# LATE KIT UPDATE
# The variant platform is built from the installed kit into build/kit/asap7, then read back.
# The tables of the run record are written with it.
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_OUT := build/kit/asap7

kit:
	mkdir -p build/kit
	KIT_DIR=$(KIT_DIR) KIT_OUT=$(KIT_OUT) KIT_TABLES=runs $(OPENROAD) kit/update.tcl > build/kit/update.log 2>&1 \
	  || { grep -v "^\[INFO" build/kit/update.log | tail -n 20; exit 1; }
	tail -n 1 build/kit/update.log
	KIT_OUT=$(KIT_OUT) $(OPENROAD) kit/read_back.tcl > build/kit/read_back.log 2>&1 \
	  || { grep "^FAIL\|^Error" build/kit/read_back.log; exit 1; }
	grep -c "^pass" build/kit/read_back.log

# The update must refuse a kit whose extraction rules lost M5 or whose SLVT LEF lost its OAI
# gates, and the read-back a variant that keeps the kit's SLVT SS buffers and inverters. Each
# copy is the kit as links, with one file damaged.
KIT_FAULTS := layer class variant

kit-fault: kit
	status=0; \
	for fault in $(KIT_FAULTS); do \
	  copy=build/kit_fault/$$fault; \
	  log=build/kit_fault/$$fault.log; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  case $$fault in \
	    layer) \
	      cp -rs $(KIT_DIR) $$copy/kit; rm $$copy/kit/rcx_patterns.rules; \
	      sed '/^Metal 5 /,/^Metal 6 /{/^Metal 6 /!d}' $(KIT_DIR)/rcx_patterns.rules > $$copy/kit/rcx_patterns.rules; \
	      rule="extraction rules have no capacitance table for M5" ;; \
	    class) \
	      cp -rs $(KIT_DIR) $$copy/kit; lef=lef/asap7sc7p5t_28_SL_1x_220121a.lef; rm $$copy/kit/$$lef; \
	      awk '/^MACRO OAI/ {skip = 1} !skip {print} /^END OAI/ {skip = 0}' $(KIT_DIR)/$$lef > $$copy/kit/$$lef; \
	      rule="SL has no OAI cell with five or more inputs" ;; \
	    variant) \
	      cp -rs $(abspath $(KIT_OUT)) $$copy/out; lib=lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz; \
	      rm $$copy/out/$$lib; ln -s $(KIT_DIR)/$$lib $$copy/out/$$lib; \
	      rule="SS Liberty holds no banned cell" ;; \
	  esac; \
	  if [ $$fault = variant ]; then \
	    KIT_OUT=$$copy/out $(OPENROAD) kit/read_back.tcl > $$log 2>&1 && passed=1 || passed=0; \
	  else \
	    KIT_DIR=$$copy/kit KIT_OUT=$$copy/out $(OPENROAD) kit/update.tcl > $$log 2>&1 && passed=1 || passed=0; \
	  fi; \
	  if [ $$passed = 1 ]; then \
	    echo "$$fault: the damaged copy passed"; status=1; \
	  elif grep -q "^FAIL  $$rule" $$log; then \
	    sed -n "s/^FAIL  /$$fault: refused, /p" $$log; \
	  else \
	    grep -v "^\[INFO" $$log | tail -n 20; echo "$$fault: failed without \"$$rule\""; status=1; \
	  fi; \
	done; \
	exit $$status

# ECO START
# The ECO replaces each AOI and OAI gate of five or more inputs by other gates, so sign-off's
# frozen placement excepts those instances of the first closure by name. The slice's list is
# written by eco-slice from what its ECO removed and moved.
eco-frozen: kit final-top
	BANNED_LIST=$(KIT_OUT)/banned_cells.txt FROZEN_START=$(TOP_OUT)/7_final.odb \
	  FROZEN_TOML=signoff/tdr_top_eco.frozen.toml $(OPENROAD) scripts/frozen_except.tcl

# SLICE ECO
# The late kit update applied to the first closure's routed slice, into build/eco/tdr_slice.
# The stage reruns only when the start database, the variant's cells and RC or its scripts
# change. Legalization moves the gates it adds and the cells it resizes, and the frozen excepts
# are written from the start and the ECO's database. Sign-off reads the first synthesis with the
# kit's TT views of the banned cells, which are written to build/eco/reference.
ECO_SLICE_OUT := build/eco/tdr_slice

eco-slice: kit final-slice
	$(MAKE) --no-print-directory -f eco/tdr_slice.mk final
	KIT_DIR=$(KIT_DIR) REFERENCE_OUT=build/eco/reference BANNED_LIST=$(KIT_OUT)/banned_cells.txt \
	  tclsh eco/reference_views.tcl
	BANNED_LIST=$(KIT_OUT)/banned_cells.txt FROZEN_START=$(SLICE_OUT)/8_final.odb \
	  FROZEN_FINAL=$(ECO_SLICE_OUT)/8_final.odb FROZEN_TOML=signoff/tdr_slice_eco.frozen.toml \
	  $(OPENROAD) scripts/frozen_except.tcl

# TOP ECO
# The late kit update applied to the first closure's routed top, with the ECO slice's views,
# into build/eco/tdr_top. The frozen excepts are written from the start and the ECO's database.
ECO_TOP_OUT := build/eco/tdr_top

eco-top: eco-slice final-top
	$(MAKE) --no-print-directory -f eco/tdr_top.mk final
	BANNED_LIST=$(KIT_OUT)/banned_cells.txt FROZEN_START=$(TOP_OUT)/7_final.odb \
	  FROZEN_FINAL=$(ECO_TOP_OUT)/7_final.odb FROZEN_TOML=signoff/tdr_top_eco.frozen.toml \
	  $(OPENROAD) scripts/frozen_except.tcl

# BANNED CELLS
# Both levels are counted, and the target fails at the end if either holds a banned instance.
BANNED_SLICE_ODB ?= build/eco/tdr_slice/8_final.odb
BANNED_TOP_ODB ?= build/eco/tdr_top/7_final.odb

banned-check: kit
	status=0; \
	for odb in $(BANNED_SLICE_ODB) $(BANNED_TOP_ODB); do \
	  if [ ! -f $$odb ]; then echo "FAIL  $$odb does not exist"; status=1; continue; fi; \
	  BANNED_LIST=$(KIT_OUT)/banned_cells.txt BANNED_ODB=$$odb $(OPENROAD) scripts/count_banned.tcl \
	    > build/kit/banned_$$(basename $$odb .odb).log 2>&1 || status=1; \
	  grep -v "^\[INFO\|^OpenROAD\|^Features\|^This\|^Components" build/kit/banned_$$(basename $$odb .odb).log; \
	done; \
	exit $$status

# The count must refuse the first closure's slice, which keeps banned instances.
banned-check-fault: kit final-slice
	if BANNED_LIST=$(KIT_OUT)/banned_cells.txt BANNED_ODB=$(SLICE_OUT)/8_final.odb \
	  $(OPENROAD) scripts/count_banned.tcl > build/kit/banned_fault.log 2>&1; then \
	  echo "banned count passed the first closure's slice"; exit 1; \
	fi
	grep "^FAIL  8_final.odb: [1-9][0-9]* banned instances" build/kit/banned_fault.log

# FOUR-STATE RESET
four-state:
	python3 tests/four_state.py --work build/four_state

# SLICE CQ BENCH
# The slice bench plays the allocator at the slice's own ports, where the top bench cannot reach.
# Sign-off runs it for coverage and mutants only, so its pass is judged here as well.
CQ_STALL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/tdr_slice.json'))['files']))") \
                  tests/icg_model.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv \
                  tb/tdr_tb_pkg.sv tb/tdr_tb_ingress.sv tb/tdr_tb_reset_track.sv tb/tdr_slice_tb.sv

cq-stall:
	mkdir -p build/cq_stall
	verilator --binary --timing -Wno-fatal -j 2 --timescale 1ns/1ps --top-module tdr_slice_tb \
	  -Mdir build/cq_stall/obj -o tdr_slice_tb $(CQ_STALL_FILES) > build/cq_stall/build.log 2>&1 \
	  || { tail -n 20 build/cq_stall/build.log; exit 1; }
	build/cq_stall/obj/tdr_slice_tb +test=cq_stall +period_ns=1.176 > build/cq_stall/run.log 2>&1 \
	  || { tail -n 20 build/cq_stall/run.log; exit 1; }
	grep "checked\|^BENCH" build/cq_stall/run.log
	grep -qx "BENCH PASS" build/cq_stall/run.log
	! grep -q "BENCH FAIL\|%Error\|Assertion failed" build/cq_stall/run.log

# The check must refuse a copy of the RTL whose egress side misses the core reset.
four-state-fault:
	if python3 tests/four_state.py --fault --work build/four_state/fault; then \
	  echo "four-state check passed an egress side without reset"; exit 1; \
	fi

# SIGN-OFF
# Every level from its RTL to GDS, the ECOs included, the sign-off command at each of the four
# configurations, the hand-off views and the project's own scripts on the final databases. It
# takes hours, so it runs outside CI. Under make -j a part starts as soon as the databases it reads
# exist, so the slice's sign-off runs beside the top's flow. Each part leaves its exit status in
# build/signoff/status, every part runs, and the target fails at the end if any part failed or
# never ran.
SIGNOFF_STATUS := build/signoff/status
SIGNOFF_SCRIPTS := four-state scan-check-final floorplan-check-final slice-clock-check top-check-final \
                   port-delay-check flat-timing banned-check flat-timing-eco
SIGNOFF_PARTS := signoff-slice signoff-top signoff-slice-eco signoff-top-eco signoff-views signoff-views-eco \
                 $(addprefix signoff-script-,$(SIGNOFF_SCRIPTS))

.PHONY: $(SIGNOFF_PARTS)

define signoff_part
	@mkdir -p $(SIGNOFF_STATUS)
	status=0; $(2) || status=$$?; echo $$status > $(SIGNOFF_STATUS)/$(1); echo "signoff: $(1) exit $$status"
endef

signoff:
	rm -rf $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory --keep-going $(SIGNOFF_PARTS) || true
	status=0; \
	for part in $(SIGNOFF_PARTS); do \
	  if [ ! -f $(SIGNOFF_STATUS)/$$part ]; then echo "FAIL  $$part did not run"; status=1; \
	  elif [ "$$(cat $(SIGNOFF_STATUS)/$$part)" != 0 ]; then echo "FAIL  $$part exit $$(cat $(SIGNOFF_STATUS)/$$part)"; status=1; \
	  else echo "pass  $$part"; fi; \
	done; \
	exit $$status

# The top's levels and power checks read the slice's report, so each top waits for its slice.
# The parts run their targets with the flows marked as made, so that no two makes check the same
# stage at once.
PART_MAKE := $(MAKE) --no-print-directory -o kit -o final-slice -o final-top -o eco-slice -o eco-top

# The top's levels and power checks read the slice's report, so each top waits for its slice.
signoff-slice: final-slice build/views/tdr_slice/tdr_slice_pins.inc
	$(call signoff_part,$@,signoff run signoff/tdr_slice.toml)

signoff-top: final-top bumps signoff-slice
	$(call signoff_part,$@,signoff run signoff/tdr_top.toml)

signoff-slice-eco: eco-slice
	$(call signoff_part,$@,signoff run signoff/tdr_slice_eco.toml)

signoff-top-eco: eco-top signoff-slice-eco
	$(call signoff_part,$@,signoff run signoff/tdr_top_eco.toml)

signoff-views: final-top
	$(call signoff_part,$@,$(PART_MAKE) views)

signoff-views-eco: eco-top
	$(call signoff_part,$@,$(PART_MAKE) views-eco)

signoff-script-four-state:
signoff-script-floorplan-check-final signoff-script-slice-clock-check: final-slice
signoff-script-scan-check-final signoff-script-top-check-final signoff-script-port-delay-check \
signoff-script-flat-timing: final-top
signoff-script-banned-check signoff-script-flat-timing-eco: eco-top
$(addprefix signoff-script-,$(SIGNOFF_SCRIPTS)):
	$(call signoff_part,$@,$(PART_MAKE) $(patsubst signoff-script-%,%,$@))

clean:
	rm -rf build/flow build/signoff

# HAND-OFF VIEWS
# Each level's views are taken from its final database and written to build/views. The final
# databases are built only when they are missing, so a finished flow is never run again here.
# SLICE_OUT and TOP_OUT may point at copies of the final files elsewhere.
.PHONY: views views-eco view-files slice-abstract pin-table-fault

VIEWS_OUT := build/views
SLICE_VIEWS := $(VIEWS_OUT)/tdr_slice
TOP_VIEWS := $(VIEWS_OUT)/tdr_top
TOP_SLICE_VIEWS := build/flow/tdr_top/slice
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

SLICE_FINAL := $(addprefix $(SLICE_OUT)/8_final.,odb gds v spef)
TOP_FINAL := $(addprefix $(TOP_OUT)/7_final.,odb gds v spef)

SLICE_VIEW_FILES := $(addprefix $(SLICE_VIEWS)/tdr_slice,.gds .v .spef .lef _pins.csv _pins.inc \
                      $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(VIEW_MODES),.$(mode).sdc))
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/tdr_top,.gds .v .spef .lef \
                    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(VIEW_MODES),.$(mode).sdc)) \
                  $(TOP_VIEWS)/tdr_slice.lef

# The slice's abstract and Liberty are the ones the top's flow times the slice with. They are
# written first, in a make of their own, so that the copies below see their final time stamps.
views:
	$(MAKE) --no-print-directory slice-abstract
	$(MAKE) --no-print-directory view-files
	ls -l $(SLICE_VIEW_FILES) $(TOP_VIEW_FILES)

view-files: $(SLICE_VIEW_FILES) $(TOP_VIEW_FILES)

# The ECO's views, from the ECO's final files. The top's ECO has written the ECO slice's abstract
# and Liberty already (eco/tdr_top.mk), so no slice abstract is written here.
views-eco: eco-top
	$(MAKE) --no-print-directory view-files SLICE_OUT=build/eco/tdr_slice TOP_OUT=build/eco/tdr_top \
	  VIEWS_OUT=build/views_eco TOP_SLICE_VIEWS=build/eco/tdr_top/slice
	ls -l $(subst $(VIEWS_OUT),build/views_eco,$(SLICE_VIEW_FILES) $(TOP_VIEW_FILES))

$(SLICE_FINAL) &:
	@test $(SLICE_OUT) = build/flow/tdr_slice || { echo "views: $(SLICE_OUT) lacks a final slice view"; exit 1; }
	$(SLICE) final

$(TOP_FINAL) &:
	@test $(TOP_OUT) = build/flow/tdr_top || { echo "views: $(TOP_OUT) lacks a final top view"; exit 1; }
	$(MAKE) --no-print-directory final-top

# Pointed at a copy, this also rewrites the slice views that the top's own flow reads.
slice-abstract: $(SLICE_FINAL)
	$(TOP) abstract SLICE_ODB=$(abspath $(SLICE_OUT)/8_final.odb) SLICE_SPEF=$(abspath $(SLICE_OUT)/8_final.spef)

# SLICE VIEWS
$(SLICE_VIEWS)/tdr_slice.%: $(SLICE_OUT)/8_final.%
	@mkdir -p $(@D)
	cp $< $@

$(SLICE_VIEWS)/tdr_slice.lef: $(TOP_SLICE_VIEWS)/tdr_slice.lef
	@mkdir -p $(@D)
	cp $< $@

$(SLICE_VIEWS)/tdr_slice_%.lib: $(TOP_SLICE_VIEWS)/tdr_slice_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(SLICE_VIEWS)/tdr_slice.%.sdc: constraints/tdr_slice.%.sdc $(SLICE_OUT)/8_final.odb $(SLICE_OUT)/8_final.spef scripts/view_sdc.tcl
	@mkdir -p $(@D) $(VIEWS_OUT)/logs
	VIEW_ODB=$(SLICE_OUT)/8_final.odb VIEW_SPEF=$(SLICE_OUT)/8_final.spef VIEW_SDC=$< VIEW_OUT=$@ \
	  $(OPENROAD) scripts/view_sdc.tcl > $(VIEWS_OUT)/logs/tdr_slice.$*.sdc.log 2>&1 \
	  || { tail -n 20 $(VIEWS_OUT)/logs/tdr_slice.$*.sdc.log; exit 1; }

# The pin order for the chip floorplan. doc/tdr_slice_pins.inc is the committed copy of the
# table, which the integration notes include.
$(SLICE_VIEWS)/tdr_slice_pins.csv $(SLICE_VIEWS)/tdr_slice_pins.inc &: $(SLICE_OUT)/8_final.odb scripts/pin_table.tcl
	@mkdir -p $(@D) $(VIEWS_OUT)/logs
	PIN_ODB=$< PIN_CSV=$(SLICE_VIEWS)/tdr_slice_pins.csv PIN_RST=$(SLICE_VIEWS)/tdr_slice_pins.inc \
	  $(OPENROAD) scripts/pin_table.tcl > $(VIEWS_OUT)/logs/pin_table.log 2>&1 \
	  || { grep "^FAIL\|^pin table\|^Error" $(VIEWS_OUT)/logs/pin_table.log; exit 1; }
	tail -n 1 $(VIEWS_OUT)/logs/pin_table.log

# The table must refuse a slice whose ig_valid pin stands 1 um inside the south edge.
pin-table-fault: $(SLICE_OUT)/8_final.odb
	mkdir -p build/pin_table_fault
	PIN_ODB=$< FAULT_ODB=build/pin_table_fault/fault.odb $(OPENROAD) tests/pin_table_fault.tcl \
	  > build/pin_table_fault/fault.log 2>&1
	if PIN_ODB=build/pin_table_fault/fault.odb PIN_CSV=build/pin_table_fault/pins.csv \
	  PIN_RST=build/pin_table_fault/pins.inc $(OPENROAD) scripts/pin_table.tcl >> build/pin_table_fault/fault.log 2>&1; then \
	  echo "pin table passed a slice with a pin off its outline"; exit 1; \
	fi
	grep "^FAIL  ig_valid lies on no edge" build/pin_table_fault/fault.log

# TOP VIEWS
# The top is read with the slice's Liberty of the same corner, one corner per session.
TOP_VIEW_INPUTS := $(TOP_OUT)/7_final.odb $(TOP_OUT)/7_final.spef constraints/tdr_top.func.sdc scripts/top_abstract.tcl

define top_view
	@mkdir -p $(TOP_VIEWS) $(VIEWS_OUT)/logs $(VIEWS_OUT)/work
	VIEW_CORNER=$(1) VIEW_ODB=$(TOP_OUT)/7_final.odb VIEW_SPEF=$(TOP_OUT)/7_final.spef \
	  VIEW_BLOCK_LIB=$(TOP_SLICE_VIEWS)/tdr_slice_%s.lib VIEW_OUT=$(TOP_VIEWS) VIEW_WORK=$(VIEWS_OUT)/work \
	  $(OPENROAD) scripts/top_abstract.tcl > $(VIEWS_OUT)/logs/tdr_top_$(1).log 2>&1 \
	  || { tail -n 20 $(VIEWS_OUT)/logs/tdr_top_$(1).log; exit 1; }
endef

$(TOP_VIEWS)/tdr_top.lef $(TOP_VIEWS)/tdr_top_slow.lib &: $(TOP_VIEW_INPUTS) $(TOP_SLICE_VIEWS)/tdr_slice_slow.lib
	$(call top_view,slow)

$(TOP_VIEWS)/tdr_top_typical.lib: $(TOP_VIEW_INPUTS) $(TOP_SLICE_VIEWS)/tdr_slice_typical.lib
	$(call top_view,typical)

$(TOP_VIEWS)/tdr_top_fast.lib: $(TOP_VIEW_INPUTS) $(TOP_SLICE_VIEWS)/tdr_slice_fast.lib
	$(call top_view,fast)

$(TOP_VIEWS)/tdr_top.%: $(TOP_OUT)/7_final.%
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/tdr_slice.lef: $(TOP_SLICE_VIEWS)/tdr_slice.lef
	@mkdir -p $(@D)
	cp $< $@

$(TOP_VIEWS)/tdr_top.%.sdc: constraints/tdr_top.%.sdc $(TOP_OUT)/7_final.odb $(TOP_OUT)/7_final.spef scripts/view_sdc.tcl \
                            $(foreach corner,$(VIEW_CORNERS),$(TOP_SLICE_VIEWS)/tdr_slice_$(corner).lib)
	@mkdir -p $(@D) $(VIEWS_OUT)/logs
	VIEW_ODB=$(TOP_OUT)/7_final.odb VIEW_SPEF=$(TOP_OUT)/7_final.spef VIEW_SDC=$< VIEW_OUT=$@ \
	  VIEW_BLOCK_LIB=$(TOP_SLICE_VIEWS)/tdr_slice_%s.lib \
	  $(OPENROAD) scripts/view_sdc.tcl > $(VIEWS_OUT)/logs/tdr_top.$*.sdc.log 2>&1 \
	  || { tail -n 20 $(VIEWS_OUT)/logs/tdr_top.$*.sdc.log; exit 1; }
