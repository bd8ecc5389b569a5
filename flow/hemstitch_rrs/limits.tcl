source flow/hemstitch_rrs/setup.tcl
source flow/lib/stage.tcl
source flow/lib/slvt.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source $::env(PNR_HOOKS)
set_thread_count $thread_count
set start [clock seconds]

read_stage skew
add_slvt_views
set ::clock_tree_built 1
read_timing_corners $sdc_func
source flow/constraints/scan_chains.tcl
free_scan_enable
use_extraction_rules $platform_dir/rcx_patterns.rules
extract_for_timing $platform_dir/rcx_patterns.rules
read_budgets_on_wires $sdc_func
set setup_before [worst_slack -max]
puts [format "limits: setup %.1f ps, hold %.1f ps before" $setup_before [worst_slack -min]]

# Input pins over their slew limit, read from the report, which lists each pin once.
proc slew_violators {file} {
    report_check_types -max_slew -violators > $file
    set f [open $file]
    set text [read $f]
    close $f
    set pins {}
    set marked 0
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line]} { incr marked }
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    if {$marked != [llength $pins]} { error "limits: $file has $marked violations, of which [llength $pins] were read" }
    if {![llength $pins]} { return {} }
    return [get_pins $pins -filter "direction == input"]
}

# LONG NETS OVER THE SLEW LIMIT
# Repair buffers join no group, so they stay out of the fenced pick cluster, and nets across it run 130 to 200
# um between buffers at its two edges. On run r30 the far ends of 23 such nets were over Liberty's 320 ps at
# the slow corner. Each net with a load over its limit and at least 80 um of wire is split by a buffer halfway
# between its driver and its loads. A buffer inside the fence joins the cluster's group, so that legalization
# keeps it there. The sign-off command has read these pins up to 45 ps lower than the flow.
set split_length 80.0                            ;# um
set split_buffer BUFx6f_ASAP7_75t_L
set block [ord::get_db_block]
set split_nets [dict create]
foreach pin [slew_violators $build_dir/limits_slew_before.txt] {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    set wire [$net getWire]
    if {$wire ne "NULL" && [$wire getLength] >= [dbu $split_length]} { dict set split_nets [$net getName] $net }
}
puts "limits: [dict size $split_nets] nets of $split_length um or more with a load over its slew limit"

set before [cell_records]
set fill [remove_fill]
global_route -start_incremental
set cluster_group [$block findGroup pick_cluster]
set cluster_box [lindex [[$block findRegion pick_cluster] getBoundaries] 0]
set index 0
dict for {name net} $split_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    lassign [$driver getAvgXY] found x y
    set load_x 0.0
    set load_y 0.0
    foreach load $loads {
        lassign [$load getAvgXY] found load_pin_x load_pin_y
        set load_x [expr {$load_x + double($load_pin_x) / [llength $loads]}]
        set load_y [expr {$load_y + double($load_pin_y) / [llength $loads]}]
    }
    set x [expr {round(($x + $load_x) / 2)}]
    set y [expr {round(($y + $load_y) / 2)}]
    set buffer [insert_buffer -net [get_nets $name] -buffer_cell $split_buffer -location [list [microns $x] [microns $y]] \
        -buffer_name slew_split_$index -net_name slew_split_$index]
    set inside [expr {$x > [$cluster_box xMin] && $x < [$cluster_box xMax] && $y > [$cluster_box yMin] && $y < [$cluster_box yMax]}]
    if {$inside} { $cluster_group addInst [$block findInst [get_full_name $buffer]] }
    incr index
}

set changed [changed_cells $before]
place_changed_cells $changed
puts "limits: [unroute_changed_nets $changed] nets to route again"
global_route -end_incremental
set route_time_limit 1200                        ;# s
route_in_detail $build_dir/limits_drc.rpt M2 $top_signal_layer $route_time_limit

# SETUP AFTER THE SPLITS
# The new wires also move some of their neighbours' wires, by which the pick loop of run r30 lost 1.9 ps in a
# trial with 121 splits. So the closing stage's timed steps of a few cells follow where setup is short of a
# small margin.
extract_for_timing $platform_dir/rcx_patterns.rules
read_budgets_on_wires $sdc_func
puts [format "limits: setup %.1f ps, hold %.1f ps after the splits" [worst_slack -max] [worst_slack -min]]
set sizing_margin 3.0                            ;# ps
if {[worst_slack -max] < $sizing_margin} {
    set before_sizing [cell_records]
    global_route -start_incremental
    keep_netlist_logic
    price_area_per_period $area_per_period
    repair_setup_few_cells $sizing_margin
    set sized [changed_cells $before_sizing]
    place_changed_cells $sized
    puts "limits: [llength $sized] cells resized, [unroute_changed_nets $sized] nets to route again"
    global_route -end_incremental
    route_in_detail $build_dir/limits_drc.rpt M2 $top_signal_layer $route_time_limit
}
set changed [changed_cells $before]
puts "limits: [llength $changed] cells added or resized"
puts "limits: [restore_fill $fill FILLER_LIMITS_] fillers back in their places"
global_connect
check_placement

# CHECKS
set wiring_faults [count_wiring_faults]
write_route_markers $build_dir/limits_drc.rpt
set route_violations [count_markers $build_dir/limits_drc.rpt]
set antenna_violations [check_antennas]

save_stage limits

# REPORTS
# Extraction drops the router's patches, so the stage is saved ahead of it.
extract_for_timing $platform_dir/rcx_patterns.rules
read_budgets_on_wires $sdc_func
set slew_over [llength [slew_violators $build_dir/limits_slew_after.txt]]
puts [format "limits: %d pins over their slew limit, setup %.1f ps, hold %.1f ps after the edits" $slew_over \
    [worst_slack -max] [worst_slack -min]]
set summary [placement_summary]
dict set summary resized [llength $changed]
dict set summary split_nets [dict size $split_nets]
dict set summary slew_over $slew_over
dict set summary wiring_faults $wiring_faults
dict set summary drc $route_violations
dict set summary antenna $antenna_violations
dict set summary setup_wns_ps [format %.1f [worst_slack -max]]
dict set summary setup_tns_ps [format %.0f [total_negative_slack -max]]
dict set summary hold_wns_ps [format %.1f [worst_slack -min]]
dict set summary pick_loop_ps [format %.1f [pick_loop_slack]]
dict set summary runtime_s [expr {[clock seconds] - $start}]
write_summary $build_dir/limits_summary.txt $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/limits_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/limits_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/limits_electrical.txt
report_clock_skew > $build_dir/limits_clock.txt
report_clock_latency >> $build_dir/limits_clock.txt
report_unit_paths $build_dir/limits_units.txt
