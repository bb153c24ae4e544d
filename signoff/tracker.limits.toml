kind = "block"
kit = "asap7"
cells = 32000                      # twice the estimate of 16,000 own cells

[limits]
ir_drop_pct = 1.9                  # top share of 2.5% per rail

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9259                 # 1.08 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["loop_*"]
modes = ["func"]
output_ns = [0.0, 0.500]
load_ff = 10.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_throughput_bits_per_cycle"
min = 1536

[[goal]]
figure = "bench_latency_max_cycles"
max = 72

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 101230                       # outline at 53% starting utilization of the frozen netlists: 777.816 x 130.14 um
