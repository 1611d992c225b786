include = ["signoff/lim_top.limits.toml", "signoff/lim_top.power.toml"]
design = "designs/lim_top.json"

[vars]
top = "build/lim_top/results/asap7/lim_top/base"
eco = "build/lim_top/results/asap7/lim_top/eco"
final = "build/lim_top/results/asap7/lim_top/base"
tile = "build/lim_tile/results/asap7/lim_tile/base"
tile_views = "build/lim_top/tile_abstract"

# The final layout is the routed top of the main flow (make top-gds). The
# hold ECO (make top-eco) is not part of make signoff yet, since its route
# leaves markers (run 60); -D final=$eco signs off its layout instead.
[files]
synth = "$top/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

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

[[allow]]
what = "constant_output"
names = ["probe_data[62]", "probe_data[63]"]
reason = "upper bits of the probe word's tag in [63:60]; the tags in use, 1 for a probe pair and 2 for a PHY read, leave them 0"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.write_gray", "u_link_fifo.read_gray", "u_link_fifo.clear_request", "u_link_fifo.clear_ack",
        "u_phy.reg_ack", "u_phy.rx_locked", "u_reset.lock_lost"]
reason = "link FIFO Gray pointers and its clear handshake between the link and core clocks; the PHY's register acknowledge and lock status have no clock; the qualified lock loss is a link clock register read by the core"

[[crossing]]
scheme = "reset"
from = ["rst_n", "link_rst_n"]
to = ["u_reset.u_sync_core.meta", "u_reset.u_sync_link_core.meta", "u_reset.u_sync_link.meta", "u_reset.u_sync_core_link.meta",
      "u_reset.u_sync_core_phy.meta"]
reason = "each domain sees each reset through its own reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.g_entry[*].entry_data"]
to = ["u_link_fifo.read_data"]
reason = "FIFO words are read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_phy.reg_rdata"]
to = ["u_link_core.phy_read_data"]
reason = "the PHY holds its read data while reg_ack is high; it is captured after the synchronized acknowledge"

# MACROS
# The top is laid out with the tile's routing view, whose M5 obstructions
# cover only bands along its long edges. The top blocks M5 over the rest of
# each tile with routing blockages of its own, and DRC of the merged GDS
# judges the tile's own M5 against the top's wires.
[[macro]]
name = "lim_tile"
lef = "$tile_views/lim_tile_route.lef"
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

# FAULTS
[[fault]]
patch = "tests/cases/faults/probe_phy_pending_reset.patch"
fails = "bench"
