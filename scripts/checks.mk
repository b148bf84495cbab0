.PHONY: check-floorplan check-floorplan-slice check-floorplan-top
.PHONY: own-checks check-physical check-physical-slice check-physical-top
.PHONY: check-scan check-scan-slice check-scan-top check-xprop check-xprop-netlist latency-table
.PHONY: check-flat-timing check-clocks check-top-ir placed-exports check-workload-banks

-include tools/simulate.mk

CHECKS := $(BUILD)/checks

# each level's final layout, netlist and parasitics
SLICE_FINAL_DEF ?= $(LAYOUT)/hcb_slice/14_final.def
TOP_FINAL_DEF ?= $(LAYOUT)/kippen_hcb/14_final.def
SLICE_FINAL_NETLIST ?= $(LAYOUT)/hcb_slice/final/hcb_slice.v
TOP_FINAL_NETLIST ?= $(LAYOUT)/kippen_hcb/final/kippen_hcb.v
SLICE_SPEF_slow ?= $(LAYOUT)/hcb_slice/final/hcb_slice_slow.spef
SLICE_SPEF_fast ?= $(LAYOUT)/hcb_slice/final/hcb_slice_fast.spef
TOP_SPEF_slow ?= $(LAYOUT)/kippen_hcb/final/kippen_hcb_slow.spef
TOP_SPEF_fast ?= $(LAYOUT)/kippen_hcb/final/kippen_hcb_fast.spef
IDEAL_CLOCKS ?= 0

# CHECK_STAGE=placed runs the checks on the placed layouts, with placement parasitics at both
# corners and flat timing on ideal clocks, until the levels are routed
ifeq ($(CHECK_STAGE),placed)
SLICE_FINAL_DEF := $(LAYOUT)/hcb_slice/7_detail_place.def
TOP_FINAL_DEF := $(LAYOUT)/kippen_hcb/7_detail_place.def
SLICE_FINAL_NETLIST := $(CHECKS)/placed/hcb_slice.v
TOP_FINAL_NETLIST := $(CHECKS)/placed/kippen_hcb.v
SLICE_SPEF_slow := $(CHECKS)/placed/hcb_slice.spef
SLICE_SPEF_fast := $(CHECKS)/placed/hcb_slice.spef
TOP_SPEF_slow := $(CHECKS)/placed/kippen_hcb.spef
TOP_SPEF_fast := $(CHECKS)/placed/kippen_hcb.spef
IDEAL_CLOCKS := 1
check-scan-slice check-scan-top check-xprop-netlist check-flat-timing check-clocks: placed-exports
endif

# memory models and the kit's cells, renamed for each threshold flavor
# Flop outputs get 20 ps so that a chain shifts cleanly behind a clock tree of zero-delay buffers.
MEMORY_MODELS := tb/hcb_tb_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x256.sv
CELL_SOURCES := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CELL_MODELS := $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v

$(CHECKS)/cells/asap7_%.v: $(CELL_SOURCES)
	@mkdir -p $(@D)
	cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' -e 's/altos_/altos_$*_/g' \
	  -e 's/^\tbuf (\(QN\?\), /\tbuf #0.02 (\1, /' > $@

top_views_env = SLICE_LEF=$(SLICE_VIEWS)/hcb_slice.lef SLICE_LIB_SLOW=$(SLICE_VIEWS)/hcb_slice_slow.lib \
  SLICE_LIB_FAST=$(SLICE_VIEWS)/hcb_slice_fast.lib SLICE_LIB_TYPICAL=$(SLICE_VIEWS)/hcb_slice_typical.lib

# the project's own checks of a finished layout, after the sign-off command
own-checks: check-physical check-scan check-xprop check-xprop-netlist latency-table check-flat-timing check-clocks \
  check-top-ir check-workload-banks

check-floorplan: check-floorplan-slice check-floorplan-top

# the placed layout against the floorplan and scan targets
check-floorplan-slice: $(LAYOUT)/hcb_slice/7_detail_place.odb
	LEVEL=hcb_slice CHECK_DEF=$(LAYOUT)/hcb_slice/7_detail_place.def \
	  $(OPENROAD) -no_splash -threads 2 -exit scripts/check_floorplan.tcl > $(LAYOUT)/hcb_slice/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|PASSED|FAILED)' $(LAYOUT)/hcb_slice/check_floorplan.log || tail -5 $(LAYOUT)/hcb_slice/check_floorplan.log; \
	  exit $$status

check-floorplan-top: $(LAYOUT)/kippen_hcb/7_detail_place.odb
	LEVEL=kippen_hcb CHECK_DEF=$(LAYOUT)/kippen_hcb/7_detail_place.def $(top_views_env) \
	  $(OPENROAD) -no_splash -threads 2 -exit scripts/check_floorplan.tcl > $(LAYOUT)/kippen_hcb/check_floorplan.log 2>&1; \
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

# scan shift through every chain, the slice alone and the top with its slices
check-scan: check-scan-slice check-scan-top

check-scan-slice: $(CELL_MODELS)
	@test -f $(SLICE_FINAL_NETLIST) || { echo "FAIL  scan: no netlist at $(SLICE_FINAL_NETLIST)"; exit 1; }
	flops=$$(grep -cE '^\s*SDF[HL]x' $(SLICE_FINAL_NETLIST)); \
	  $(call simulate_gates,scan_tb,-DSCAN_TOP=hcb_slice -DSCAN_CHAINS=4 $(CELL_MODELS) $(SLICE_FINAL_NETLIST) \
	    $(MEMORY_MODELS) scripts/scan_tb.sv +flops=$$flops) > $(CHECKS)/scan_hcb_slice.log 2>&1; \
	  status=$$?; grep -E '^SCAN' $(CHECKS)/scan_hcb_slice.log | tail -25; \
	  grep -q '^SCAN PASS' $(CHECKS)/scan_hcb_slice.log && exit $$status; exit 1

check-scan-top: $(CELL_MODELS)
	@test -f $(SLICE_FINAL_NETLIST) || { echo "FAIL  scan: no netlist at $(SLICE_FINAL_NETLIST)"; exit 1; }
	@test -f $(TOP_FINAL_NETLIST) || { echo "FAIL  scan: no netlist at $(TOP_FINAL_NETLIST)"; exit 1; }
	slices=$$(grep -cE '^\s*hcb_slice\s' $(TOP_FINAL_NETLIST)); \
	  flops=$$(( $$(grep -cE '^\s*SDF[HL]x' $(TOP_FINAL_NETLIST)) \
	    + slices * $$(grep -cE '^\s*SDF[HL]x' $(SLICE_FINAL_NETLIST)) )); \
	  $(call simulate_gates,scan_tb,-DSCAN_TOP=kippen_hcb -DSCAN_CHAINS=20 $(CELL_MODELS) $(SLICE_FINAL_NETLIST) \
	    $(TOP_FINAL_NETLIST) $(MEMORY_MODELS) scripts/scan_tb.sv +flops=$$flops) > $(CHECKS)/scan_kippen_hcb.log 2>&1; \
	  status=$$?; grep -E '^SCAN' $(CHECKS)/scan_kippen_hcb.log | tail -25; \
	  grep -q '^SCAN PASS' $(CHECKS)/scan_kippen_hcb.log && exit $$status; exit 1

# control outputs known after reset, from unknown registers, on the RTL and on the final netlists
check-xprop: $(CELL_MODELS)
	$(call simulate,xprop_tb,$(CHECKS)/cells/asap7_L.v $(MEMORY_MODELS) $(call design_files,design.json) \
	  scripts/xprop_tb.sv) > $(CHECKS)/xprop_rtl.log 2>&1; \
	  status=$$?; grep -E '^XPROP' $(CHECKS)/xprop_rtl.log | tail -25; \
	  grep -q '^XPROP PASS' $(CHECKS)/xprop_rtl.log && exit $$status; exit 1

check-xprop-netlist: $(CELL_MODELS)
	@test -f $(SLICE_FINAL_NETLIST) || { echo "FAIL  xprop: no netlist at $(SLICE_FINAL_NETLIST)"; exit 1; }
	@test -f $(TOP_FINAL_NETLIST) || { echo "FAIL  xprop: no netlist at $(TOP_FINAL_NETLIST)"; exit 1; }
	$(call simulate_gates,xprop_tb,$(CELL_MODELS) $(SLICE_FINAL_NETLIST) $(TOP_FINAL_NETLIST) $(MEMORY_MODELS) \
	  scripts/xprop_tb.sv) > $(CHECKS)/xprop_netlist.log 2>&1; \
	  status=$$?; grep -E '^XPROP' $(CHECKS)/xprop_netlist.log | tail -25; \
	  grep -q '^XPROP PASS' $(CHECKS)/xprop_netlist.log && exit $$status; exit 1

# the write latency of every bank, from the testbench's latency run
BENCH_LOG ?= $(BUILD)/bench/bench/run.test=latency.log

latency-table:
	commit=$$(git log -1 --format=%h -- rtl tb design.json designs); \
	  git diff --quiet HEAD -- rtl tb design.json designs || commit=$$commit-modified; \
	  tclsh scripts/latency_table.tcl '$(BENCH_LOG)' doc/write_latency.rst $$commit

# sustained ingress on the mixed workload at eight banks per slice, from a copy of the RTL
BANKS_RTL ?= rtl
BANKS_DIR := $(CHECKS)/banks8
BANKS_JOBS ?= 4
BANKS_FILES = $(BANKS_DIR)/timescale.sv $(patsubst rtl/%,$(BANKS_DIR)/rtl/%,$(call design_files,design.json)) \
  $(MEMORY_MODELS) tb/hcb_ref_model.sv tb/kippen_hcb_tb.sv $(CHECKS)/cells/asap7_L.v

check-workload-banks: SIM_THREADS = 1
check-workload-banks: $(CHECKS)/cells/asap7_L.v
	BANKS_RTL=$(BANKS_RTL) BANKS_DIR=$(BANKS_DIR) BANKS_JOBS=$(BANKS_JOBS) \
	  SIMULATE='$(call simulate,kippen_hcb_tb,$(BANKS_FILES))' bash scripts/check_workload_banks.sh

# flat timing and the clock tree across both levels, in both modes at both corners
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
flat_env = TOP_NETLIST=$(TOP_FINAL_NETLIST) SLICE_NETLIST=$(SLICE_FINAL_NETLIST) REPORTS=$(CHECKS)/flat
flat_run = MODE=$(1) CORNER=$(2) TOP_SPEF=$(TOP_SPEF_$(2)) SLICE_SPEF=$(SLICE_SPEF_$(2)) $(4) $(flat_env) \
  $(PNR) -threads 2 -exit scripts/$(3).tcl > $(CHECKS)/flat/$(3)_$(1)_$(2).log 2>&1 || status=1; \
  grep -E '^(PASS|FAIL|OPEN|N/A|NOTE) ' $(CHECKS)/flat/$(3)_$(1)_$(2).log \
  || { echo "FAIL  $(3) $(1)/$(2) did not run, see $(CHECKS)/flat/$(3)_$(1)_$(2).log"; status=1; };

check-flat-timing:
	@mkdir -p $(CHECKS)/flat
	@status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,$(mode),$(corner),flat_timing,IDEAL_CLOCKS=$(IDEAL_CLOCKS)))) exit $$status

check-clocks:
	@mkdir -p $(CHECKS)/flat
	@status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_run,$(mode),$(corner),flat_clocks))) exit $$status

# static drop at the top with the slices' supply pins in pieces, where the sign-off command's
# analysis ties each slice to the grid at its pin centres (signoff/pending, kippen_hcb:ir)
SLICE_POWER_MW ?= $(shell awk -F, '$$1 == "hcb_slice" && $$2 == "power_mw" {print $$3}' runs/signoff.csv)
SLICE_PIN_PIECE ?= 1.08

check-top-ir:
	@mkdir -p $(CHECKS)/ir
	FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(TOP_FINAL_DEF) $(top_views_env) SLICE_POWER_MW='$(SLICE_POWER_MW)' \
	  SLICE_PIN_PIECE=$(SLICE_PIN_PIECE) REPORTS=$(CHECKS)/ir \
	  $(OPENROAD) -no_splash -threads 2 -exit scripts/check_top_ir.tcl > $(CHECKS)/ir/check_top_ir.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|PASSED|FAILED)' $(CHECKS)/ir/check_top_ir.log || tail -5 $(CHECKS)/ir/check_top_ir.log; \
	  grep -q '^PASSED' $(CHECKS)/ir/check_top_ir.log && exit $$status; exit 1

# netlists and placement parasitics of the placed layouts, for CHECK_STAGE=placed
placed-exports: $(CHECKS)/placed/hcb_slice.v $(CHECKS)/placed/kippen_hcb.v

$(CHECKS)/placed/hcb_slice.v: $(LAYOUT)/hcb_slice/7_detail_place.def scripts/export_placed.tcl
	@mkdir -p $(@D)
	LEVEL=hcb_slice PLACED_DEF=$< OUT_NETLIST=$@ OUT_SPEF=$(@D)/hcb_slice.spef \
	  $(OPENROAD) -no_splash -threads 2 -exit scripts/export_placed.tcl > $(@D)/hcb_slice.log 2>&1 \
	  || (tail -20 $(@D)/hcb_slice.log; exit 1)

$(CHECKS)/placed/kippen_hcb.v: $(LAYOUT)/kippen_hcb/7_detail_place.def scripts/export_placed.tcl
	@mkdir -p $(@D)
	LEVEL=kippen_hcb PLACED_DEF=$< OUT_NETLIST=$@ OUT_SPEF=$(@D)/kippen_hcb.spef $(top_views_env) \
	  $(OPENROAD) -no_splash -threads 2 -exit scripts/export_placed.tcl > $(@D)/kippen_hcb.log 2>&1 \
	  || (tail -20 $(@D)/kippen_hcb.log; exit 1)
