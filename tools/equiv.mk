# equivalence of each level's last layout netlist with its rtl
.PHONY: equiv equiv-slice equiv-top

SLICE_EQUIV_NETLIST ?= $(LAYOUT)/hcb_slice/final/hcb_slice.v
TOP_EQUIV_NETLIST ?= $(LAYOUT)/kippen_hcb/final/kippen_hcb.v

equiv: equiv-slice equiv-top

equiv-slice:
	SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) LIB_DIR=$(LIB_DIR) STAGES=$(SLICE_SYNTH)/stages \
	  bash tools/equiv.sh hcb_slice $(SLICE_EQUIV_NETLIST) $(BUILD)/equiv/hcb_slice

equiv-top:
	SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) LIB_DIR=$(LIB_DIR) STAGES=$(TOP_SYNTH)/stages \
	  SLICE_LIB=$(SLICE_SLOW_LIB) bash tools/equiv.sh kippen_hcb $(TOP_EQUIV_NETLIST) $(BUILD)/equiv/kippen_hcb
