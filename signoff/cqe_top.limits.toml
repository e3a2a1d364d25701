# Assembled top: distributor, four slices and the sequencer.
kind = "block"
kit = "asap7"

# Twice the top's planned 10,000 cells of its own.
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.176

# Scan shift binds first, so the functional periods below never apply to it.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

# Shift mode: every port, half the shift period outside.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# West edge: receive pipeline.
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# East edge: host interface.
[[timing.port]]
name = "wack_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cqe_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# South edge: register ring on ring_clk.
[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained workload: one descriptor in and one completion entry out per cycle.
[[goal]]
figure = "bench_desc_per_kcycle"
min = 1000

[[goal]]
figure = "bench_cqe_per_kcycle"
min = 1000

# Head-message latency, acknowledgment to completion entry, without contention.
[[goal]]
figure = "bench_head_latency_max_cycles"
max = 14

# Outline at RTL freeze: the slice at 54% and the sequencer at 52% starting utilization,
# 12 um channels and 1.4:1 give a die of 414.9 x 296.3 um.
[[goal]]
figure = "die_area_um2"
max = 123000
