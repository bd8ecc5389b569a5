source flow/hemstitch_rrs/setup.tcl
source flow/lib/stage.tcl
source flow/lib/slvt.tcl
source flow/lib/report.tcl
source $::env(PNR_HOOKS)
set_thread_count $thread_count
set start [clock seconds]

read_stage groute
add_slvt_views
set ::clock_tree_built 1
read_timing_corners $sdc_func
source flow/constraints/scan_chains.tcl
free_scan_enable
use_extraction_rules $platform_dir/rcx_patterns.rules

# DETAILED ROUTE
# The first routed pass starts with overflow left by global routing, so the router gets a time limit.
set route_time_limit 2400                        ;# s
if {[info exists ::env(ROUTE_TIME_LIMIT)] && $::env(ROUTE_TIME_LIMIT) ne ""} { set route_time_limit $::env(ROUTE_TIME_LIMIT) }
route_in_detail $build_dir/route_drc.rpt M2 $top_signal_layer $route_time_limit

# REPAIR ON EXTRACTED WIRES
# The repair's reroutes get the same time limit as the first route, in all. The port budgets are taken from
# the extracted clock tree first.
extract_for_timing $platform_dir/rcx_patterns.rules
read_budgets_on_wires $sdc_func
repair_on_extraction $platform_dir/rcx_patterns.rules $hold_margin M2 $top_signal_layer $route_time_limit

# FILLERS
# Each threshold flavour has its own fillers, which carry its implant.
set filler_masters {}
foreach vt $vt_tags {
    foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend filler_masters ${kind}_ASAP7_75t_$vt }
}
filler_placement $filler_masters
check_placement

# CHECKS
# The kit's technology LEF has no antenna rules, so check_antennas can only confirm that none apply.
set wiring_faults [count_wiring_faults]
write_route_markers $build_dir/route_drc.rpt
set route_violations [count_markers $build_dir/route_drc.rpt]
set antenna_violations [check_antennas]

save_stage route

# REPORTS
# Extraction drops the router's patches, so the stage is saved ahead of it.
extract_for_timing $platform_dir/rcx_patterns.rules
read_budgets_on_wires $sdc_func
set summary [placement_summary]
dict set summary wiring_faults $wiring_faults
dict set summary drc $route_violations
dict set summary antenna $antenna_violations
dict set summary setup_wns_ps [format %.1f [worst_slack -max]]
dict set summary setup_tns_ps [format %.0f [total_negative_slack -max]]
dict set summary hold_wns_ps [format %.1f [worst_slack -min]]
dict set summary pick_loop_ps [format %.1f [pick_loop_slack]]
dict set summary runtime_s [expr {[clock seconds] - $start}]
write_summary $build_dir/route_summary.txt $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/route_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/route_electrical.txt
report_clock_skew > $build_dir/route_clock.txt
report_clock_latency >> $build_dir/route_clock.txt
report_unit_paths $build_dir/route_units.txt
