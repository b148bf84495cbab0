include = "signoff/kippen_hcb.limits.toml"
design = "design.json"

[files]
synth = "build/kippen_hcb/synth/synth.v"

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
lib = { slow = "build/hcb_slice/views/hcb_slice_slow.lib", typical = "build/hcb_slice/views/hcb_slice_typical.lib", fast = "build/hcb_slice/views/hcb_slice_fast.lib" }
