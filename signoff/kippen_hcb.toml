include = "signoff/kippen_hcb.limits.toml"
design = "design.json"

[files]
synth = "build/kippen_hcb/synth/synth.v"
def = "build/layout/kippen_hcb/final/kippen_hcb.def"
gds = "build/kippen_hcb/views/kippen_hcb.gds"

# scan is added by the layout, so the synthesized netlist and the RTL have none of it
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enable are added by the layout"

[[mode]]
name = "func"
sdc = ["constraints/kippen_hcb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kippen_hcb/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "hcb_slice"
lef = "build/hcb_slice/views/hcb_slice.lef"
gds = "build/hcb_slice/views/hcb_slice.gds"
lib = { slow = "build/hcb_slice/views/hcb_slice_slow.lib", typical = "build/hcb_slice/views/hcb_slice_typical.lib", fast = "build/hcb_slice/views/hcb_slice_fast.lib" }
