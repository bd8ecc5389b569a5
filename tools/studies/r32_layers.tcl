# Run r32t2 from the project root at commit 002c392: BUILD_DIR=build/hemstitch_rrs STAGE=skew OUT=<folder>
# LAYERS=M6-M7 AIM=288 MIN_UM=100 THREADS=8 PNR_HOOKS=tools/pnr_hooks.tcl laypnr -exit tools/studies/r32_layers.tcl
# Run r32t1 took STAGE=route at 4 threads, with neither the length bound nor the bound of four loads.
source flow/hemstitch_rrs/setup.tcl
source flow/lib/stage.tcl
source flow/lib/slvt.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source $::env(PNR_HOOKS)
set_thread_count $thread_count
set start [clock seconds]
read_stage $::env(STAGE)
set build_dir $::env(OUT)
add_slvt_views
set ::clock_tree_built 1
read_timing_corners $sdc_func
source flow/constraints/scan_chains.tcl
free_scan_enable
use_extraction_rules $platform_dir/rcx_patterns.rules
extract_for_timing $platform_dir/rcx_patterns.rules
read_budgets_on_wires $sdc_func
puts [format "limits: setup %.1f ps, hold %.1f ps before" [worst_slack -max] [worst_slack -min]]

proc slew_violators {file} {
    report_check_types -max_slew -violators > $file
    set f [open $file]; set text [read $f]; close $f
    set pins {}
    set marked 0
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line]} { incr marked }
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    if {$marked != [llength $pins]} { error "limits: $marked violations in $file, [llength $pins] read" }
    return [lsort -unique $pins]
}

set aim $::env(AIM)
set_max_transition $aim [current_design]
set pins [slew_violators $build_dir/limits_before.txt]
puts "limits: [llength $pins] pins over $aim ps"
set nets {}
set block [ord::get_db_block]
foreach pin $pins {
    set p [get_pins $pin]
    if {[get_property $p direction] ne "input"} continue
    set net [get_nets -of_objects $p]
    set wire [[$block findNet [get_full_name $net]] getWire]
    if {$wire eq "NULL" || [$wire getLength] < [dbu $::env(MIN_UM)]} continue
    if {[llength [get_pins -of_objects $net -filter direction==input]] > 4} continue
    lappend nets [get_full_name $net]
}
set nets [lsort -unique $nets]
puts "limits: [llength $nets] nets to route again on $::env(LAYERS)"

set fill [remove_fill]
global_route -start_incremental
set block [ord::get_db_block]
foreach name $nets {
    set dbnet [$block findNet $name]
    set_net_routing -layers $::env(LAYERS) [get_nets $name]
    set wire [$dbnet getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
route_in_detail $build_dir/limits_drc.rpt M2 $top_signal_layer 1200
puts "limits: [restore_fill $fill FILLER_LIMITS_] fillers back in their places"
global_connect
check_placement
set wiring_faults [count_wiring_faults]
write_route_markers $build_dir/limits_drc.rpt
set route_violations [count_markers $build_dir/limits_drc.rpt]
save_stage limits
extract_for_timing $platform_dir/rcx_patterns.rules
read_budgets_on_wires $sdc_func
set_max_transition $aim [current_design]
set after [slew_violators $build_dir/limits_after_aim.txt]
set_max_transition 320 [current_design]
set over [slew_violators $build_dir/limits_after.txt]
puts [format "limits: after, %d pins over %.0f ps, %d over 320 ps, setup %.1f ps, hold %.1f ps, pick %.1f ps, faults %s, markers %s, %d s" \
    [llength $after] $aim [llength $over] [worst_slack -max] [worst_slack -min] [pick_loop_slack] $wiring_faults $route_violations [expr {[clock seconds]-$start}]]
foreach name $nets {
    set w [[$block findNet $name] getWire]
    puts "limits: $name [expr {$w eq "NULL" ? -1 : [$w getLength]/1000.0}] um"
}
