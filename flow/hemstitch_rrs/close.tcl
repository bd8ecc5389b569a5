source flow/hemstitch_rrs/setup.tcl
source flow/lib/stage.tcl
source flow/lib/slvt.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source $::env(PNR_HOOKS)
set_thread_count $thread_count
set start [clock seconds]

read_stage route
add_slvt_views
set ::clock_tree_built 1
read_timing_corners $sdc_func
source flow/constraints/scan_chains.tcl
free_scan_enable
use_extraction_rules $platform_dir/rcx_patterns.rules
extract_for_timing $platform_dir/rcx_patterns.rules
read_budgets_on_wires $sdc_func
puts "close: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps before sizing"

# SIZING ON THE ROUTED LAYOUT
# The route stage's repair reroutes what it changes, and the new wires can leave a few paths just short of
# the clock. Those are mended here by sizing and threshold swaps alone, with the netlist's logic kept, so that
# only the changed cells move and only their nets are routed again. The aim keeps a margin, because the
# sign-off command's timing has read a few ps worse than the flow's.
set close_margin_ps 10
set before [cell_records]
set fill [remove_fill]
global_route -start_incremental
keep_netlist_logic
price_area_per_period $area_per_period
repair_setup_by_sizing $close_margin_ps

# FEW CELLS AND BUFFERS
# The bulk step stops where one more change does not pay on its own. On run r30 it left a context lookup path
# 7.7 ps short behind a long wire, so timed steps of a few cells go on, and a buffer may split such a wire.
if {[worst_slack -max] < 0} {
    repair_setup_few_cells $close_margin_ps
}
if {[worst_slack -max] < 0} {
    repair_setup_by_buffering $close_margin_ps 100
}
set changed [changed_cells $before]
puts "close: [llength $changed] cells resized or swapped"
place_changed_cells $changed
puts "close: [unroute_changed_nets $changed] nets to route again"
global_route -end_incremental
set route_time_limit 1200                        ;# s
route_in_detail $build_dir/close_drc.rpt M2 $top_signal_layer $route_time_limit
puts "close: [restore_fill $fill FILLER_CLOSE_] fillers back in their places"
global_connect
check_placement

# CHECKS
set wiring_faults [count_wiring_faults]
write_route_markers $build_dir/close_drc.rpt
set route_violations [count_markers $build_dir/close_drc.rpt]
set antenna_violations [check_antennas]

save_stage close

# REPORTS
# Extraction drops the router's patches, so the stage is saved ahead of it.
extract_for_timing $platform_dir/rcx_patterns.rules
read_budgets_on_wires $sdc_func
set summary [placement_summary]
dict set summary resized [llength $changed]
dict set summary wiring_faults $wiring_faults
dict set summary drc $route_violations
dict set summary antenna $antenna_violations
dict set summary setup_wns_ps [format %.1f [worst_slack -max]]
dict set summary setup_tns_ps [format %.0f [total_negative_slack -max]]
dict set summary hold_wns_ps [format %.1f [worst_slack -min]]
dict set summary pick_loop_ps [format %.1f [pick_loop_slack]]
dict set summary runtime_s [expr {[clock seconds] - $start}]
write_summary $build_dir/close_summary.txt $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/close_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/close_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/close_electrical.txt
report_clock_skew > $build_dir/close_clock.txt
report_clock_latency >> $build_dir/close_clock.txt
report_unit_paths $build_dir/close_units.txt
