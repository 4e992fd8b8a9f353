FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_DIR)/../..)
include $(FLOW_DIR)/config.mk

include $(ROOT)/flow/common.mk
.DEFAULT_GOAL := place
VIEWS := $(OUT)/slice

# SLICE DATABASE
# The routed slice with its extracted parasitics. Its views carry the slice's clock insertion,
# to which the top's tree is balanced.
SLICE_ODB ?= $(ROOT)/build/flow/tdr_slice/8_final.odb
SLICE_SPEF ?= $(ROOT)/build/flow/tdr_slice/8_final.spef
SLICE_SDC := $(ROOT)/constraints/tdr_slice.func.sdc
SCAN_SWAP := $(ROOT)/flow/scripts/scan_swap.tcl

.PHONY: synth abstract floorplan pdn place cts groute route mend slew trunk final clean FORCE

synth: $(OUT)/1_synth.v
abstract: $(VIEWS)/tdr_slice.lef
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
place: $(OUT)/4_place.odb
cts: $(OUT)/5_cts.odb
groute: $(OUT)/6_groute.odb
route: $(OUT)/6_route.odb
mend: $(OUT)/6_route_mend.odb
slew: $(OUT)/6_route_slew.odb
trunk: $(OUT)/6_route_trunk.odb
final: $(OUT)/7_final.gds

$(OUT)/synth.sum: FORCE
	$(call stamp,$(VERILOG_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth_blackbox.tcl)

$(OUT)/1_synth.v: $(OUT)/synth.sum
	@mkdir -p $(LOGS)
	$(ORFS) clean_synth
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/tdr_top/base/synth_stat.txt $(OUT)/1_synth_stat.txt

$(OUT)/abstract.sum: FORCE
	@test -n "$(SLICE_ODB)" || { echo "abstract: no slice database from floorplan on in build/flow/tdr_slice"; exit 1; }
	$(call stamp,$(SLICE_ODB) $(SLICE_SPEF) $(SLICE_SDC) $(FLOW_DIR)/slice_abstract.tcl)

$(VIEWS)/tdr_slice.lef: $(OUT)/abstract.sum
	@mkdir -p $(LOGS)
	for view in slow typical fast; do \
	  export SLICE_ODB=$(SLICE_ODB) SLICE_SPEF=$(SLICE_SPEF) SLICE_VIEW=$$view; \
	  $(OPENROAD) $(FLOW_DIR)/slice_abstract.tcl 2>&1 | tee $(LOGS)/slice_abstract_$$view.log; \
	done

$(OUT)/floorplan.sum: FORCE $(OUT)/1_synth.v $(VIEWS)/tdr_slice.lef
	$(call stamp,$(OUT)/1_synth.v $(VIEWS)/tdr_slice.lef $(FLOW_DIR)/floorplan.tcl)

$(OUT)/2_floorplan.odb: $(OUT)/floorplan.sum
	$(OPENROAD) $(FLOW_DIR)/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(OUT)/pdn.sum: FORCE $(OUT)/2_floorplan.odb
	$(call stamp,$(OUT)/2_floorplan.odb $(FLOW_DIR)/pdn.tcl)

$(OUT)/3_pdn.odb: $(OUT)/pdn.sum
	$(OPENROAD) $(FLOW_DIR)/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(OUT)/place.sum: FORCE $(OUT)/3_pdn.odb
	@test -f $(SCAN_SWAP) || { echo "place: the shared scan swap $(SCAN_SWAP) is missing"; exit 1; }
	$(call stamp,$(OUT)/3_pdn.odb $(VIEWS)/tdr_slice_slow.lib $(SDC_FILE) $(SCAN_SWAP) $(ROOT)/flow/scripts/scan_stitch.tcl $(FLOW_DIR)/place.tcl)

$(OUT)/4_place.odb: $(OUT)/place.sum
	$(OPENROAD) $(FLOW_DIR)/place.tcl 2>&1 | tee $(LOGS)/4_place.log

# CLOCK TREE
# The top is balanced to the clock latency that the slice views carry. A view written before the
# slice has its tree carries none, and the stage then stops unless SLICE_LATENCY=zero asks for a
# trial balanced against 0 inside the slice.
# The top's registers are delayed to the slices' mean register arrival, which the views don't
# carry. It comes from the routed slice's own clock report.
SLICE_LATENCY ?= view
SLICE_CLOCK_REPORT ?= $(ROOT)/build/flow/tdr_slice/8_final_clock.rpt

$(OUT)/cts.sum: FORCE $(OUT)/4_place.odb
	$(call stamp,$(OUT)/4_place.odb $(SDC_FILE) $(VIEWS)/tdr_slice_slow.lib $(VIEWS)/tdr_slice_fast.lib $(FLOW_DIR)/cts.tcl \
	  $(SLICE_CLOCK_REPORT) \
	  $(FLOW_DIR)/corners.tcl $(ROOT)/flow/tdr_slice/summary.tcl $(ROOT)/flow/scripts/scan_stitch.tcl \
	  $(ROOT)/flow/scripts/tree_repair.tcl $(ROOT)/flow/scripts/route_layers.tcl)

$(OUT)/5_cts.odb: $(OUT)/cts.sum
	export SLICE_LATENCY=$(SLICE_LATENCY) SLICE_CLOCK_REPORT=$(SLICE_CLOCK_REPORT); \
	  $(OPENROAD) $(FLOW_DIR)/cts.tcl 2>&1 | tee $(LOGS)/5_cts.log

# ROUTING AND FINAL VIEWS
# The GDS takes the slice's own stream, and its abstract tells KLayout where the slice's pins are.
SLICE_GDS := $(ROOT)/build/flow/tdr_slice/8_final.gds

$(OUT)/groute.sum: FORCE $(OUT)/5_cts.odb
	$(call stamp,$(OUT)/5_cts.odb $(FLOW_DIR)/groute.tcl $(FLOW_DIR)/groute_shift.tcl $(FLOW_DIR)/groute_check.tcl $(ROOT)/flow/scripts/global_route.tcl $(ROOT)/flow/scripts/route_layers.tcl \
	  $(FLOW_DIR)/corners.tcl $(ROOT)/flow/tdr_slice/summary.tcl $(SDC_FILE))

# Functional repair first, then hold in shift mode, then functional setup again, each in a
# session of its own so that each reads its mode's SDC alone.
$(OUT)/6_groute.odb: $(OUT)/groute.sum
	$(OPENROAD) $(FLOW_DIR)/groute.tcl 2>&1 | tee $(LOGS)/6_groute.log
	$(OPENROAD) $(FLOW_DIR)/groute_shift.tcl 2>&1 | tee $(LOGS)/6_groute_shift.log
	$(OPENROAD) $(FLOW_DIR)/groute_check.tcl 2>&1 | tee $(LOGS)/6_groute_check.log

# Detailed routing stops after ROUTE_END_ITERATION (the router's count from 0). Run 26 fell to 22
# violations by its ninth iteration and held them through three more, at 1.5 to 3.5 min each; the
# route ECO stage takes the rest on the routed database.
ROUTE_END_ITERATION ?= 12

$(OUT)/route.sum: FORCE $(OUT)/6_groute.odb
	@echo "end iteration '$(ROUTE_END_ITERATION)'" > $(OUT)/route_options.txt
	$(call stamp,$(OUT)/6_groute.odb $(FLOW_DIR)/route.tcl $(ROOT)/flow/scripts/detail_route.tcl $(ROOT)/flow/scripts/route_layers.tcl $(OUT)/route_options.txt)

$(OUT)/6_route_drt.odb: $(OUT)/route.sum
	export ROUTE_END_ITERATION=$(ROUTE_END_ITERATION); \
	  $(ROUTE_OPENROAD) $(FLOW_DIR)/route.tcl 2>&1 | tee $(LOGS)/6_route.log

# ROUTED EXTRACTION AND CLOCK PIN SLEW
# The routed top extracted in a session of its own; the clock session mends and routes the leaves
# whose pins exceed the clock slew at TT, and the top is extracted again for the repair sessions.
EXTRACT_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
ROUTE_TIMING := $(FLOW_DIR)/route_timing.tcl $(ROOT)/eco/common.tcl $(ROOT)/flow/scripts/route_layers.tcl \
                $(foreach view,slow typical fast,$(VIEWS)/tdr_slice_$(view).lib)

$(OUT)/route_extract.sum: FORCE $(OUT)/6_route_drt.odb
	$(call stamp,$(OUT)/6_route_drt.odb $(ROOT)/flow/scripts/extract.tcl $(EXTRACT_RULES))

$(OUT)/6_route_drt.spef: $(OUT)/route_extract.sum
	export EXTRACT_ODB=$(OUT)/6_route_drt.odb EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_SPEF=$@; \
	  $(OPENROAD) $(ROOT)/flow/scripts/extract.tcl 2>&1 | tee $(LOGS)/6_route_extract.log

$(OUT)/route_clock.sum: FORCE $(OUT)/6_route_drt.spef
	$(call stamp,$(OUT)/6_route_drt.odb $(OUT)/6_route_drt.spef $(OUT)/reports/route_drc.rpt $(FLOW_DIR)/route_clock.tcl \
	  $(ROUTE_TIMING) $(SDC_FILE))

$(OUT)/6_route_clock.odb: $(OUT)/route_clock.sum
	$(ROUTE_OPENROAD) $(FLOW_DIR)/route_clock.tcl 2>&1 | tee $(LOGS)/6_route_clock.log

$(OUT)/route_clock_extract.sum: FORCE $(OUT)/6_route_clock.odb
	$(call stamp,$(OUT)/6_route_clock.odb $(ROOT)/flow/scripts/extract.tcl $(EXTRACT_RULES))

$(OUT)/6_route_clock.spef: $(OUT)/route_clock_extract.sum
	export EXTRACT_ODB=$(OUT)/6_route_clock.odb EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_SPEF=$@; \
	  $(OPENROAD) $(ROOT)/flow/scripts/extract.tcl 2>&1 | tee $(LOGS)/6_route_clock_extract.log

# SHIFT HOLD ON THE ROUTED TOP
$(OUT)/route_shift.sum: FORCE $(OUT)/6_route_clock.spef
	$(call stamp,$(OUT)/6_route_clock.odb $(OUT)/6_route_clock.spef $(FLOW_DIR)/route_shift.tcl $(ROUTE_TIMING) \
	  $(ROOT)/constraints/tdr_top.shift.sdc)

$(OUT)/6_route_shift.odb: $(OUT)/route_shift.sum
	$(OPENROAD) $(FLOW_DIR)/route_shift.tcl 2>&1 | tee $(LOGS)/6_route_shift.log

# ROUTE ECO
# Functional repair on the extraction, then the route of every change and of the nets that the
# router's remaining markers name, on the routed database. ROUTE_ECO_ROUNDS counts the rounds on
# markers after the route of the changes.
ROUTE_ECO_ROUNDS ?= 1

$(OUT)/route_eco.sum: FORCE $(OUT)/6_route_shift.odb
	@echo "rounds '$(ROUTE_ECO_ROUNDS)'" > $(OUT)/route_eco_options.txt
	$(call stamp,$(OUT)/route_eco_options.txt $(OUT)/6_route_shift.odb $(OUT)/route_shift_nets.txt $(OUT)/6_route_clock.spef \
	  $(OUT)/reports/route_clock_drc.rpt $(FLOW_DIR)/route_eco.tcl $(ROOT)/eco/top_skew.tcl $(ROUTE_TIMING) $(ROOT)/flow/scripts/route_markers.tcl \
	  $(SDC_FILE))

$(OUT)/6_route.odb: $(OUT)/route_eco.sum
	export ROUTE_ECO_ROUNDS=$(ROUTE_ECO_ROUNDS); \
	  $(ROUTE_OPENROAD) $(FLOW_DIR)/route_eco.tcl 2>&1 | tee $(LOGS)/6_route_eco.log

# ROUTE MEND
# The route ECO stage's database extracted, then the early registers' clock buffers and the
# route of every remaining marker's neighbourhood. ROUTE_MEND_ROUNDS counts the rounds.
ROUTE_MEND_ROUNDS ?= 2

$(OUT)/route_eco_extract.sum: FORCE $(OUT)/6_route.odb
	$(call stamp,$(OUT)/6_route.odb $(ROOT)/flow/scripts/extract.tcl $(EXTRACT_RULES))

$(OUT)/6_route.spef: $(OUT)/route_eco_extract.sum
	export EXTRACT_ODB=$(OUT)/6_route.odb EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_SPEF=$@; \
	  $(OPENROAD) $(ROOT)/flow/scripts/extract.tcl 2>&1 | tee $(LOGS)/6_route_eco_extract.log

$(OUT)/route_mend.sum: FORCE $(OUT)/6_route.spef
	@echo "rounds '$(ROUTE_MEND_ROUNDS)'" > $(OUT)/route_mend_options.txt
	$(call stamp,$(OUT)/route_mend_options.txt $(OUT)/6_route.odb $(OUT)/6_route.spef $(OUT)/reports/route_eco.rpt \
	  $(FLOW_DIR)/route_mend.tcl $(ROOT)/eco/top_skew.tcl $(ROUTE_TIMING) $(ROOT)/flow/scripts/route_markers.tcl $(SDC_FILE))

$(OUT)/6_route_mend.odb: $(OUT)/route_mend.sum
	export ROUTE_MEND_ROUNDS=$(ROUTE_MEND_ROUNDS); \
	  $(ROUTE_OPENROAD) $(FLOW_DIR)/route_mend.tcl 2>&1 | tee $(LOGS)/6_route_mend.log

# CLOCK PIN SLEW AFTER THE MEND
# The route mend stage's database extracted, then the far pins of any leaf over the clock slew at
# TT moved to buffers of their own and the changed leaves routed.
$(OUT)/route_mend_extract.sum: FORCE $(OUT)/6_route_mend.odb
	$(call stamp,$(OUT)/6_route_mend.odb $(ROOT)/flow/scripts/extract.tcl $(EXTRACT_RULES))

$(OUT)/6_route_mend.spef: $(OUT)/route_mend_extract.sum
	export EXTRACT_ODB=$(OUT)/6_route_mend.odb EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_SPEF=$@; \
	  $(OPENROAD) $(ROOT)/flow/scripts/extract.tcl 2>&1 | tee $(LOGS)/6_route_mend_extract.log

$(OUT)/route_slew.sum: FORCE $(OUT)/6_route_mend.spef
	$(call stamp,$(OUT)/6_route_mend.odb $(OUT)/6_route_mend.spef $(FLOW_DIR)/route_slew.tcl $(ROUTE_TIMING) \
	  $(ROOT)/flow/scripts/route_markers.tcl $(ROOT)/flow/scripts/route_retry.tcl $(SDC_FILE))

$(OUT)/6_route_slew.odb: $(OUT)/route_slew.sum
	$(ROUTE_OPENROAD) $(FLOW_DIR)/route_slew.tcl 2>&1 | tee $(LOGS)/6_route_slew.log

# TRUNK SPACING AND SINGLE-NET MARKERS
# The trunks' rule held to the LEF's spacing for its width, the area over the trunks checked afresh,
# and the nets that the markers name routed again.
$(OUT)/route_trunk.sum: FORCE $(OUT)/6_route_slew.odb
	$(call stamp,$(OUT)/6_route_slew.odb $(FLOW_DIR)/route_trunk.tcl $(ROOT)/flow/scripts/route_layers.tcl \
	  $(ROOT)/flow/scripts/route_markers.tcl $(ROOT)/flow/scripts/route_retry.tcl $(ROOT)/flow/scripts/nets_def.py)

$(OUT)/6_route_trunk.odb: $(OUT)/route_trunk.sum
	$(ROUTE_OPENROAD) $(FLOW_DIR)/route_trunk.tcl 2>&1 | tee $(LOGS)/6_route_trunk.log

$(OUT)/final.sum: FORCE $(OUT)/6_route_trunk.odb
	$(call stamp,$(OUT)/6_route_trunk.odb $(FLOW_DIR)/final.tcl $(ROOT)/flow/scripts/final.tcl $(FLOW_DIR)/corners.tcl \
	  $(ROOT)/flow/tdr_slice/summary.tcl $(SDC_FILE) $(SLICE_GDS) $(ROOT)/flow/common.mk)

$(OUT)/7_final.odb: $(OUT)/final.sum
	$(OPENROAD) $(FLOW_DIR)/final.tcl 2>&1 | tee $(LOGS)/7_final.log
	export PICTURE_ODB=$(OUT)/7_final.odb PICTURE_PNG=$(OUT)/7_final.png; $(OPENROAD) $(ROOT)/scripts/layout_picture.tcl

$(OUT)/7_final.gds: $(OUT)/7_final.odb
	$(call stream,$(OUT)/7_final.def,$@,$(VIEWS)/tdr_slice.lef,$(SLICE_GDS))

clean:
	rm -rf $(OUT)
