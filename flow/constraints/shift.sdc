source /opt/signoff/sdc.tcl
source flow/constraints/scan_chains.tcl
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

# CLOCKS
set shift_period 10000.0
set functional_period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 1000.0}]
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name timer_clk -period $shift_period [get_ports timer_clk]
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
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS
set budget [expr {0.40 * $shift_period}]
set timer_ports {}
foreach chain $scan_timer_chains { lappend timer_ports scan_in[$chain] scan_out[$chain] }
set asynchronous {clk timer_clk rst_n timer_rst_n}
set core_in [get_ports [lmap port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $asynchronous || $name in $timer_ports} continue
    set name
}]]
set core_out [get_ports [lmap port [all_outputs] {
    set name [get_full_name $port]
    if {$name in $timer_ports} continue
    set name
}]]
set core [at_mean_arrival clk]
set_input_delay {*}$core -max $budget $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $budget $core_out
set_output_delay {*}$core -min 0 $core_out

# TIMER SCAN CHAINS
set timer [at_mean_arrival timer_clk]
foreach chain $scan_timer_chains {
    set_input_delay {*}$timer -max $budget [get_ports scan_in[$chain]]
    set_input_delay {*}$timer -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$timer -max $budget [get_ports scan_out[$chain]]
    set_output_delay {*}$timer -min 0 [get_ports scan_out[$chain]]
}

# RESETS
# rst_n clears the reset synchronizer asynchronously and gates the readies, so it has no clock, only a bound on its arrival.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
# The release of rst_n is retimed by u_reset_sync_core, so no hold check applies to the raw input.
set_false_path -hold -from [get_ports rst_n]
# timer_rst_n clears only u_reset_sync_timer, asynchronously.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports timer_rst_n]
# Its release is retimed by u_reset_sync_timer.
set_false_path -hold -from [get_ports timer_rst_n]

# CROSSING
set toggle [get_pins u_timer.toggle_q*/CLK]
set sync_inputs [get_pins u_timer.u_sync.*/D]
# The timer toggle enters clk only through the two-flop synchronizer; shift mode keeps the functional bound.
set_max_delay $functional_period -ignore_clock_latency -from $toggle -to $sync_inputs
# The synchronizer samples the toggle at any phase, so hold against timer_clk is meaningless.
set_false_path -hold -from $toggle -to $sync_inputs
