# ROUTING
proc use_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

proc route_in_detail {report bottom top seconds} {
    detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top -droute_time_limit $seconds
}

# The rounds' detailed routing shares one time limit, so that a layout whose repair keeps rerouting ends.
proc repair_on_extraction {rules hold_margin bottom top {seconds 0}} {
    set route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
    if {$seconds > 0} { lappend route_args -droute_time_limit $seconds }
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] -route_args $route_args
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
# clone_gates 1: the tree builder may copy clock gates, so that each copy drives a cluster beside it.
# useful_skew: time (ps) by which the tree may clock registers apart on purpose, where a data path gains.
# cluster_span (um) bounds the span of each sink cluster at the lowest level of the tree; 0 leaves the builder's own.
proc build_clock_tree {root buffers max_skew max_sink_slew {clone_gates 0} {useful_skew 0} {cluster_span 0}} {
    set options [list -root_buf $root -buf_list $buffers -no_inverters -max_skew $max_skew -max_sink_slew $max_sink_slew]
    if {$clone_gates} { lappend options -clone_clock_gates }
    if {$useful_skew > 0} { lappend options -useful_skew $useful_skew }
    if {$cluster_span > 0} { lappend options -sink_clustering_max_diameter $cluster_span }
    clock_tree_synthesis {*}$options
}

# ECO REPAIRS
# The B0 rounds may resize, swap Vt, buffer and move cells, so no repair may rebuild logic, swap pins, copy
# registers or gates, or touch the clock tree.
proc keep_netlist_logic {} {
    set_opt_config -keep_logic 1 -copy_registers off
}

# The price of area in slack; the default of 1.2 stops sizing early although the die has room.
proc price_area_per_period {percent} {
    set_opt_config -area_per_period $percent
}

# Every port keeps a buffer of its own, which sign-off's electrical check asks for; without this setting the
# repairs take out port buffers that do not pay for their delay.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Setup repair that leaves the clock missed goes on to close the ends within reach, and repairs run more rounds.
# Rebuilt logic still comes from each cone's own leaves (at high effort it would also be written anew from nets
# nearby), so that the equivalence check can prove the netlist.
proc repair_harder {} {
    set_opt_config -close_reachable 1 -effort high -keep_cones 1
}

proc repair_setup_by_sizing {margin} {
    repair_timing -setup -sequence size,vt_swap -setup_margin $margin -skip_last_gasp -skip_placing_again
}

# Sizing steps that change a few cells at a time, each timed, without the bulk step that can change thousands.
proc repair_setup_few_cells {margin} {
    repair_timing -setup -sequence size,vt_swap -setup_margin $margin -few_cells -skip_last_gasp -skip_placing_again
}

# share: percent of the failing endpoints that the repair takes on, the worst first.
proc repair_setup_by_buffering {margin share} {
    repair_timing -setup -sequence size,vt_swap,buffer -setup_margin $margin -repair_tns $share -skip_last_gasp \
        -skip_placing_again -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
}

proc repair_hold_by_buffering {margin buffer_percent} {
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent -skip_placing_again
}

# TRIALS
# A trial that is not kept takes back the design, its wiring and parasitics.
proc open_trial {} {
    begin_trial
}

proc close_trial {keep} {
    if {$keep} { end_trial -keep } else { end_trial -undo }
}

# HAND-OFF VIEWS
proc write_block_abstract {file} {
    write_abstract_lef -bloat_occupied_layers $file
}

# The model takes the one corner that the session has loaded.
proc write_block_model {library file} {
    write_timing_model -library_name $library $file
}
