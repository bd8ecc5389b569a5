source flow/hemstitch_rrs/setup.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source $::env(PNR_HOOKS)

# DATABASES
# The rounds start from A0's finished layout and write their own folder.
set a0_dir [expr {[info exists ::env(A0_DIR)] ? $::env(A0_DIR) : $build_dir}]
set b0_dir [expr {[info exists ::env(B0_DIR)] ? $::env(B0_DIR) : "build/hemstitch_rrs_b0"}]
file mkdir $b0_dir

# CLOCK
# func.sdc and shift.sdc take the core period from the environment.
set b0_period_ps 952
set ::env(CLK_PERIOD_PS) $b0_period_ps

# CELL CHOICE
# SLVT joins the two flavours of A0, for swaps on late paths only.
set vt_tags {L R SL}
set cell_lefs [lmap vt $vt_tags { cell_lef $vt }]
set slvt_lef [cell_lef SL]

# BUDGET
set change_budget_pct 5.0                        ;# of A0's cells, taps and fill aside, per round and in all
set slvt_max_pct 25.0

# READING
# A0's database holds the LVT and RVT cell views only, so the SLVT ones are added to it. Repairs leave
# scan_en free as the A0 flow does, and measurements keep the functional mode's case analysis.
proc read_round_start {odb scan_enable} {
    set ::round_scan_enable $scan_enable
    read_db $odb
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} { read_lef -library $::slvt_lef }
    set ::clock_tree_built 1
    read_timing_corners $::sdc_func
    if {$scan_enable eq "free"} {
        source flow/constraints/scan_chains.tcl
        free_scan_enable
    }
    use_extraction_rules $::platform_dir/rcx_patterns.rules
}

# Extracted for timing, with the port budgets taken again from the extracted clock tree.
proc extract_round {} {
    extract_for_timing $::platform_dir/rcx_patterns.rules
    read_budgets_on_wires $::sdc_func $::round_scan_enable
}

# CELL RECORDS
proc write_records {records file} {
    set out [open $file w]
    puts $out $records
    close $out
}

proc read_records {file} {
    set in [open $file]
    set records [read $in]
    close $in
    return $records
}

# Cells added, removed, resized and moved against the records, counted as scripts/eco_budget counts them.
proc changes_against {records} {
    set now [cell_records]
    set count 0
    dict for {name record} $now {
        if {![dict exists $records $name]} {
            incr count
            continue
        }
        set old [dict get $records $name]
        if {[lindex $old 0] ne [lindex $record 0]} { incr count }
        if {[lrange $old 1 end] ne [lrange $record 1 end]} { incr count }
    }
    dict for {name record} $records {
        if {![dict exists $now $name]} { incr count }
    }
    return $count
}

# The loop from the eligibility map through the priority tree into the round-robin pointer, as the nets that the
# fan-in cone of u_drr.pick_qp_q drives.
proc pick_loop_nets {} {
    set nets {}
    foreach pin [get_fanin -to [get_pins u_drr.pick_qp_q*/D] -flat] {
        if {[get_property $pin direction] ne "output"} continue
        lappend nets [get_nets -of_objects $pin]
    }
    return [lsort -unique $nets]
}

# The router gets a time limit, as A0's markers are still open around the edits.
set eco_route_seconds 1800
if {[info exists ::env(ECO_ROUTE_SECONDS)] && $::env(ECO_ROUTE_SECONDS) ne ""} { set eco_route_seconds $::env(ECO_ROUTE_SECONDS) }

# WRITING
proc save_round {name} {
    write_db $::b0_dir/$name.odb
    write_def $::b0_dir/$name.def
    write_verilog $::b0_dir/$name.v
}
