include = "signoff/lim_tile.limits.toml"
design = "designs/lim_tile.json"

[files]
synth = "build/lim_tile/results/asap7/lim_tile/base/1_2_yosys.v"
odb = "build/lim_tile/results/asap7/lim_tile/base/6_final.odb"
gds = "build/lim_tile/results/asap7/lim_tile/base/6_final.gds"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile has no clock mux, so its test mode input drives nothing; it is kept for the top's scan plan"

[[allow]]
what = "unread_input"
names = ["seq_slot[7]"]
reason = "with LANES = 2 a phase has at most 128 slots, so the top bit of the slot number is read only at LANES = 1"

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.sv"]

[[macro]]
name = "serdes_rx_phy"
model = ["tb/lim_phy_pkg.sv", "tb/serdes_rx_phy_model.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lim_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lim_tile.sdc"]

# PORT BUDGETS
# The tile keeps at least 40% of the period on every registered port. The
# serve request goes straight through the read mux into the memory, so the top
# gets only a quarter of the period there.
[[timing.port]]
name = "*"
input_pct = [0, 25]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["rst_n", "seq_*", "gth_rsp_data", "cfg_*", "gate_*", "prb_req_*"]
input_pct = [0, 60]

[[timing.port]]
name = ["gth_req_valid", "gth_req_addr", "srv_rsp_data", "prb_rsp_data", "sts_sched_error"]
output_pct = [0, 60]

[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in"]
input_pct = [0, 50]

# BENCH ON THE TILE PINS
[[extra_bench]]
top = "lim_tile_pins_tb"
files = ["tests/tile/lim_tile_pins_tb.sv"]
plusargs = ["+test=gap", "+test=flush"]
