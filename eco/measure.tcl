source eco/setup.tcl
set_thread_count $thread_count

# STAGE
# MEASURE_ODB names the database, MEASURE_NAME the summary's name in the B0 folder.
set odb $::env(MEASURE_ODB)
set name $::env(MEASURE_NAME)
read_round_start $odb held
extract_round

# FIGURES
set summary [placement_summary]
dict set summary period_ps $b0_period_ps
dict set summary setup_wns_ps [format %.1f [worst_slack -max]]
dict set summary setup_tns_ps [format %.0f [total_negative_slack -max]]
dict set summary setup_failing [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
dict set summary hold_wns_ss_ps [format %.1f [worst_slack -min -corner ss]]
dict set summary hold_wns_ff_ps [format %.1f [worst_slack -min -corner ff]]
dict set summary hold_failing [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
dict set summary pick_loop_ps [format %.1f [pick_loop_slack]]
write_summary $b0_dir/${name}_summary.txt $summary

# REPORTS
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $b0_dir/${name}_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $b0_dir/${name}_paths.txt
report_checks -path_delay max -from [get_cells u_drr.*] -to [get_cells u_drr.pick_qp_q*] -format full_clock_expanded \
    > $b0_dir/${name}_pick_loop.txt
report_unit_paths $b0_dir/${name}_units.txt
