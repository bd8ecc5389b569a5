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
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set tap_area [expr {$tap_area + $area}]
            incr taps
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {[regexp {^SDF} [$master getName]]} { incr scan }
            if {[regexp {^(BUF|HB)} [$master getName]]} { incr buffers }
        }
    }
    set die [$block getDieArea]
    return [dict create \
        die_um [format "%.2f x %.2f" [microns [$die dx]] [microns [$die dy]]] \
        core_um [format "%.2f x %.2f" [microns [$core dx]] [microns [$core dy]]] \
        core_area_um2 [format %.0f $core_area] \
        cells $cells taps $taps scan_flops $scan buffers $buffers \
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
