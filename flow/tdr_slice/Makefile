FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_DIR)/../..)
include $(FLOW_DIR)/config.mk

include $(ROOT)/flow/common.mk
.DEFAULT_GOAL := place

LIBERTY := $(FLOW_DIR)/liberty.tcl

.PHONY: synth scan floorplan pdn place cts groute route final clean FORCE

synth: $(OUT)/1_synth.v
scan: $(OUT)/2_scan.odb
floorplan: $(OUT)/3_floorplan.odb
pdn: $(OUT)/4_pdn.odb
place: $(OUT)/5_place.odb
cts: $(OUT)/6_cts.odb
groute: $(OUT)/7_groute.odb
route: $(OUT)/7_route.odb
final: $(OUT)/8_final.gds

$(OUT)/synth.sum: FORCE
	$(call stamp,$(VERILOG_FILES) $(FLOW_DIR)/config.mk)

$(OUT)/1_synth.v: $(OUT)/synth.sum
	@mkdir -p $(LOGS)
	$(ORFS) clean_synth
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/tdr_slice/base/synth_stat.txt $(OUT)/1_synth_stat.txt

$(OUT)/scan.sum: $(OUT)/1_synth.v FORCE
	$(call stamp,$(OUT)/1_synth.v $(FLOW_DIR)/scan.tcl $(ROOT)/flow/scripts/scan_swap.tcl $(LIBERTY))

$(OUT)/2_scan.odb: $(OUT)/scan.sum
	@mkdir -p $(LOGS)
	$(OPENROAD) $(FLOW_DIR)/scan.tcl 2>&1 | tee $(LOGS)/2_scan.log

$(OUT)/floorplan.sum: $(OUT)/2_scan.odb FORCE
	$(call stamp,$(OUT)/2_scan.odb $(FLOW_DIR)/floorplan.tcl $(LIBERTY))

$(OUT)/3_floorplan.odb: $(OUT)/floorplan.sum
	$(OPENROAD) $(FLOW_DIR)/floorplan.tcl 2>&1 | tee $(LOGS)/3_floorplan.log

$(OUT)/pdn.sum: $(OUT)/3_floorplan.odb FORCE
	$(call stamp,$(OUT)/3_floorplan.odb $(FLOW_DIR)/pdn.tcl $(LIBERTY))

$(OUT)/4_pdn.odb: $(OUT)/pdn.sum
	$(OPENROAD) $(FLOW_DIR)/pdn.tcl 2>&1 | tee $(LOGS)/4_pdn.log

$(OUT)/place.sum: $(OUT)/4_pdn.odb FORCE
	$(call stamp,$(OUT)/4_pdn.odb $(FLOW_DIR)/place.tcl $(ROOT)/flow/scripts/scan_stitch.tcl $(LIBERTY) $(SDC_FILE))

$(OUT)/5_place.odb: $(OUT)/place.sum
	$(OPENROAD) $(FLOW_DIR)/place.tcl 2>&1 | tee $(LOGS)/5_place.log

$(OUT)/cts.sum: $(OUT)/5_place.odb FORCE
	$(call stamp,$(OUT)/5_place.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/summary.tcl \
	  $(ROOT)/flow/scripts/scan_stitch.tcl $(ROOT)/flow/scripts/tree_repair.tcl $(SDC_FILE))

$(OUT)/6_cts.odb: $(OUT)/cts.sum
	$(OPENROAD) $(FLOW_DIR)/cts.tcl 2>&1 | tee $(LOGS)/6_cts.log

$(OUT)/groute.sum: $(OUT)/6_cts.odb FORCE
	$(call stamp,$(OUT)/6_cts.odb $(FLOW_DIR)/groute.tcl $(ROOT)/flow/scripts/global_route.tcl $(ROOT)/flow/scripts/route_layers.tcl \
	  $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/summary.tcl $(SDC_FILE))

$(OUT)/7_groute.odb: $(OUT)/groute.sum
	$(OPENROAD) $(FLOW_DIR)/groute.tcl 2>&1 | tee $(LOGS)/7_groute.log

$(OUT)/route.sum: $(OUT)/7_groute.odb FORCE
	$(call stamp,$(OUT)/7_groute.odb $(FLOW_DIR)/route.tcl $(ROOT)/flow/scripts/detail_route.tcl $(ROOT)/flow/scripts/route_layers.tcl)

$(OUT)/7_route.odb: $(OUT)/route.sum
	$(ROUTE_OPENROAD) $(FLOW_DIR)/route.tcl 2>&1 | tee $(LOGS)/7_route.log

# ROUTED EXTRACTION AND ELECTRICAL REPAIR
# The routed slice is extracted in a session of its own, and the repair session mends and routes
# again what breaks the slew and capacitance limits on that extraction.
EXTRACT_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

$(OUT)/route_extract.sum: $(OUT)/7_route.odb FORCE
	$(call stamp,$(OUT)/7_route.odb $(ROOT)/flow/scripts/extract.tcl $(EXTRACT_RULES))

$(OUT)/7_route.spef: $(OUT)/route_extract.sum
	export EXTRACT_ODB=$(OUT)/7_route.odb EXTRACT_RULES=$(EXTRACT_RULES) EXTRACT_SPEF=$@; \
	  $(OPENROAD) $(ROOT)/flow/scripts/extract.tcl 2>&1 | tee $(LOGS)/7_route_extract.log

$(OUT)/route_repair.sum: $(OUT)/7_route.spef FORCE
	$(call stamp,$(OUT)/7_route.odb $(OUT)/7_route.spef $(OUT)/reports/route_drc.rpt $(FLOW_DIR)/route_repair.tcl \
	  $(ROOT)/eco/common.tcl $(ROOT)/flow/scripts/route_layers.tcl $(FLOW_DIR)/corners.tcl $(SDC_FILE))

$(OUT)/7_route_repair.odb: $(OUT)/route_repair.sum
	$(ROUTE_OPENROAD) $(FLOW_DIR)/route_repair.tcl 2>&1 | tee $(LOGS)/7_route_repair.log

$(OUT)/final.sum: $(OUT)/7_route_repair.odb FORCE
	$(call stamp,$(OUT)/7_route_repair.odb $(FLOW_DIR)/final.tcl $(ROOT)/flow/scripts/final.tcl $(FLOW_DIR)/corners.tcl \
	  $(FLOW_DIR)/summary.tcl $(SDC_FILE) $(ROOT)/flow/common.mk)

$(OUT)/8_final.odb: $(OUT)/final.sum
	$(OPENROAD) $(FLOW_DIR)/final.tcl 2>&1 | tee $(LOGS)/8_final.log
	export PICTURE_ODB=$(OUT)/8_final.odb PICTURE_PNG=$(OUT)/8_final.png; $(OPENROAD) $(ROOT)/scripts/layout_picture.tcl

$(OUT)/8_final.gds: $(OUT)/8_final.odb
	$(call stream,$(OUT)/8_final.def,$@)

clean:
	rm -rf $(OUT)
