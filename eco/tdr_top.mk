ECO_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(ECO_DIR)/..)
DESIGN_NAME := tdr_top

include $(ROOT)/flow/common.mk
.DEFAULT_GOAL := final

# The ECO writes its own folder, starts from the first closure's final top, reads the variant
# platform that make kit builds, and takes the slices from the slice's ECO.
OUT := $(ROOT)/build/eco/tdr_top
LOGS := $(OUT)/logs
START := $(ROOT)/build/flow/tdr_top
SLICE := $(ROOT)/build/eco/tdr_slice
VIEWS := $(OUT)/slice
VARIANT := $(ROOT)/build/kit/asap7

# The GDS is streamed with the variant's LEFs, which hold no banned cell, and the ECO slice.
STREAM_LEFS := $(VARIANT)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L SL R,$(VARIANT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach m,fakeram_256x128 fakeram7_128x64,$(VARIANT)/lef/$(m).lef)
STREAM_GDS := $(foreach vt,L SL R,$(VARIANT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: final abstract FORCE

final: $(OUT)/7_final.gds
abstract: $(VIEWS)/tdr_slice.lef

# SLICE VIEWS
# The ECO slice's abstract and Liberty, written as the top's flow writes the first closure's,
# one corner a session.
$(OUT)/abstract.sum: FORCE
	$(call stamp,$(SLICE)/8_final.odb $(SLICE)/8_final.spef $(ROOT)/constraints/tdr_slice.func.sdc \
	  $(ROOT)/flow/tdr_top/slice_abstract.tcl)

$(VIEWS)/tdr_slice.lef: $(OUT)/abstract.sum
	@mkdir -p $(LOGS)
	for view in slow typical fast; do \
	  export SLICE_ODB=$(SLICE)/8_final.odb SLICE_SPEF=$(SLICE)/8_final.spef SLICE_VIEW=$$view SLICE_VIEWS=$(VIEWS); \
	  $(OPENROAD) $(ROOT)/flow/tdr_top/slice_abstract.tcl 2>&1 | tee $(LOGS)/slice_abstract_$$view.log; \
	done

# START EXTRACTION
$(OUT)/extract.sum: FORCE
	$(call stamp,$(START)/7_final.odb $(ROOT)/flow/scripts/extract.tcl $(VARIANT)/rcx_patterns.rules)

$(OUT)/start.spef: $(OUT)/extract.sum
	@mkdir -p $(LOGS)
	export EXTRACT_ODB=$(START)/7_final.odb EXTRACT_RULES=$(VARIANT)/rcx_patterns.rules EXTRACT_SPEF=$@; \
	  $(OPENROAD) $(ROOT)/flow/scripts/extract.tcl 2>&1 | tee $(LOGS)/extract.log

# ECO
$(OUT)/eco.sum: FORCE $(VIEWS)/tdr_slice.lef $(OUT)/start.spef
	$(call stamp,$(START)/7_final.odb $(OUT)/start.spef $(VIEWS)/tdr_slice_slow.lib $(VIEWS)/tdr_slice_fast.lib \
	  $(ECO_DIR)/tdr_top.tcl $(ECO_DIR)/tdr_top_route.tcl $(ECO_DIR)/top_skew.tcl $(ECO_DIR)/common.tcl $(ECO_DIR)/shift.tcl $(ECO_DIR)/corners.tcl \
	  $(ROOT)/flow/tdr_slice/summary.tcl $(ROOT)/flow/scripts/route_layers.tcl $(ROOT)/flow/scripts/route_markers.tcl \
	  $(ROOT)/constraints/tdr_top.func.sdc $(ROOT)/constraints/tdr_top.shift.sdc \
	  $(VARIANT)/banned_cells.txt $(VARIANT)/setRC.tcl $(VARIANT)/rcx_patterns.rules)

# The route session exits with status 3 when the router stops on a pin with no access point,
# after it has removed that net's wires; it is started again, at most four times in all.
# $(1) is the database to route, $(2) the final files' stem, $(3) the logs' prefix.
define route_sessions
	rm -f $(OUT)/reports/route_restarts_$(notdir $(2)).rpt
	for attempt in 1 2 3 4; do \
	  status=0; export ECO_PLACED=$(1) ECO_FINAL=$(2); \
	  $(OPENROAD) $(ECO_DIR)/tdr_top_route.tcl > $(LOGS)/$(3)_$$attempt.log 2>&1 || status=$$?; \
	  tail -5 $(LOGS)/$(3)_$$attempt.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$attempt -eq 4 ]; then echo "eco: route session $$attempt ended with status $$status"; exit 1; fi; \
	done
endef

# First pass: the banned cells replaced and the repair on the start's extraction, then the route.
$(OUT)/7_first.odb: $(OUT)/eco.sum
	@mkdir -p $(LOGS)
	$(OPENROAD) $(ECO_DIR)/tdr_top.tcl 2>&1 | tee $(LOGS)/eco.log
	$(call route_sessions,build/eco/tdr_top/6_placed.odb,build/eco/tdr_top/7_first,route)

# Second pass: the repair on the first pass's own extraction, then the route of its changes.
$(OUT)/repair.sum: FORCE $(OUT)/7_first.odb
	$(call stamp,$(OUT)/7_first.odb $(OUT)/7_first.spef $(ECO_DIR)/tdr_top_repair.tcl $(ECO_DIR)/tdr_top_route.tcl \
	  $(ECO_DIR)/common.tcl $(ECO_DIR)/shift.tcl $(ECO_DIR)/corners.tcl $(ROOT)/flow/tdr_slice/summary.tcl \
	  $(ROOT)/flow/scripts/route_layers.tcl $(ROOT)/flow/scripts/route_markers.tcl \
	  $(ROOT)/constraints/tdr_top.func.sdc $(ROOT)/constraints/tdr_top.shift.sdc $(VIEWS)/tdr_slice_slow.lib \
	  $(VIEWS)/tdr_slice_fast.lib $(VARIANT)/setRC.tcl $(VARIANT)/rcx_patterns.rules)

$(OUT)/7_final.odb: $(OUT)/repair.sum
	$(OPENROAD) $(ECO_DIR)/tdr_top_repair.tcl 2>&1 | tee $(LOGS)/repair.log
	$(call route_sessions,build/eco/tdr_top/7_repaired.odb,build/eco/tdr_top/7_final,repair_route)
	export ECO_FINAL=build/eco/tdr_top/7_final ECO_SDC=constraints/tdr_top.shift.sdc ECO_VIEWS=$(VIEWS); \
	  $(OPENROAD) $(ECO_DIR)/shift.tcl 2>&1 | tee $(LOGS)/shift.log
	export PICTURE_ODB=$(OUT)/7_final.odb PICTURE_PNG=$(OUT)/7_final.png; $(OPENROAD) $(ROOT)/scripts/layout_picture.tcl

$(OUT)/7_final.gds: $(OUT)/7_final.odb
	$(call stream,$(OUT)/7_final.def,$@,$(VIEWS)/tdr_slice.lef,$(SLICE)/8_final.gds)
