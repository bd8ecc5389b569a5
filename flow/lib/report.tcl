# Utilization counts cells, taps and macros over the core, as sign-off does.
proc placement_summary {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set macro_area 0.0
    set cell_area 0.0
    set tap_area 0.0
    set cells 0
    set taps 0
    set scan 0
    set buffers 0
    set lvt 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set tap_area [expr {$tap_area + $area}]
            incr taps
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {[regexp {^SDF} [$master getName]]} { incr scan }
            if {[regexp {^(BUF|HB)} [$master getName]]} { incr buffers }
            if {[regexp {_L$} [$master getName]]} { incr lvt }
            if {[regexp {_SL$} [$master getName]]} { incr slvt }
        }
    }
    set die [$block getDieArea]
    return [dict create \
        die_um [format "%.2f x %.2f" [microns [$die dx]] [microns [$die dy]]] \
        core_um [format "%.2f x %.2f" [microns [$core dx]] [microns [$core dy]]] \
        core_area_um2 [format %.0f $core_area] \
        cells $cells taps $taps scan_flops $scan buffers $buffers \
        lvt_pct [format %.1f [expr {100.0 * $lvt / $cells}]] \
        slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]] \
        cell_area_um2 [format %.0f $cell_area] \
        macro_area_um2 [format %.0f $macro_area] \
        utilization_pct [format %.1f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]]
}

proc write_summary {file summary} {
    set out [open $file w]
    dict for {key value} $summary { puts $out [format "%-16s %s" $key $value] }
    close $out
    dict for {key value} $summary { puts [format "summary: %-16s %s" $key $value] }
}

# The unit of a register or port is the first level of its flattened name. Context slices count as one.
proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] .]
    if {[llength $parts] == 1} { return top }
    set unit [lindex $parts 0]
    if {$unit eq "u_context" && [string match u_slice_gen* [lindex $parts 1]]} { return u_context.slices }
    return $unit
}

# Failing endpoints counted by the units at both ends, each pair with its worst path.
proc report_unit_paths {file} {
    set pairs {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set from [get_full_name [get_property $path_end startpoint]]
        set to [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        set key "[unit_of $from] [unit_of $to]"
        if {![dict exists $pairs $key]} {
            dict set pairs $key [list 1 $slack $from $to]
        } else {
            lassign [dict get $pairs $key] count worst first last
            if {$slack < $worst} { lassign [list $slack $from $to] worst first last }
            dict set pairs $key [list [incr count] $worst $first $last]
        }
    }
    set out [open $file w]
    puts $out [format "%-18s %-18s %8s %9s  %s" from to endpoints worst_ps "worst path"]
    foreach {key value} [lsort -stride 2 -real -index {1 1} $pairs] {
        lassign $key from_unit to_unit
        lassign $value count worst first last
        puts $out [format "%-18s %-18s %8d %9.1f  %s -> %s" $from_unit $to_unit $count $worst $first $last]
    }
    close $out
}

# Worst slack into the round-robin pointer from any register of u_drr: the map, the pointer itself and the
# count of grants ahead of egress.
proc pick_loop_slack {} {
    set path_end [lindex [find_timing_paths -path_delay max -from [get_cells u_drr.*] -to [get_cells u_drr.pick_qp_q*]] 0]
    return [get_property $path_end slack]
}

# Latest clock arrival at every macro clock pin, against the registers' spread that report_clock_latency gives.
proc report_macro_clock_arrivals {file} {
    set out [open $file a]
    puts $out "macro clock pin arrivals (ps, latest)"
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {$pin_name ni {clk rclk wclk}} continue
            set pin [get_pins [$inst getName]/$pin_name]
            puts $out [format "  %-64s %7.1f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
        }
    }
    close $out
}

# Markers in the router's report, one block each. The router writes at most 20,000 of them.
proc count_markers {file} {
    set count 0
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $in
    return $count
}
