SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

OUT := $(ROOT)/build/flow/$(DESIGN_NAME)
LOGS := $(OUT)/logs
THREADS := 4
OPENROAD := cd $(ROOT) && QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(THREADS)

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
