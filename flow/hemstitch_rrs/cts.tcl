source flow/hemstitch_rrs/setup.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source flow/lib/clock_gates.tcl
source $::env(PNR_HOOKS)
set_thread_count $thread_count
set start [clock seconds]

read_stage place
read_timing_corners $sdc_func
source flow/constraints/scan_chains.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
free_scan_enable
set_wire_rc -clock -layer $clock_estimate_layer

# TREE
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 30.0                          ;# ps, port registers must lie within 30 ps of the mean
set clock_max_slew 45.0                          ;# ps at the slow corner, for 60 ps at the typical one
set clock_cluster_span 25.0                      ;# um, largest span of a leaf cluster of registers
# Each macro clock pin gets a leaf of its own inside the register tree, balanced with the registers, so no
# separate macro tree runs ahead of them. The report below lists their arrivals.
# Leaf clusters span at most clock_cluster_span, so that no leaf drives a wide spread of registers on long wires.
if {$estimate_by_rules} { use_extraction_rules $platform_dir/rcx_patterns.rules }
price_area_per_period $area_per_period
place_clock_gates
keep_port_buffers
if {$repair_harder} { repair_harder }
build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew $clock_max_slew $clone_clock_gates $useful_skew \
    $clock_cluster_span

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
estimate_parasitics -placement
read_budgets_on_wires $sdc_func

# REPAIR
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
read_budgets_on_wires $sdc_func
set summary [placement_summary]
dict set summary setup_wns_ps [format %.1f [worst_slack -max]]
dict set summary setup_tns_ps [format %.0f [total_negative_slack -max]]
dict set summary hold_wns_ps [format %.1f [worst_slack -min]]
dict set summary pick_loop_ps [format %.1f [pick_loop_slack]]
dict set summary runtime_s [expr {[clock seconds] - $start}]
write_summary $build_dir/cts_summary.txt $summary
report_clock_skew > $build_dir/cts_clock.txt
report_clock_skew -hold >> $build_dir/cts_clock.txt
report_clock_latency >> $build_dir/cts_clock.txt
report_macro_clock_arrivals $build_dir/cts_clock.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/cts_paths.txt
report_unit_paths $build_dir/cts_units.txt

save_stage cts
