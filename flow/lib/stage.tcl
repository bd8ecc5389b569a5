# READING
proc read_kit_views {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
}

proc read_corner {corner} {
    foreach lib [corner_libs $corner] { read_liberty $lib }
}

proc read_stage {name} {
    read_db $::build_dir/$name.odb
}

proc read_timing {corner sdc} {
    read_corner $corner
    read_sdc $sdc
    source $::platform_dir/setRC.tcl
    set_dont_use $::pnr_dont_use
    unset_dont_use [get_lib_cells $::hold_delay_cells]
}

# Setup is repaired at the slow corner and hold at both, so later stages load the slow and fast libraries.
proc read_timing_corners {sdc} {
    define_corners ss ff
    foreach corner {ss ff} {
        foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    }
    read_sdc $sdc
    source $::platform_dir/setRC.tcl
    set_dont_use $::pnr_dont_use
    unset_dont_use [get_lib_cells $::hold_delay_cells]
}

# The flow leaves scan_en free, so that its tree and the shift paths are repaired as well. Free, it would be
# timed from clk into the timer domain, a path that exists in no mode: shift runs both clocks at one period
# and the functional mode holds scan_en at 0. It moves only at the shift period of 10 ns, so timing it at
# 1 ns would bury its tree in buffers.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en] -to [get_clocks timer_clk]
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# Port budgets count from the mean clock arrival at the registers, and the SDC picks the register that stands
# at that mean from the parasitics loaded when it is read. Read before any wire was estimated, it picked one
# 23 ps ahead of the mean that sign-off finds on the routed layout (run r21), which made every input path look
# 23 ps easier than sign-off reads it. So each stage reads the SDC again once its wires are estimated or
# extracted, before it repairs or reports.
# scan_enable "held" keeps the SDC's case analysis, for measurements in the functional mode.
proc read_budgets_on_wires {sdc {scan_enable free}} {
    read_sdc $sdc
    if {$scan_enable eq "free"} { free_scan_enable }
}

# WRITING
proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
    write_verilog $::build_dir/$name.v
}

# QUERIES
proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap {value grid {direction nearest}} {
    set steps [expr {$value / $grid}]
    switch $direction {
        up { set steps [expr {ceil($steps - 1e-9)}] }
        down { set steps [expr {floor($steps + 1e-9)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [expr {$steps * $grid}]
}

# Instances of a master whose flattened names match a regexp, keyed by the regexp's captures.
# The database escapes the brackets of generate loops, so the backslashes are dropped first.
proc instances_by_name {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set name [string map {\\ {}} [$inst getName]]
        set captures [lrange [regexp -inline "^$pattern\$" $name] 1 end]
        if {[llength $captures]} { dict set found $captures $inst }
    }
    return $found
}
