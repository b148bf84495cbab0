{
  "top": "hcb_slice",
  "files": [
    "rtl/common/hcb_pkg.sv",
    "rtl/common/hcb_clock_gate.sv",
    "rtl/slice/hcb_bank_ram.sv",
    "rtl/slice/hcb_write_router.sv",
    "rtl/slice/hcb_bank.sv",
    "rtl/slice/hcb_commit.sv",
    "rtl/slice/hcb_read_engine.sv",
    "rtl/slice/hcb_drain.sv",
    "rtl/slice/hcb_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.678168, "target_ns": 0.678168}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "kippen_hcb_tb",
    "files": [
      "rtl/top/hcb_reset_sync.sv",
      "rtl/top/hcb_ingress.sv",
      "rtl/top/hcb_deinterleave.sv",
      "rtl/top/hcb_address.sv",
      "rtl/top/hcb_align.sv",
      "rtl/top/hcb_crossbar.sv",
      "rtl/top/hcb_allocator.sv",
      "rtl/top/hcb_tracker.sv",
      "rtl/top/hcb_prior_ram.sv",
      "rtl/top/hcb_prior_buffer.sv",
      "rtl/top/hcb_readout.sv",
      "rtl/top/hcb_egress.sv",
      "rtl/top/hcb_csr.sv",
      "rtl/top/kippen_hcb.sv",
      "tb/models/fakeram7_256x256.sv",
      "tb/hcb_tb_pkg.sv",
      "tb/hcb_ref_model.sv",
      "tb/kippen_hcb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_sw",
    "plusargs": ["+test=workload", "+test=latency", "+test=reset", "+test=backpressure", "+test=registers",
                 "+test=formats", "+test=errors", "+test=tracker", "+test=prior_timing"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/hcb_ref_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/hcb_slice/config.tcl", "sdc": ["constraints/hcb_slice/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
