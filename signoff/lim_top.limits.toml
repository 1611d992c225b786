# lim_top: the solver top with four tiles and the receive PHY
kind = "block"
kit = "asap7"
cells = 34000                     # ceiling: twice the top's own estimate of 17,000

[limits]
ir_drop_pct = 1.5                 # the top's share of the 2% budget

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888                # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0                   # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 3.2                   # PHY recovered clock, 312.5 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["probe_*"]
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = ["step_trigger"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["status_*"]
modes = ["func"]
output_pct = [0, 50]

[[goal]]
figure = "bench_step_cycles"      # FIGURE step_cycles: trigger to ready, full capacity
max = 320

[[goal]]
figure = "bench_capture_to_probe_cycles"   # FIGURE capture_to_probe_cycles: gate capture to the step's first probe word
max = 360

[[goal]]
figure = "bench_capture_to_probe_spread"   # FIGURE capture_to_probe_spread: largest minus smallest over the steps of the run
max = 0

[[goal]]
figure = "die_area_um2"           # four tiles at 53%, 10 um channel and spine, PHY with its 8 um keep-out: about 307.7 x 246.0 um
max = 76000
