# lim_tile: the solver tile, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 44000                     # ceiling: twice the estimate of 22,000

[limits]
ir_drop_pct = 0.5                 # the tile's share of the 2% budget

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_64x64 = 1.5, fakeram7_128x64 = 1.5, fakeram7_256x32 = 1.5 }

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
name = "*"
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"           # outline at 53% utilization from the first synthesis: 119.772 x 117.99 um
max = 14150
