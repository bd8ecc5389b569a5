# Each port's figures count from the clock edge at the clock's own port, as a top sees them: for an input the
# latest arrival that meets setup and the earliest that meets hold, for an output the latest and earliest arrival.
# A model holds no path exceptions, so a port whose worst path ends at one (the resets) is marked excluded.
proc port_timing_row {port min_max} {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    }
    set kind [expr {$direction eq "input" ? ($min_max eq "max" ? "latest" : "earliest") : ($min_max eq "max" ? "late" : "early")}]
    if {[llength $ends] == 0} { return [list $name $kind none - -] }
    set end [lindex $ends 0]
    if {[$end is_path_delay]} { return [list $name $kind excluded - -] }
    if {$direction eq "input"} {
        if {![$end is_check]} { return [list $name $kind excluded - -] }
        set start_arrival [get_property [lindex [get_property $end points] 0] arrival]
        set slack [get_property $end slack]
        set value [expr {$min_max eq "max" ? $start_arrival + $slack : $start_arrival - $slack}]
        set clock [get_name [get_property $end endpoint_clock]]
    } else {
        if {![$end is_output_delay]} { return [list $name $kind excluded - -] }
        set value [get_property $end arrival]
        set clock [get_name [get_property $end startpoint_clock]]
    }
    return [list $name $kind timed $clock [format %.2f $value]]
}

proc write_port_timing {file} {
    set out [open $file w]
    puts $out "port\tkind\tstatus\tclock\tps"
    foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [concat [all_inputs -no_clocks] [all_outputs]]] {
        foreach min_max {max min} {
            puts $out [join [port_timing_row $port $min_max] \t]
        }
    }
    close $out
}
