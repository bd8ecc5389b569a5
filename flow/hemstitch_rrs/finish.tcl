source flow/hemstitch_rrs/setup.tcl
source flow/lib/stage.tcl
set_thread_count $thread_count

read_stage route
set ::clock_tree_built 1
read_timing_corners $sdc_func

# LAYOUT AND VIEWS
# The register-file and payload macros have abstract views only, so their cells stay empty in the GDS.
set cell_gds [lmap vt $vt_tags { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir $vt }]
write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $cell_gds -allow_empty {^fake} $build_dir/final.gds
write_abstract_lef -bloat_occupied_layers $build_dir/final.lef
write_sdc -map_hpins $build_dir/final.sdc
save_stage final

# PARASITICS
# Extraction drops the router's patches from the database, so it comes after the layout is written.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

