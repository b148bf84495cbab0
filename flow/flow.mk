LAYOUT ?= $(BUILD)/layout
FLOW_THREADS ?= 8
PYTHON ?= python3
OPENROAD ?= openroad

SLICE_VIEWS := $(BUILD)/hcb_slice/views
SLICE_NETLIST := $(BUILD)/hcb_slice/synth/synth.v
TOP_NETLIST := $(BUILD)/kippen_hcb/synth/synth.v
SLICE_VIEW_FILES := $(SLICE_VIEWS)/hcb_slice.lef $(SLICE_VIEWS)/hcb_slice_slow.lib $(SLICE_VIEWS)/hcb_slice_fast.lib \
  $(SLICE_VIEWS)/hcb_slice_typical.lib

STAGES := 1_floorplan 2_power 3_taps 4_scan_swap 5_global_place 6_scan_stitch 7_detail_place \
  8_clock_tree 9_tree_repair 10_global_route 11_detail_route 12_eco 13_fill 14_final
previous_2_power := 1_floorplan
previous_3_taps := 2_power
previous_4_scan_swap := 3_taps
previous_5_global_place := 4_scan_swap
previous_6_scan_stitch := 5_global_place
previous_7_detail_place := 6_scan_stitch
previous_8_clock_tree := 7_detail_place
previous_9_tree_repair := 8_clock_tree
previous_10_global_route := 9_tree_repair
previous_11_detail_route := 10_global_route
previous_12_eco := 11_detail_route
previous_13_fill := 12_eco
previous_14_final := 13_fill
stage_name = $(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1))

.PHONY: layout slice-layout top-layout slice-views slice-route slice-final
.DELETE_ON_ERROR:
FORCE:

layout: slice-layout top-layout

# wall time and peak memory of each stage, beside its log
STAGE_TIME ?= /usr/bin/time -f "%e s, %M kB"

# settings that each level's scripts read
flow_env_hcb_slice = LEVEL=hcb_slice WORK=$(LAYOUT)/hcb_slice THREADS=$(FLOW_THREADS) \
  NETLIST=$(SLICE_NETLIST) SDC=constraints/hcb_slice/func.sdc
flow_env_kippen_hcb = LEVEL=kippen_hcb WORK=$(LAYOUT)/kippen_hcb THREADS=$(FLOW_THREADS) \
  NETLIST=$(TOP_NETLIST) SDC=constraints/kippen_hcb/func.sdc \
  SLICE_LEF=$(SLICE_VIEWS)/hcb_slice.lef SLICE_LIB_SLOW=$(SLICE_VIEWS)/hcb_slice_slow.lib \
  SLICE_LIB_FAST=$(SLICE_VIEWS)/hcb_slice_fast.lib SLICE_LIB_TYPICAL=$(SLICE_VIEWS)/hcb_slice_typical.lib

# inputs besides the scripts, by level and stage
inputs_hcb_slice_1_floorplan := $(SLICE_NETLIST)
inputs_hcb_slice_5_global_place := $(wildcard constraints/hcb_slice/*.sdc)
inputs_hcb_slice_8_clock_tree := tools/clock_tree.tcl
inputs_hcb_slice_report := $(wildcard constraints/hcb_slice/*.sdc)
inputs_kippen_hcb_1_floorplan := $(TOP_NETLIST) $(SLICE_VIEWS)/hcb_slice.lef
inputs_kippen_hcb_5_global_place := $(wildcard constraints/kippen_hcb/*.sdc) $(SLICE_VIEW_FILES)
inputs_kippen_hcb_report := $(wildcard constraints/kippen_hcb/*.sdc) $(SLICE_VIEW_FILES)

# a level's own script for a stage wins over the common one
stage_script = $(firstword $(wildcard flow/$(1)/$(call stage_name,$(2)).tcl) flow/$(call stage_name,$(2)).tcl)

# Each stage has a key, the hash of its scripts, settings and inputs and of the previous stage's
# key. A key file is rewritten only when its hash changes, so make redoes a stage only when
# something that it reads has changed, whatever the files' times.
define content_key
@mkdir -p $(@D)
@cat $(filter-out FORCE,$^) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define stage_rules
$(LAYOUT)/$(1)/$(2).key: $(call stage_script,$(1),$(2)) flow/common.tcl flow/$(1)/config.tcl \
  $(inputs_$(1)_$(2)) $(if $(3),$(LAYOUT)/$(1)/$(3).key) FORCE
	$$(content_key)

$(LAYOUT)/$(1)/$(2).odb: $(LAYOUT)/$(1)/$(2).key | $(if $(3),$(LAYOUT)/$(1)/$(3).odb)
	$(flow_env_$(1)) $(STAGE_TIME) -o $(LAYOUT)/$(1)/$(2).time $(PNR) -exit $(call stage_script,$(1),$(2)) \
	  > $(LAYOUT)/$(1)/$(2).log 2>&1 || (tail -20 $(LAYOUT)/$(1)/$(2).log; exit 1)
	@printf '%s: ' $(2); cat $(LAYOUT)/$(1)/$(2).time
endef

define level_rules
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(1),$(stage),$(previous_$(stage)))))

$(LAYOUT)/$(1)/reports.key: flow/report.tcl tools/layout_report.tcl flow/common.tcl flow/$(1)/config.tcl \
  $(inputs_$(1)_report) $(LAYOUT)/$(1)/7_detail_place.key FORCE
	$$(content_key)

# timing in both modes at SS, utilization and congestion
$(LAYOUT)/$(1)/reports/layout_summary.txt: $(LAYOUT)/$(1)/reports.key | $(LAYOUT)/$(1)/7_detail_place.odb
	$(flow_env_$(1)) MODE=func $(PNR) -exit flow/report.tcl > $(LAYOUT)/$(1)/8_report_func.log 2>&1 \
	  || (tail -20 $(LAYOUT)/$(1)/8_report_func.log; exit 1)
	$(flow_env_$(1)) MODE=shift SDC=constraints/$(1)/shift.sdc $(PNR) -exit flow/report.tcl \
	  > $(LAYOUT)/$(1)/8_report_shift.log 2>&1 || (tail -20 $(LAYOUT)/$(1)/8_report_shift.log; exit 1)
	@cat $(LAYOUT)/$(1)/reports/*_summary.txt

$(LAYOUT)/$(1)/reports/placement.png: $(LAYOUT)/$(1)/reports.key scripts/picture.tcl | $(LAYOUT)/$(1)/7_detail_place.odb
	PICTURE_LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(picture_lefs_$(1))" \
	PICTURE_DEF=$(LAYOUT)/$(1)/7_detail_place.def PICTURE_PNG=$(abspath $$@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/picture.tcl > $(LAYOUT)/$(1)/9_picture.log 2>&1 \
	  || (tail -20 $(LAYOUT)/$(1)/9_picture.log; exit 1)
	convert $$@ -resize 800x -colors 64 $(LAYOUT)/$(1)/reports/placement_small.png
endef

picture_lefs_hcb_slice := $(LEF_DIR)/fakeram_256x64.lef
picture_lefs_kippen_hcb := $(LEF_DIR)/fakeram7_256x256.lef $(SLICE_VIEWS)/hcb_slice.lef

$(eval $(call level_rules,hcb_slice))
$(eval $(call level_rules,kippen_hcb))

# the slice's abstract and timing views for the top, one corner a session, from the final layout
$(LAYOUT)/hcb_slice/views.key: flow/views.tcl flow/common.tcl flow/hcb_slice/config.tcl \
  $(wildcard constraints/hcb_slice/*.sdc) $(LAYOUT)/hcb_slice/14_final.key FORCE
	$(content_key)

$(SLICE_VIEWS)/hcb_slice.lef: $(LAYOUT)/hcb_slice/views.key | $(LAYOUT)/hcb_slice/14_final.odb
	$(flow_env_hcb_slice) VIEWS=$(SLICE_VIEWS) VIEW_CORNER=abstract $(PNR) -exit flow/views.tcl \
	  > $(LAYOUT)/hcb_slice/views_abstract.log 2>&1 || (tail -20 $(LAYOUT)/hcb_slice/views_abstract.log; exit 1)

$(SLICE_VIEWS)/hcb_slice_%.lib: $(LAYOUT)/hcb_slice/views.key | $(LAYOUT)/hcb_slice/14_final.odb
	$(flow_env_hcb_slice) VIEWS=$(SLICE_VIEWS) VIEW_CORNER=$(if $(filter slow,$*),ss,$(if $(filter typical,$*),tt,ff)) $(PNR) -exit flow/views.tcl \
	  > $(LAYOUT)/hcb_slice/views_$*.log 2>&1 || (tail -20 $(LAYOUT)/hcb_slice/views_$*.log; exit 1)

# GDS, the cells' layouts merged into the final DEF by KLayout; the banks have no layout
SLICE_FINAL := $(LAYOUT)/hcb_slice/final
$(SLICE_VIEWS)/hcb_slice.gds: $(LAYOUT)/hcb_slice/14_final.key flow/gds_merge.py | $(LAYOUT)/hcb_slice/14_final.odb
	@mkdir -p $(@D)
	sed 's|<lef-files>.*</lef-files>||' $(PLATFORM_DIR)/KLayout/asap7.lyt > $(SLICE_FINAL)/asap7.lyt
	DESIGN=hcb_slice KLAYOUT_TECH=$(SLICE_FINAL)/asap7.lyt GDS_DEF=$(LAYOUT)/hcb_slice/14_final.def \
	  GDS_LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF_DIR)/fakeram_256x64.lef" \
	  GDS_CELLS="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  GDS_ALLOW_EMPTY="^fakeram_256x64$$" GDS_OUT=$@ \
	  $(PYTHON) flow/gds_merge.py > $(LAYOUT)/hcb_slice/gds_merge.log 2>&1 || (tail -20 $(LAYOUT)/hcb_slice/gds_merge.log; exit 1)

# netlist, parasitics and constraints as the final stage wrote them
SLICE_HANDOFF := $(SLICE_VIEWS)/hcb_slice.v $(SLICE_VIEWS)/hcb_slice_func.sdc $(SLICE_VIEWS)/hcb_slice_shift.sdc \
  $(foreach corner,slow typical fast,$(SLICE_VIEWS)/hcb_slice_$(corner).spef)
$(SLICE_HANDOFF): $(SLICE_VIEWS)/%: $(LAYOUT)/hcb_slice/14_final.key | $(LAYOUT)/hcb_slice/14_final.odb
	@mkdir -p $(@D)
	cp $(SLICE_FINAL)/$* $@

# the final DEF with instance names escaped as OpenROAD keeps them, for the sign-off command
$(SLICE_FINAL)/hcb_slice.def: $(LAYOUT)/hcb_slice/14_final.key flow/openroad_def.py | $(LAYOUT)/hcb_slice/14_final.odb
	$(PYTHON) flow/openroad_def.py $(LAYOUT)/hcb_slice/14_final.def $@

# routed timing in every mode and corner on extracted parasitics, clocks and router markers
$(LAYOUT)/hcb_slice/reports/%_summary.txt: $(LAYOUT)/hcb_slice/%.key flow/route_report.tcl | $(LAYOUT)/hcb_slice/%.odb
	$(flow_env_hcb_slice) STAGE=$* $(PNR) -exit flow/route_report.tcl > $(LAYOUT)/hcb_slice/$*_report.log 2>&1 \
	  || (tail -20 $(LAYOUT)/hcb_slice/$*_report.log; exit 1)
	@cat $@

# the routed slice with its two top layers
$(LAYOUT)/hcb_slice/reports/layout.png: $(LAYOUT)/hcb_slice/14_final.key scripts/picture.tcl | $(LAYOUT)/hcb_slice/14_final.odb
	PICTURE_LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(picture_lefs_hcb_slice)" PICTURE_LAYERS="M5 M6" \
	PICTURE_DEF=$(LAYOUT)/hcb_slice/14_final.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/picture.tcl > $(LAYOUT)/hcb_slice/picture_final.log 2>&1 \
	  || (tail -20 $(LAYOUT)/hcb_slice/picture_final.log; exit 1)
	convert $@ -resize 800x -colors 64 $(LAYOUT)/hcb_slice/reports/layout_small.png

# targets by level and stage
$(foreach stage,$(STAGES),$(eval .PHONY: slice-$(call stage_name,$(stage)) top-$(call stage_name,$(stage))))
$(foreach stage,$(STAGES),$(eval slice-$(call stage_name,$(stage)): $(LAYOUT)/hcb_slice/$(stage).odb))
$(foreach stage,$(STAGES),$(eval top-$(call stage_name,$(stage)): $(LAYOUT)/kippen_hcb/$(stage).odb))

slice-views: $(SLICE_VIEW_FILES) $(SLICE_VIEWS)/hcb_slice.gds $(SLICE_HANDOFF)
slice-layout: $(LAYOUT)/hcb_slice/reports/layout_summary.txt $(LAYOUT)/hcb_slice/reports/placement.png
slice-route: $(LAYOUT)/hcb_slice/reports/11_detail_route_summary.txt
slice-final: $(LAYOUT)/hcb_slice/reports/14_final_summary.txt $(LAYOUT)/hcb_slice/reports/layout.png \
  $(SLICE_FINAL)/hcb_slice.def slice-views
top-layout: $(LAYOUT)/kippen_hcb/reports/layout_summary.txt $(LAYOUT)/kippen_hcb/reports/placement.png
-include flow/top.mk
