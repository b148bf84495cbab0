SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
LEF_DIR ?= $(PLATFORM_DIR)/lef
SIGNOFF_HELPER_DIR ?= /opt/signoff
SYNTH_THREADS ?= 4

.PHONY: synth synth-slice synth-top FORCE

synth: synth-slice synth-top

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
content_hash = $(shell cat $(1) 2>/dev/null | sha256sum | cut -c1-16)

SLICE_FILES := $(call design_files,designs/hcb_slice.json)
SLICE_ONLY := $(filter-out rtl/common/%,$(SLICE_FILES))
TOP_FILES := $(filter-out $(SLICE_ONLY),$(call design_files,design.json))

# the slice's timing view, written by the layout
SLICE_SLOW_LIB ?= $(BUILD)/hcb_slice/views/hcb_slice_slow.lib

SLICE_SYNTH := $(BUILD)/hcb_slice/synth
TOP_SYNTH := $(BUILD)/kippen_hcb/synth

# The top is synthesized against the slice's slow timing view, which the slice's layout writes.
# The view is a prerequisite, so a clean build makes the slice first and the top's netlist does
# not depend on whether the view existed when make started.
TOP_SOURCES := $(TOP_FILES)
TOP_VIEWS := $(SLICE_SLOW_LIB)

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
SLICE_HASH := $(call content_hash,$(SLICE_FILES) tools/synth.tcl constraints/hcb_slice/*.sdc) $(SYNTH_VERSION)

synth-slice: $(SLICE_SYNTH)/synth.v
synth-top: $(TOP_SYNTH)/synth.v

# stamps change only with the content of the inputs, so a fresh checkout does not synthesize again
$(SLICE_SYNTH)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@echo "$(SLICE_HASH)" | cmp -s - $@ || echo "$(SLICE_HASH)" > $@

# hashed when the rule runs, once the view exists; the two spaces keep the stamp's earlier form
$(TOP_SYNTH)/inputs.sha: $(TOP_VIEWS) FORCE
	@mkdir -p $(@D)
	@hash="$$(cat $(TOP_SOURCES) $(TOP_VIEWS) tools/synth.tcl constraints/kippen_hcb/*.sdc | sha256sum | cut -c1-16)  $(SYNTH_VERSION)"; \
	  echo "$$hash" | cmp -s - $@ || echo "$$hash" > $@

$(SLICE_SYNTH)/synth.v: $(SLICE_SYNTH)/inputs.sha
	SYNTH_TOP=hcb_slice SYNTH_OUT=$(@D) SYNTH_FILES="$(SLICE_FILES)" \
	SYNTH_SDC=constraints/hcb_slice/func.sdc SYNTH_MACROS="fakeram_256x64" \
	SYNTH_BLACKBOX="" SYNTH_VIEWS="" SYNTH_THREADS=$(SYNTH_THREADS) \
	LIB_DIR=$(LIB_DIR) LEF_DIR=$(LEF_DIR) SIGNOFF_HELPER_DIR=$(SIGNOFF_HELPER_DIR) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@sed -n 's/.*\[FLOW-040\] /estimate         /p' $(@D)/synth.log >> $(@D)/summary.txt
	@cat $(@D)/summary.txt

$(TOP_SYNTH)/synth.v: $(TOP_SYNTH)/inputs.sha
	SYNTH_TOP=kippen_hcb SYNTH_OUT=$(@D) SYNTH_FILES="$(TOP_SOURCES)" \
	SYNTH_SDC=constraints/kippen_hcb/func.sdc SYNTH_MACROS="fakeram7_256x256 fakeram_256x64" \
	SYNTH_BLACKBOX="" SYNTH_VIEWS="$(TOP_VIEWS)" SYNTH_THREADS=$(SYNTH_THREADS) \
	LIB_DIR=$(LIB_DIR) LEF_DIR=$(LEF_DIR) SIGNOFF_HELPER_DIR=$(SIGNOFF_HELPER_DIR) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@sed -n 's/.*\[FLOW-040\] /estimate         /p' $(@D)/synth.log >> $(@D)/summary.txt
	@cat $(@D)/summary.txt
