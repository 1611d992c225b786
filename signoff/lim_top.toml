include = ["signoff/lim_top.limits.toml", "signoff/lim_top.power.toml"]
design = "designs/lim_top.json"

[vars]
top = "build/lim_top/results/asap7/lim_top/base"
tile = "build/lim_tile/results/asap7/lim_tile/base"
tile_views = "build/lim_top/tile_abstract"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own scan segments are stitched after global placement, and the RTL ties scan_out low"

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

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches in the scan chains between clk and the link clock, open while clk is low; they feed scan inputs only"

# MACROS
[[macro]]
name = "lim_tile"
lef = "$tile_views/lim_tile.lef"
gds = "$tile/6_final.gds"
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
