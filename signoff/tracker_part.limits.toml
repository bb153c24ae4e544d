kind = "block"
kit = "asap7"
cells = 56000                      # twice the estimate of 28,000

[limits]
ir_drop_pct = 0.6                  # partition share of 2.5% per rail

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9259
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 2.0   # estimate for each sram

[[goal]]
figure = "die_area_um2"
max = 10430                        # outline at 53% starting utilization of the frozen netlist: 88.992 x 117.18 um
