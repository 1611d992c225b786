# Times in ps and capacitance in fF, as the kit's Liberty gives them. Sign-off
# sets SIGNOFF_MODE to func or shift; the flow runs without it in func timing.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "lim_top.sdc: no mode $mode"
}

# CORE CLOCK
if {$mode eq "shift"} {
  set period 5000.0
} else {
  set period 888.8
}
create_clock -name clk -period $period [get_ports clk]

# PHY RECOVERED CLOCK
# rx_clk is recovered from the serial data inside the PHY and has no master in
# the design, so it is a clock of its own on the PHY's output pin. The PHY keeps
# it running while the chains shift, and its views launch rx_data from it, so
# it is defined in both modes.
create_clock -name rx_clk -period 3200 [get_pins u_phy/rx_clk]

# SCAN CLOCK MUX
if {$mode eq "func"} {
  # The link front end runs on rx_clk, so the mux is held on its functional input.
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # Every flop shifts on clk at 200 MHz, so the mux is held on its test input.
  set_case_analysis 1 [get_ports scan_mode]
}

# The mux output carries link_clk, a copy of whichever input the select leaves
# open. With rx_clk alone reaching the front end from the PHY pin, OpenSTA
# counted two clocks at each of its 1,233 clock pins. The output is found as
# the one mux pin that drives cells outside the mux.
set link_clock_pin {}
foreach pin [get_pins -of_objects [get_cells u_link_clock_mux/*] -filter "direction == output"] {
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    if {![string match u_link_clock_mux/* [get_full_name $load]]} {
      lappend link_clock_pin $pin
      break
    }
  }
}
if {[llength $link_clock_pin] != 1} {
  error "lim_top.sdc: found [llength $link_clock_pin] outputs of the scan clock mux, not one"
}
if {$mode eq "func"} {
  # link_clk follows rx_clk through the mux's functional input.
  create_generated_clock -name link_clk -source [get_pins u_phy/rx_clk] -master_clock rx_clk \
    -divide_by 1 -combinational $link_clock_pin
} else {
  # link_clk follows clk through the mux's test input.
  create_generated_clock -name link_clk -source [get_ports clk] -master_clock clk \
    -divide_by 1 -combinational $link_clock_pin
}

# UNCERTAINTY
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The PHY launches rx_data and rx_valid 40 to 120 ps after rx_clk, and its
# views give only the earliest launch so that hold is checked against it. The
# other 80 ps of the window is added to the setup uncertainty here.
set_clock_uncertainty -setup 107 -from [get_clocks rx_clk] -to [all_clocks]
set_clock_uncertainty -hold 8 -from [get_clocks rx_clk] -to [all_clocks]

# SCAN ENABLE
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is static in each sign-off mode (0 in func, 1 in shift). The flow
  # leaves it free so that shift paths get hold repair too.
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} else {
  # Free in the flow, scan_en would be timed at the functional period, which
  # no mode asks for: it is held low in func and has 2.5 ns after its input
  # delay in shift. Three periods less the input delay (2.2 ns) keep its tree
  # a little inside the shift budget without repair chasing it across the die.
  set_multicycle_path -setup 3 -from [get_ports scan_en]
  # The hold check stays on the launch edge.
  set_multicycle_path -hold 2 -from [get_ports scan_en]
  # Into the link clock the crossing's one-period bound would take over. No
  # mode has that path, since link_clk is clk in shift and scan_en is held
  # low in func, so setup is not checked on it in the flow.
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks link_clk]
}

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The tiles are timed by their abstracts, whose paths run through memories
# with typical views only, so a tile's delays carry 10% each way.
set tiles [get_cells {u_tile_nw u_tile_ne u_tile_sw u_tile_se}]
set_timing_derate -early -cell_delay 0.90 $tiles
set_timing_derate -late -cell_delay 1.10 $tiles

# The memories themselves are seen only in flat timing of both levels.
set memories [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeram7_128x64 */fakeram7_256x32}]
if {[llength $memories]} {
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories
}

# PORT GROUPS
set trigger_inputs [get_ports step_trigger]
set status_outputs [get_ports status_*]
set probe_outputs [get_ports probe_*]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set reset_inputs [get_ports {rst_n link_rst_n}]

# LOADS AND DRIVERS
# Outputs see the input of a neighbouring block's pin buffer behind a short
# route. link_rx_p and link_rx_n run straight to the PHY and get neither.
set_load 4 [concat $status_outputs $probe_outputs $scan_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y \
  [concat [get_ports {clk scan_mode}] $trigger_inputs $scan_inputs $reset_inputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max [expr {0.50 * $period}] $trigger_inputs
set_input_delay {*}$outside -min 0 $trigger_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] $probe_outputs
set_output_delay {*}$outside -min 0 $probe_outputs

# Scan ports split the cycle evenly in both modes.
set_input_delay {*}$outside -max [expr {0.50 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# RESETS
# rst_n and link_rst_n may change at any time and enter only the two-flop
# reset synchronizers. The input delay gives the synchronizers' first stages
# a clocked arrival, so that they count as constrained, and the maximum delay
# then bounds the wire to one core period with no hold check.
set_input_delay 0 -clock clk $reset_inputs
set_max_delay $period -ignore_clock_latency -from $reset_inputs
# Hold is not checked on the asynchronous reset ports, since the synchronizers absorb any arrival.
set_false_path -hold -from $reset_inputs

# PHY STATUS AND REGISTER PORT
# rx_locked, reg_ack and reg_rdata have no arc to any clock in the PHY's
# views. rx_locked and reg_ack enter two-flop synchronizers in both domains.
# reg_rdata is held by the PHY while reg_ack is high and is captured only
# after the synchronized acknowledge, so it gets the acknowledge's bound.
# The bound is set from the PHY pins themselves. OpenSTA warns that a pin
# without arcs is no valid startpoint (STA-1554) but still starts the path
# there. An input delay on the pins would replace the paths that reach them,
# and a bound on the synchronizers' D pins alone leaves reg_ack's first stage
# unconstrained.
set phy_outputs [get_pins {u_phy/rx_locked u_phy/reg_ack u_phy/reg_rdata*}]
set_max_delay $period -ignore_clock_latency -from $phy_outputs
# Hold is not checked from rx_locked, reg_ack and reg_rdata, whose capture waits for a synchronizer.
set_false_path -hold -from $phy_outputs

# The bridge sets address, data and direction one cycle before the request,
# so each must reach the PHY within one core period for the PHY to see them
# settled when the request arrives. The PHY's inputs have no clock and no
# setup arc, so an output delay of zero makes each pin an endpoint. Request
# and data leave registers of one clock branch, so the bound is one period
# from the launch with the clock latency left out.
set phy_request [get_pins {u_phy/reg_req u_phy/reg_write u_phy/reg_addr* u_phy/reg_wdata*}]
set_output_delay 0 -clock clk $phy_request
set_max_delay $period -ignore_clock_latency -to $phy_request

# LINK FIFO
if {$mode eq "func"} {
  # Every path between clk and link_clk is a FIFO Gray pointer or the
  # qualified lock loss into its two-flop synchronizer, or a FIFO word that
  # is read only after its write pointer has passed the synchronizer. One core period keeps a pointer's
  # bits within one code step and bounds the words the same way.
  set_max_delay $period -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk]
  set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk]
  # Hold is not checked between the link and core clocks, whose synchronizers absorb any arrival.
  set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]
  # Hold is not checked from the core clock into the link clock, for the same reason.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]
} else {
  # In shift the front end runs on clk, and rx_data and rx_valid arrive from
  # the free-running rx_clk with no phase to it. Their input register takes
  # the scan input then, so the PHY's words are bounded by one shift period.
  set_max_delay $period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks link_clk]
  # Hold is not checked from rx_clk in shift, where the input register shifts its scan input.
  set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks link_clk]
}
