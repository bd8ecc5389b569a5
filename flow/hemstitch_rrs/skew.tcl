source flow/hemstitch_rrs/setup.tcl
source flow/lib/stage.tcl
source flow/lib/slvt.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source $::env(PNR_HOOKS)
set_thread_count $thread_count
set start [clock seconds]

read_stage close
add_slvt_views
set ::clock_tree_built 1
read_timing_corners $sdc_func
source flow/constraints/scan_chains.tcl
use_extraction_rules $platform_dir/rcx_patterns.rules
extract_for_timing $platform_dir/rcx_patterns.rules

# CLOCK ARRIVALS
# Midway between early and late at the slow corner, at every rising-edge register of clk but the macros. The
# pin's arrival properties take early from the fast corner, so the slow corner's paths are read one by one.
proc clock_pin_arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[lindex [$path tag] 1] eq "ss"} { lappend times [$path arrival] }
            }
            $paths finish
        }
        set midway [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
        dict set arrivals [get_full_name $pin] [expr {$midway * 1e12}]
    }
    return $arrivals
}

# Offset of each port register from the mean arrival of all registers, and that mean.
proc port_offsets {registers} {
    set arrivals [clock_pin_arrivals]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set offsets [dict create]
    foreach pin $registers { dict set offsets $pin [expr {[dict get $arrivals $pin] - $mean}] }
    return [list $mean $offsets]
}

proc worst_offset {offsets} {
    set worst_pin ""
    set worst 0.0
    dict for {pin offset} $offsets {
        if {abs($offset) > abs($worst)} { lassign [list $pin $offset] worst_pin worst }
    }
    return [list $worst_pin $worst]
}

proc count_over {offsets limit} {
    set over 0
    dict for {pin offset} $offsets { if {abs($offset) > $limit} { incr over } }
    return $over
}

# PORT REGISTERS
# The endpoints of paths from the data inputs and the startpoints of paths to the outputs, in the functional
# mode: with scan_en free every scan flop would count.
read_budgets_on_wires $sdc_func held
set arrivals [clock_pin_arrivals]
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in {clk timer_clk}} continue; set port }]
set found [dict create]
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint_clock_pin]
    if {$pin ne "" && [dict exists $arrivals [get_full_name $pin]]} { dict set found [get_full_name $pin] 1 }
}
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[dict exists $arrivals [get_full_name $pin]]} { dict set found [get_full_name $pin] 1 }
}
set port_registers [dict keys $found]

read_budgets_on_wires $sdc_func
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "skew: setup %.1f ps, hold %.1f ps before the edits" $setup_before $hold_before]

# The bound is the larger of 5% of the period and 30 ps. B0 keeps this tree at 952 ps, where the bound is
# 47.6 ps. The own layout check and the sign-off command have read the worst port register up to 2.7 ps apart
# on one layout (runs r23 and r24), so the limit keeps 5 ps below that bound.
set b0_period 952.0                              ;# ps
set skew_bound [expr {max(0.05 * $b0_period, 30.0)}]
set skew_margin 5.0                              ;# ps
set skew_limit [expr {$skew_bound - $skew_margin}]
# Sizing aims a little inside the limit, because the router moves the changed pins' wires and with them the
# arrivals below (by up to 0.5 ps on run r24).
set skew_aim [expr {$skew_limit - 0.5}]
lassign [port_offsets $port_registers] mean offsets
lassign [worst_offset $offsets] worst_pin worst
set over [count_over $offsets $skew_limit]
puts [format "skew: %d port registers of clk, worst %+.1f ps (%s) from the mean of %.1f ps, %d beyond %.1f ps" \
    [llength $port_registers] $worst $worst_pin $mean $over $skew_limit]
set fill [remove_fill]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# SIZING OF CLOCK BUFFERS
# The buffers between the clock gate or root and the worst port register are sized one step at a time, up
# where it is late and down where it is early, among the sizes that the tree already uses. Only a buffer
# that clocks few registers is taken, so that the rest of the tree and the mean stay where they are. Each
# step is timed on the extracted wires, and the one that leaves the smallest worst offset is kept if it
# gains at least 0.1 ps and leaves setup and hold no worse than at the start. Gates and their enables are
# never touched.
set sizes {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^BUF} [$master getName]] && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
        dict set sizes [$master getName] [$master getWidth]
    }
}
set sizes [lmap pair [lsort -integer -index 1 [lmap {name width} $sizes { list $name $width }]] { lindex $pair 0 }]
puts "skew: clock buffer sizes $sizes"

# Register clock pins below a buffer or gate, counted up to a cap.
proc clocked_registers {inst sizes cap} {
    set count 0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach sink [[$output getNet] getITerms] {
            if {[$sink isOutputSignal]} continue
            set sink_inst [$sink getInst]
            set master [[$sink_inst getMaster] getName]
            if {$master in $sizes || [regexp {^ICG} $master]} {
                incr count [clocked_registers $sink_inst $sizes [expr {$cap - $count}]]
            } else {
                incr count
            }
            if {$count > $cap} { return $count }
        }
    }
    return $count
}

proc clock_path_buffers {pin_name sizes cap} {
    set block [ord::get_db_block]
    set inst [$block findInst [string range $pin_name 0 end-4]]
    set iterm [$inst findITerm CLK]
    set buffers {}
    while {1} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $sizes} break
        if {[clocked_registers [$driver getInst] $sizes $cap] > $cap} break
        lappend buffers [$driver getInst]
        set iterm [[$driver getInst] findITerm A]
    }
    return $buffers
}

set slack_floor $setup_before
set hold_floor $hold_before
set resized [dict create]
set refused [dict create]
set max_steps 40
set local_registers 64
set least_gain 0.1                               ;# ps
for {set step 0} {$step < $max_steps && abs($worst) > $skew_aim} {incr step} {
    set direction [expr {$worst > 0 ? 1 : -1}]
    set trials {}
    foreach buffer [clock_path_buffers $worst_pin $sizes $local_registers] {
        set name [$buffer getName]
        set master [[$buffer getMaster] getName]
        set index [expr {[lsearch $sizes $master] + $direction}]
        if {$index < 0 || $index >= [llength $sizes] || [dict exists $refused $name,$index]} continue
        replace_cell $name [lindex $sizes $index]
        lassign [port_offsets $port_registers] trial_mean trial_offsets
        lappend trials [list [expr {abs([lindex [worst_offset $trial_offsets] 1])}] $name $master [lindex $sizes $index]]
        replace_cell $name $master
    }
    set kept 0
    foreach trial [lsort -real -index 0 $trials] {
        lassign $trial trial_worst name master next_size
        if {$trial_worst > abs($worst) - $least_gain} break
        replace_cell $name $next_size
        if {[worst_slack -max] >= $slack_floor && [worst_slack -min] >= $hold_floor} {
            if {![dict exists $resized $name]} { dict set resized $name $master }
            puts [format "skew: %s %s to %s, worst offset %.1f ps to %.1f ps" $name $master $next_size [expr {abs($worst)}] $trial_worst]
            set kept 1
            break
        }
        replace_cell $name $master
        dict set refused $name,[lsearch $sizes $next_size] 1
        puts "skew: $name to $next_size refused, setup or hold would fall below its floor"
    }
    if {!$kept} {
        puts [format "skew: no step of a buffer above %s gains, %.1f ps left" $worst_pin $worst]
        break
    }
    lassign [port_offsets $port_registers] mean offsets
    lassign [worst_offset $offsets] worst_pin worst
}
set over [count_over $offsets $skew_limit]
puts [format "skew: after sizing, worst %+.1f ps (%s), %d beyond %.1f ps, %d buffers resized" \
    $worst $worst_pin $over $skew_limit [dict size $resized]]

# SETUP BY CLOCK ARRIVAL
# A register whose incoming path still misses setup after the closing stage, while its own paths out keep far
# more slack, is clocked later: a buffer above it that clocks few registers is sized down one step at a time.
# On run r30 the context's lookup register missed by 4.1 ps with 190 ps left on its paths out. A step is kept
# if it raises the worst setup slack by at least 0.1 ps, keeps the flow's hold margin, and leaves every port
# register within the limit.
proc worst_setup_pin {} {
    set worst_pin ""
    set worst_slack_found ""
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst_slack_found eq "" || $slack < $worst_slack_found} {
            set worst_slack_found $slack
            set pin [get_property $path_end endpoint_clock_pin]
            set worst_pin [expr {$pin eq "" ? "" : [get_full_name $pin]}]
        }
    }
    return $worst_pin
}

set setup_aim 2.0                                ;# ps
set setup_registers 512                           ;# registers below a buffer that a setup step may move
# Hold may come down to the flow's hold margin, which already covers the extracted layout's reading.
set setup_hold_floor [expr {min($hold_floor, $hold_margin)}]
set port_ceiling [expr {max($skew_limit, abs($worst))}]
for {set step 0} {$step < $max_steps && [worst_slack -max] < $setup_aim} {incr step} {
    set setup_now [worst_slack -max]
    set pin [worst_setup_pin]
    if {$pin eq "" || ![dict exists $arrivals $pin]} {
        puts [format "skew: the worst setup path, %.1f ps, ends at no register of clk" $setup_now]
        break
    }
    set trials {}
    foreach buffer [clock_path_buffers $pin $sizes $setup_registers] {
        set name [$buffer getName]
        set master [[$buffer getMaster] getName]
        set index [expr {[lsearch $sizes $master] - 1}]
        if {$index < 0 || [dict exists $refused $name,$index]} continue
        replace_cell $name [lindex $sizes $index]
        lappend trials [list [worst_slack -max] [worst_slack -min] $name $master [lindex $sizes $index]]
        replace_cell $name $master
    }
    set kept 0
    foreach trial [lsort -real -decreasing -index 0 $trials] {
        lassign $trial trial_setup trial_hold name master next_size
        if {$trial_setup < $setup_now + $least_gain} break
        if {$trial_hold < $setup_hold_floor} continue
        replace_cell $name $next_size
        lassign [port_offsets $port_registers] trial_mean trial_offsets
        if {abs([lindex [worst_offset $trial_offsets] 1]) <= $port_ceiling} {
            if {![dict exists $resized $name]} { dict set resized $name $master }
            puts [format "skew: %s %s to %s above %s, setup %.1f ps to %.1f ps" $name $master $next_size $pin \
                $setup_now $trial_setup]
            set kept 1
            break
        }
        replace_cell $name $master
        dict set refused $name,[lsearch $sizes $next_size] 1
        puts "skew: $name to $next_size refused, a port register would leave the limit"
    }
    if {!$kept} {
        puts [format "skew: no step of a buffer above %s gains setup, %.1f ps left" $pin $setup_now]
        break
    }
}
lassign [port_offsets $port_registers] mean offsets
lassign [worst_offset $offsets] worst_pin worst

# A buffer sized back to where it started is no change.
set changed {}
dict for {name master} $resized {
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] getName] ne $master} { lappend changed $inst }
}
if {![llength $changed]} {
    global_route -end_incremental
    restore_fill $fill FILLER_SKEW_
    puts "skew: no step gained, nothing changed"
    save_stage skew
    file copy -force $build_dir/close_summary.txt $build_dir/skew_summary.txt
    exit
}

# PLACEMENT AND ROUTING OF THE CHANGED BUFFERS
# The changed buffers keep their wires, and the router takes up the nets whose pins moved from what is left
# of them. Wired anew from nothing, a clock gate's trunk of 160 um took another path on run r24, and its
# registers ended 7 ps later than sizing had foretold.
foreach inst $changed { $inst setPlacementStatus PLACED }
place_changed_cells $changed
global_route -end_incremental
set route_time_limit 1200                        ;# s
route_in_detail $build_dir/skew_drc.rpt M2 $top_signal_layer $route_time_limit
puts "skew: [restore_fill $fill FILLER_SKEW_] fillers back in their places"
global_connect
check_placement

# CHECKS
set wiring_faults [count_wiring_faults]
write_route_markers $build_dir/skew_drc.rpt
set route_violations [count_markers $build_dir/skew_drc.rpt]
set antenna_violations [check_antennas]

save_stage skew

# REPORTS
# Extraction drops the router's patches, so the stage is saved ahead of it.
extract_for_timing $platform_dir/rcx_patterns.rules
read_budgets_on_wires $sdc_func
lassign [port_offsets $port_registers] mean offsets
lassign [worst_offset $offsets] worst_pin worst
puts [format "skew: routed, worst %+.1f ps (%s) from the mean of %.1f ps, %d beyond %.1f ps" \
    $worst $worst_pin $mean [count_over $offsets $skew_limit] $skew_limit]
puts [format "skew: setup %.1f ps, hold %.1f ps after the edits" [worst_slack -max] [worst_slack -min]]
set summary [placement_summary]
dict set summary resized [llength $changed]
dict set summary wiring_faults $wiring_faults
dict set summary drc $route_violations
dict set summary antenna $antenna_violations
dict set summary port_skew_ps [format %.1f [expr {abs($worst)}]]
dict set summary mean_arrival_ps [format %.1f $mean]
dict set summary setup_wns_ps [format %.1f [worst_slack -max]]
dict set summary setup_tns_ps [format %.0f [total_negative_slack -max]]
dict set summary hold_wns_ps [format %.1f [worst_slack -min]]
dict set summary pick_loop_ps [format %.1f [pick_loop_slack]]
dict set summary runtime_s [expr {[clock seconds] - $start}]
write_summary $build_dir/skew_summary.txt $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/skew_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/skew_paths.txt
report_clock_latency > $build_dir/skew_clock.txt
