.PHONY: check-floorplan check-floorplan-slice check-floorplan-top
.PHONY: own-checks check-physical check-physical-slice check-physical-top

CHECKS := $(BUILD)/checks

# the final layouts, as the sign-off command exports them
SIGNOFF_OUT ?= $(BUILD)/signoff
SLICE_FINAL_DEF ?= $(SIGNOFF_OUT)/hcb_slice/layout/final.def
TOP_FINAL_DEF ?= $(SIGNOFF_OUT)/kippen_hcb/layout/final.def

top_views_env = SLICE_LEF=$(SLICE_VIEWS)/hcb_slice.lef SLICE_LIB_SLOW=$(SLICE_VIEWS)/hcb_slice_slow.lib \
  SLICE_LIB_FAST=$(SLICE_VIEWS)/hcb_slice_fast.lib

# the project's own checks of a finished layout, after the sign-off command
own-checks: check-physical

check-floorplan: check-floorplan-slice check-floorplan-top

# the placed layout against the floorplan and scan targets
check-floorplan-slice: $(LAYOUT)/hcb_slice/7_detail_place.odb
	LEVEL=hcb_slice CHECK_DEF=$(LAYOUT)/hcb_slice/7_detail_place.def \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT)/hcb_slice/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|PASSED|FAILED)' $(LAYOUT)/hcb_slice/check_floorplan.log || tail -5 $(LAYOUT)/hcb_slice/check_floorplan.log; \
	  exit $$status

check-floorplan-top: $(LAYOUT)/kippen_hcb/7_detail_place.odb
	LEVEL=kippen_hcb CHECK_DEF=$(LAYOUT)/kippen_hcb/7_detail_place.def $(top_views_env) \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT)/kippen_hcb/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|PASSED|FAILED)' $(LAYOUT)/kippen_hcb/check_floorplan.log || tail -5 $(LAYOUT)/kippen_hcb/check_floorplan.log; \
	  exit $$status

# threshold voltage mix, utilization, outline aspect and channels on each level's final layout
check-physical: check-physical-slice check-physical-top

check-physical-slice:
	@mkdir -p $(CHECKS)
	LEVEL=hcb_slice CHECK_DEF=$(SLICE_FINAL_DEF) \
	  $(OPENROAD) -no_splash -threads 2 -exit scripts/check_physical.tcl > $(CHECKS)/physical_hcb_slice.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|N/A|PASSED|FAILED)' $(CHECKS)/physical_hcb_slice.log || tail -5 $(CHECKS)/physical_hcb_slice.log; \
	  exit $$status

check-physical-top:
	@mkdir -p $(CHECKS)
	LEVEL=kippen_hcb CHECK_DEF=$(TOP_FINAL_DEF) $(top_views_env) \
	  $(OPENROAD) -no_splash -threads 2 -exit scripts/check_physical.tcl > $(CHECKS)/physical_kippen_hcb.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|N/A|PASSED|FAILED)' $(CHECKS)/physical_kippen_hcb.log || tail -5 $(CHECKS)/physical_kippen_hcb.log; \
	  exit $$status
