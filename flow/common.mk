SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

OUT := $(ROOT)/build/flow/$(DESIGN_NAME)
LOGS := $(OUT)/logs
THREADS := 4
OPENROAD := cd $(ROOT) && QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS)

# Detailed routing runs alone at the end of each level, so it gets most of the machine. The
# count is fixed because the router's result depends on it.
ROUTE_THREADS := 12
ROUTE_OPENROAD := cd $(ROOT) && QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(ROUTE_THREADS)

# ORFS SYNTHESIS
ORFS_WORK := $(OUT)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN_NAME)/base
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) \
          WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)"

# CONTENT STAMPS
# A stage reruns only when the hash of its inputs changes. The stamp file is rewritten only
# then, so its time stamp follows the content and not the last edit.
define stamp
	@mkdir -p $(OUT)
	@sha256sum $(1) | sed 's|$(ROOT)/||' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# GDS
# KLayout merges the routed DEF with the cells' layouts. The SRAM views ship no layout, so their
# cells stay empty in the stream. The technology file finds its LEFs relative to the DEF's folder.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach m,fakeram_256x128 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(m).lef)
STREAM_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(OUT)/klayout.lyt --lef-files $(STREAM_LEFS) $(3) --reference-dir $(dir $(1))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(1) \
	  -rd in_files="$(STREAM_GDS) $(4)" -rd seal_file="" -rd out_file=$(2) -rd tech_file=$(OUT)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/stream.log
endef
