source eco/setup.tcl
set_thread_count $thread_count
read_round_start $b0_dir/$::env(B0_LAST).odb held

# LAYOUT AND VIEWS
# SLVT cells join A0's flavours in the GDS.
set cell_gds [lmap vt $vt_tags { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir $vt }]
stream_gds $platform_dir/KLayout/asap7.lyt $cell_gds $b0_dir/final.gds
write_block_abstract $b0_dir/final.lef
write_sdc -map_hpins $b0_dir/final.sdc
write_db $b0_dir/final.odb
write_def $b0_dir/final.def
write_verilog $b0_dir/final.v

# PARASITICS
# Extracted for timing as the route stage does, which read within 50 ps of the sign-off's on run r11.
extract_round
write_spef $b0_dir/final.spef

# REPORTS
set summary [placement_summary]
dict set summary period_ps $b0_period_ps
dict set summary setup_wns_ps [format %.1f [worst_slack -max]]
dict set summary setup_tns_ps [format %.0f [total_negative_slack -max]]
dict set summary hold_wns_ps [format %.1f [worst_slack -min]]
dict set summary pick_loop_ps [format %.1f [pick_loop_slack]]
write_summary $b0_dir/final_summary.txt $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $b0_dir/final_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $b0_dir/final_paths.txt
report_unit_paths $b0_dir/final_units.txt
