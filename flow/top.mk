.PHONY: top-route top-final top-views

TOP_LAYOUT := $(LAYOUT)/kippen_hcb
TOP_FINAL := $(TOP_LAYOUT)/final
TOP_HANDOFF_DIR := $(BUILD)/kippen_hcb/views

# the top's late stages set their own settings and run the common scripts
$(TOP_LAYOUT)/8_clock_tree.key: tools/clock_tree.tcl $(SLICE_VIEW_FILES)
$(TOP_LAYOUT)/9_tree_repair.key: flow/tree_repair.tcl
$(TOP_LAYOUT)/10_global_route.key: flow/global_route.tcl
$(TOP_LAYOUT)/11_detail_route.key: flow/detail_route.tcl
$(TOP_LAYOUT)/12_eco.key: flow/eco.tcl flow/kippen_hcb/edge_rail.tcl flow/kippen_hcb/port_skew.tcl
$(TOP_LAYOUT)/14_final.key: flow/final.tcl

# routed timing in every mode and corner on extracted parasitics, clocks and router markers
$(TOP_LAYOUT)/reports/%_summary.txt: $(TOP_LAYOUT)/%.key flow/kippen_hcb/route_report.tcl flow/route_report.tcl \
  | $(TOP_LAYOUT)/%.odb
	$(flow_env_kippen_hcb) STAGE=$* $(PNR) -exit flow/kippen_hcb/route_report.tcl > $(TOP_LAYOUT)/$*_report.log 2>&1 \
	  || (tail -20 $(TOP_LAYOUT)/$*_report.log; exit 1)
	@cat $@

# GDS, the cells' and the slice's layouts merged into the final DEF; the prior macros and the
# slice's banks have no layout
$(TOP_HANDOFF_DIR)/kippen_hcb.gds: $(TOP_LAYOUT)/14_final.key $(SLICE_VIEWS)/hcb_slice.gds flow/gds_merge.py | $(TOP_LAYOUT)/14_final.odb
	@mkdir -p $(@D) $(TOP_FINAL)
	sed 's|<lef-files>.*</lef-files>||' $(PLATFORM_DIR)/KLayout/asap7.lyt > $(TOP_FINAL)/asap7.lyt
	DESIGN=kippen_hcb KLAYOUT_TECH=$(TOP_FINAL)/asap7.lyt GDS_DEF=$(TOP_LAYOUT)/14_final.def \
	  GDS_LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF_DIR)/fakeram7_256x256.lef $(SLICE_VIEWS)/hcb_slice.lef" \
	  GDS_CELLS="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	    $(SLICE_VIEWS)/hcb_slice.gds" \
	  GDS_ALLOW_EMPTY="^(fakeram7_256x256|fakeram_256x64)$$" GDS_OUT=$@ \
	  $(PYTHON) flow/gds_merge.py > $(TOP_LAYOUT)/gds_merge.log 2>&1 || (tail -20 $(TOP_LAYOUT)/gds_merge.log; exit 1)
	@tail -1 $(TOP_LAYOUT)/gds_merge.log

# netlist, parasitics and constraints as the final stage wrote them
TOP_HANDOFF := $(TOP_HANDOFF_DIR)/kippen_hcb.v $(TOP_HANDOFF_DIR)/kippen_hcb_func.sdc $(TOP_HANDOFF_DIR)/kippen_hcb_shift.sdc \
  $(foreach corner,slow typical fast,$(TOP_HANDOFF_DIR)/kippen_hcb_$(corner).spef)
$(TOP_HANDOFF): $(TOP_HANDOFF_DIR)/%: $(TOP_LAYOUT)/14_final.key | $(TOP_LAYOUT)/14_final.odb
	@mkdir -p $(@D)
	cp $(TOP_FINAL)/$* $@

# the routed top with its two top signal layers
$(TOP_LAYOUT)/reports/layout.png: $(TOP_LAYOUT)/14_final.key scripts/picture.tcl | $(TOP_LAYOUT)/14_final.odb
	PICTURE_LEFS="$(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(picture_lefs_kippen_hcb)" PICTURE_LAYERS="M6 M7" \
	PICTURE_DEF=$(TOP_LAYOUT)/14_final.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit scripts/picture.tcl > $(TOP_LAYOUT)/picture_final.log 2>&1 \
	  || (tail -20 $(TOP_LAYOUT)/picture_final.log; exit 1)
	convert $@ -resize 800x -colors 64 $(TOP_LAYOUT)/reports/layout_small.png

# the top's abstract and timing views, one corner a session, for integration
$(TOP_LAYOUT)/views.key: flow/kippen_hcb/views.tcl flow/common.tcl flow/kippen_hcb/config.tcl \
  $(wildcard constraints/kippen_hcb/*.sdc) $(TOP_LAYOUT)/14_final.key FORCE
	$(content_key)

$(TOP_HANDOFF_DIR)/kippen_hcb.lef: $(TOP_LAYOUT)/views.key | $(TOP_LAYOUT)/14_final.odb
	@mkdir -p $(@D)
	$(flow_env_kippen_hcb) VIEWS=$(TOP_HANDOFF_DIR) VIEW_CORNER=abstract $(PNR) -exit flow/kippen_hcb/views.tcl \
	  > $(TOP_LAYOUT)/views_abstract.log 2>&1 || (tail -20 $(TOP_LAYOUT)/views_abstract.log; exit 1)

$(TOP_HANDOFF_DIR)/kippen_hcb_%.lib: $(TOP_LAYOUT)/views.key | $(TOP_LAYOUT)/14_final.odb
	@mkdir -p $(@D)
	$(flow_env_kippen_hcb) VIEWS=$(TOP_HANDOFF_DIR) VIEW_CORNER=$(if $(filter slow,$*),ss,$(if $(filter typical,$*),tt,ff)) \
	  $(PNR) -exit flow/kippen_hcb/views.tcl > $(TOP_LAYOUT)/views_$*.log 2>&1 || (tail -20 $(TOP_LAYOUT)/views_$*.log; exit 1)

# the final DEF with instance names escaped as OpenROAD keeps them, for the sign-off command
$(TOP_FINAL)/kippen_hcb.def: $(TOP_LAYOUT)/14_final.key flow/openroad_def.py | $(TOP_LAYOUT)/14_final.odb
	$(PYTHON) flow/openroad_def.py $(TOP_LAYOUT)/14_final.def $@

top-views: $(TOP_HANDOFF_DIR)/kippen_hcb.gds $(TOP_HANDOFF) $(TOP_HANDOFF_DIR)/kippen_hcb.lef \
  $(foreach corner,slow typical fast,$(TOP_HANDOFF_DIR)/kippen_hcb_$(corner).lib)
top-route: $(TOP_LAYOUT)/reports/11_detail_route_summary.txt
top-final: $(TOP_LAYOUT)/reports/14_final_summary.txt $(TOP_LAYOUT)/reports/layout.png $(TOP_FINAL)/kippen_hcb.def top-views
