.PHONY: check-floorplan check-floorplan-slice check-floorplan-top

check-floorplan: check-floorplan-slice check-floorplan-top

# the placed layout against the floorplan and scan targets
check-floorplan-slice: $(LAYOUT)/hcb_slice/7_detail_place.odb
	LEVEL=hcb_slice CHECK_DEF=$(LAYOUT)/hcb_slice/7_detail_place.def \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT)/hcb_slice/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|PASSED|FAILED)' $(LAYOUT)/hcb_slice/check_floorplan.log || tail -5 $(LAYOUT)/hcb_slice/check_floorplan.log; \
	  exit $$status

check-floorplan-top: $(LAYOUT)/kippen_hcb/7_detail_place.odb
	LEVEL=kippen_hcb CHECK_DEF=$(LAYOUT)/kippen_hcb/7_detail_place.def \
	  SLICE_LEF=$(SLICE_VIEWS)/hcb_slice.lef SLICE_LIB_SLOW=$(SLICE_VIEWS)/hcb_slice_slow.lib \
	  SLICE_LIB_FAST=$(SLICE_VIEWS)/hcb_slice_fast.lib \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT)/kippen_hcb/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|PASSED|FAILED)' $(LAYOUT)/kippen_hcb/check_floorplan.log || tail -5 $(LAYOUT)/kippen_hcb/check_floorplan.log; \
	  exit $$status
