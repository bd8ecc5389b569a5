source flow/hemstitch_rrs/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
set_thread_count $thread_count
set start [clock seconds]

read_stage floorplan
read_timing ss $sdc_func
source flow/constraints/scan_chains.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
free_scan_enable

# FIRST GLOBAL PLACEMENT
set density $place_density
set routability [expr {$routability_driven ? "-routability_driven" : ""}]
global_placement -density $density {*}$routability

# SCAN CHAINS
stitch_scan_chains $build_dir/scan_chains.txt
# The scan output gates are new instances, so their supply pins join the grid's nets here.
global_connect

# TIMING-DRIVEN PLACEMENT
# More nets than the default tenth get weights, and heavier ones, because the failing paths cross the strip
# between units rather than sitting in one cone.
global_placement -timing_driven {*}$routability -skip_initial_place -density $density \
    -timing_driven_nets_percentage 30 -timing_driven_net_weight_max 10
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# REPORTS
estimate_parasitics -placement
set summary [placement_summary]
dict set summary setup_wns_ps [format %.1f [worst_slack -max]]
dict set summary setup_tns_ps [format %.0f [total_negative_slack -max]]
dict set summary hold_wns_ps [format %.1f [worst_slack -min]]
dict set summary pick_loop_ps [format %.1f [pick_loop_slack]]
dict set summary runtime_s [expr {[clock seconds] - $start}]
write_summary $build_dir/place_summary.txt $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_electrical.txt
report_unit_paths $build_dir/place_units.txt

save_stage place
