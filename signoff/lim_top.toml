include = "signoff/lim_top.limits.toml"
design = "designs/lim_top.json"

[vars]
tile_views = "build/lim_top/tile_abstract"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lim_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lim_top.sdc"]

# CLOCKS
# The PHY keeps rx_clk running in shift, where it only launches the words
# that the front end's input register ignores.
[[timing.clock]]
name = "rx_clk"
modes = ["shift"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.027]

# PORTS
# Neighbouring blocks drive every input through a BUFx4 and load every
# output with 4 fF.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["scan_en", "scan_in*"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 50]

[[timing.port]]
name = ["step_trigger"]
modes = ["shift"]
input_pct = [0, 50]

[[timing.port]]
name = ["status_*"]
modes = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name = ["probe_*"]
modes = ["shift"]
output_pct = [0, 40]

[[timing.analog_port]]
name = ["link_rx_p", "link_rx_n"]
reason = "serial input pair, wired straight to the PHY's analog rx_p and rx_n"

# MACROS
[[macro]]
name = "lim_tile"
lef = "$tile_views/lim_tile.lef"
lib = { slow = "$tile_views/lim_tile_slow.lib", typical = "$tile_views/lim_tile_typical.lib", fast = "$tile_views/lim_tile_fast.lib" }

[[macro]]
name = "serdes_rx_phy"
lef = "views/serdes_rx_phy.lef"
lib = { slow = "views/serdes_rx_phy_ss.lib", typical = "views/serdes_rx_phy_tt.lib", fast = "views/serdes_rx_phy_ff.lib" }
model = ["tb/lim_phy_pkg.sv", "tb/serdes_rx_phy_model.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.sv"]
