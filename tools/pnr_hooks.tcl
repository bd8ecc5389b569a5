# ROUTING
proc use_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

proc route_in_detail {report bottom top seconds} {
    detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -droute_time_limit $seconds
}

proc repair_on_extraction {rules hold_margin bottom top} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

# CHECKS
proc write_route_markers {report} {
    detailed_route -check_only -output_drc $report
}

proc count_wiring_faults {} {
    return [check_wiring]
}

# EXTRACTION
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# The first routed layouts have shorts, which the extraction otherwise refuses.
proc extract_despite_shorts {rules} {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# LAYOUT
proc stream_gds {technology cells file} {
    write_gds -tech $technology -cells $cells -allow_empty {^fake} $file
}

# CLOCK TREE
proc build_clock_tree {root buffers max_skew max_sink_slew} {
    clock_tree_synthesis -root_buf $root -buf_list $buffers -no_inverters -max_skew $max_skew -max_sink_slew $max_sink_slew
}

# HAND-OFF VIEWS
proc write_block_abstract {file} {
    write_abstract_lef -bloat_occupied_layers $file
}

# The model takes the one corner that the session has loaded.
proc write_block_model {library file} {
    write_timing_model -library_name $library $file
}
