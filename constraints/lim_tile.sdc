# Sign-off sets SIGNOFF_MODE to func or shift. The flow runs without it, with
# func timing and the scan controls free.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
if {$mode eq "shift"} {
  set period 5000.0
} else {
  set period 888.8
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have typical views only, so their delays carry 10% each way.
foreach memory {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

# SCAN CONTROL
# scan_mode drives nothing in the tile, which has no clock mux.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is static in each sign-off mode (0 in func, 1 in shift). The flow
  # leaves it free so that shift paths get hold repair too.
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# PORT GROUPS
set registered_inputs [get_ports {rst_n seq_* gth_rsp_data* cfg_* gate_* prb_req_*}]
set serve_inputs [get_ports {srv_req_valid* srv_req_word*}]
set registered_outputs [get_ports {gth_req_* srv_rsp_data* prb_rsp_data* sts_*}]
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set scan_outputs [get_ports scan_out*]

# LOADS AND DRIVERS
# An output sees a station flop or repeater at the top behind up to 25 um of
# M6 or M7 (about 5 fF). Inputs are driven by a repeater of drive 4.
set_load 5 [concat $registered_outputs $scan_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [concat $registered_inputs $serve_inputs $scan_inputs]

# The timing views are written with the clock port undriven, because
# write_timing_model adds the driver's delay to every arc of the view.
if {![info exists ::env(TILE_VIEW_CORNER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Registered ports: the top keeps 60% for its wires, which differ between the
# four placements and reach 350 um for the configuration, gate and sequencer
# buses from the north-west corner. The tile needs only a port register at
# the pin. Inputs may change at the mean edge itself, so the tile pads its
# own hold. Outputs hold 30 ps past the mean edge, so that a station clocked
# up to the 30 ps port-skew bar late needs no hold buffer in the spine.
set_input_delay {*}$outside -max [expr {0.60 * $period}] $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs
set_output_delay {*}$outside -max [expr {0.60 * $period}] $registered_outputs
set_output_delay {*}$outside -min -30 $registered_outputs

# The serve request has no port register. It runs from the crossbar's
# request output register, which stands on this tile's stretch of spine,
# through the bank read mux into the memory address. The top keeps 25% for
# one clock-to-output and its stub of spine; the tile keeps the rest for the
# mux, up to 150 um of route to the farthest bank and the memory's setup.
set_input_delay {*}$outside -max [expr {0.25 * $period}] $serve_inputs
set_input_delay {*}$outside -min 0 $serve_inputs

# Scan ports split the cycle evenly in both modes. Each chain starts and ends
# at the spine edge, and scan_en feeds every scan flop through a tree.
set_input_delay {*}$outside -max [expr {0.50 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
