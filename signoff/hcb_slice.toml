include = "signoff/hcb_slice.limits.toml"
design = "designs/hcb_slice.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
