source flow/hemstitch_rrs/setup.tcl
source flow/lib/stage.tcl
source flow/lib/slvt.tcl
source flow/lib/report.tcl
source $::env(PNR_HOOKS)
set_thread_count $thread_count

read_stage limits
add_slvt_views
set ::clock_tree_built 1
read_timing_corners $sdc_func

# LAYOUT AND VIEWS
# The register-file and payload macros have abstract views only, so their cells stay empty in the GDS.
set cell_gds [lmap vt $vt_tags { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir $vt }]
stream_gds $platform_dir/KLayout/asap7.lyt $cell_gds $build_dir/final.gds
write_block_abstract $build_dir/final.lef
write_sdc -map_hpins $build_dir/final.sdc
save_stage final

# PARASITICS
# Extraction drops the router's patches from the database, so it comes after the layout is written. The
# layout's shorts are counted by the route stage, so extraction keeps its result despite them.
extract_despite_shorts $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# REPORTS
read_budgets_on_wires $sdc_func
set summary [placement_summary]
dict set summary setup_wns_ps [format %.1f [worst_slack -max]]
dict set summary setup_tns_ps [format %.0f [total_negative_slack -max]]
dict set summary hold_wns_ps [format %.1f [worst_slack -min]]
dict set summary pick_loop_ps [format %.1f [pick_loop_slack]]
write_summary $build_dir/final_summary.txt $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/final_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/final_paths.txt
report_unit_paths $build_dir/final_units.txt

