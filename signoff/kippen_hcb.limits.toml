kind = "block"
kit = "asap7"
cells = 70000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678168
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "s_llr_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

[[timing.port]]
name = "s_prior_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "m_dec_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "m_wb_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
optional = true

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0

[power]
macro_mw.fakeram7_256x256 = 9.0

[[goal]]
figure = "bench_llr_per_cycle"
min = 60.0

[[goal]]
figure = "bench_write_latency_max"
max = 11.0

[[goal]]
figure = "write_latency_spread"
value = "bench_write_latency_max - bench_write_latency_min"
max = 0.0

[[goal]]
figure = "bench_early_decode_latency"
max = 23.0
