source flow/hemstitch_rrs/setup.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source $::env(PNR_HOOKS)
set_thread_count $thread_count
set start [clock seconds]

read_stage cts
set ::clock_tree_built 1
read_timing_corners $sdc_func
source flow/constraints/scan_chains.tcl
free_scan_enable
set_wire_rc -clock -layer $clock_estimate_layer

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_adjustment 0.25                        ;# share of each layer's tracks kept back for detailed routing
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -allow_congestion -congestion_report_file $build_dir/groute_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Placement's estimates read the long wires between units far shorter than their global routes do (run r17:
# -53.7 ps after the tree, -405.2 ps on the global routes), so the slew, load and setup repairs run again on
# the routes, hold last, and the routes of what they touched are redone.
if {$estimate_by_rules} { use_extraction_rules $platform_dir/rcx_patterns.rules }
price_area_per_period $area_per_period
keep_port_buffers
if {$repair_harder} { repair_harder }
estimate_parasitics -global_routing
read_budgets_on_wires $sdc_func
set before_wns [worst_slack -max]
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion.rpt
check_placement

# REPORTS
estimate_parasitics -global_routing
read_budgets_on_wires $sdc_func
puts [format "repair on global routes: setup WNS %.1f ps before, %.1f ps after" $before_wns [worst_slack -max]]
set summary [placement_summary]
dict set summary setup_wns_ps [format %.1f [worst_slack -max]]
dict set summary setup_tns_ps [format %.0f [total_negative_slack -max]]
dict set summary hold_wns_ps [format %.1f [worst_slack -min]]
dict set summary pick_loop_ps [format %.1f [pick_loop_slack]]
dict set summary runtime_s [expr {[clock seconds] - $start}]
write_summary $build_dir/groute_summary.txt $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/groute_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/groute_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/groute_electrical.txt
report_unit_paths $build_dir/groute_units.txt

save_stage groute
