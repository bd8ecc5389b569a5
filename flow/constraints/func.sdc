source /opt/signoff/sdc.tcl
source flow/constraints/scan_chains.tcl
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# CLOCKS
# B0 runs clk at 952 ps from the same file.
set clk_period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 1000.0}]
set timer_period 6400.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name timer_clk -period $timer_period [get_ports timer_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# MODE
# Functional mode: the scan enable is held off, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# NORTH: PAYLOAD IN
set core [at_mean_arrival clk]
set north_budget [expr {0.40 * $clk_period}]
set north_in [get_ports {dma_tvalid dma_tdata[*] dma_tkeep[*] dma_tlast dma_tuser[*]}]
set_input_delay {*}$core -max $north_budget $north_in
set_input_delay {*}$core -min 0 $north_in
set_output_delay {*}$core -max $north_budget [get_ports dma_tready]
set_output_delay {*}$core -min 0 [get_ports dma_tready]

# SOUTH: PAYLOAD OUT
set south_budget [expr {0.40 * $clk_period}]
set south_out [get_ports {tx_tvalid tx_tdata[*] tx_tkeep[*] tx_tlast tx_tuser[*]}]
set_output_delay {*}$core -max $south_budget $south_out
set_output_delay {*}$core -min 0 $south_out
set_input_delay {*}$core -max $south_budget [get_ports tx_tready]
set_input_delay {*}$core -min 0 [get_ports tx_tready]

# WEST: EVENTS AND REPLIES
set west_budget [expr {0.50 * $clk_period}]
set west_in [get_ports {rx_evt_valid rx_evt_data[*] rx_rsp_ready}]
set west_out [get_ports {rx_evt_ready rx_rsp_valid rx_rsp_data[*]}]
set_input_delay {*}$core -max $west_budget $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max $west_budget $west_out
set_output_delay {*}$core -min 0 $west_out

# WEST: SCAN
set timer [at_mean_arrival timer_clk]
set core_scan_in [get_ports scan_en]
set core_scan_out {}
set timer_scan_in {}
set timer_scan_out {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {$chain in $scan_timer_chains} {
        lappend timer_scan_in [get_ports scan_in[$chain]]
        lappend timer_scan_out [get_ports scan_out[$chain]]
    } else {
        lappend core_scan_in [get_ports scan_in[$chain]]
        lappend core_scan_out [get_ports scan_out[$chain]]
    }
}
set core_scan_budget [expr {0.40 * $clk_period}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set timer_scan_budget [expr {0.40 * $timer_period}]
set_input_delay {*}$timer -max $timer_scan_budget $timer_scan_in
set_input_delay {*}$timer -min 0 $timer_scan_in
set_output_delay {*}$timer -max $timer_scan_budget $timer_scan_out
set_output_delay {*}$timer -min 0 $timer_scan_out

# RESETS
# rst_n clears the reset synchronizer asynchronously and gates the readies, so it has no clock, only a bound on its arrival.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The release of rst_n is retimed by u_reset_sync_core, so no hold check applies to the raw input.
set_false_path -hold -from [get_ports rst_n]
# timer_rst_n clears only u_reset_sync_timer, asynchronously.
set_max_delay $timer_period -ignore_clock_latency -from [get_ports timer_rst_n]
# Its release is retimed by u_reset_sync_timer.
set_false_path -hold -from [get_ports timer_rst_n]

# CROSSING
set toggle [get_pins u_timer.toggle_q*/CLK]
set sync_inputs [get_pins u_timer.u_sync.*/D]
# The timer toggle enters clk only through the two-flop synchronizer, so its delay is bounded to one core period.
set_max_delay $clk_period -ignore_clock_latency -from $toggle -to $sync_inputs
# The synchronizer samples the toggle at any phase, so hold against timer_clk is meaningless.
set_false_path -hold -from $toggle -to $sync_inputs
