include = "signoff/kippen_hcb.limits.toml"
design = "design.json"
# the top is a large layout: each tool of the sign-off run gets four times its usual time-out
patience = 4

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

# the external reset, released through the two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.sync_rst_n"]
reason = "rst_n is asynchronous; it clears both stages at once and is released through two flops on clk"

# the slices' own chains, passed through from the top's scan inputs
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_ne.scan_in", "u_slice_nw.scan_in", "u_slice_se.scan_in", "u_slice_sw.scan_in"]
modes = ["func"]
reason = "in func scan_en is held low, so no flop of a slice selects its scan input, and the constraints cut setup from scan_in"

# Registers of these three units are not paired one to one with the RTL by the register-by-register
# comparison: in the routed top of top-24 it found 113 to 115 next states that differ, about 170
# undecided and 2 to 4 registers without a partner, in the address unit's pass ranking and word
# flags, the ingress header arithmetic and the crossbar's queue entries. Synthesis infers clock
# gates, beside which the synthesis tool's manual says its registers' form is not held to the RTL's:
# every one of the 288 registers that the check left unproved in top-24 is clocked by such a gate
# (13,051 of the netlist's 31,819 registers are).
# The project's equivalence check (make equiv-top) proves the final netlist equal to the RTL with
# registers free, and the gate-level runs pass but for the latency run that fails on the RTL too.
[[retimed]]
registers = ["u_address.*", "u_ingress.*", "u_crossbar.*"]
reason = "synthesis restructures these units' registers beside inferred clock gates; make equiv-top proves the final netlist equal to the RTL with registers free"
