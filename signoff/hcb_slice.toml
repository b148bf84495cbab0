include = "signoff/hcb_slice.limits.toml"
design = "designs/hcb_slice.json"

[files]
synth = "build/hcb_slice/synth/synth.v"
def = "build/layout/hcb_slice/14_final.def"
gds = "build/hcb_slice/views/hcb_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/hcb_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hcb_slice/shift.sdc"]

# scan is added by the layout, so the synthesized netlist and the RTL have none of it
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the clock gates' test enable are added by the layout"

# slice ports are registered on both sides: the top takes 40% of the period
# up to a slice input and 60% from a slice output
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
