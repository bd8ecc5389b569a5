source flow/hemstitch_rrs/setup.tcl
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set_thread_count $thread_count

# LIBRARIES
# The first library sets the units, so the macros come last.
foreach lib [corner_libs ss] { read_liberty $lib }
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
set_dont_use $synth_dont_use
set_tie_cells -high [list $tie_high H] -low [list $tie_low L] -per_port

# SOURCES
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $assignment }
read_rtl -top $top {*}$parameters -ignore_assertions {*}$::env(SYNTH_RTL)

# REGISTERS AND NAMES
# Registers keep their names and polarity so that the scan flow and the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator .

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_func
set_dont_touch [get_cells -hierarchical *.u_icg]
# The payload read bus stays a chain of one AND-OR per bank and bit. Left free, synthesis merges the eight
# banks' read registers into one tree per bit, which gathers 4,096 wires in one place again.
set_dont_touch [get_nets read_bus_out*]

# BUILD
synthesize -effort medium -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_netlist $out_dir/synth.v
