source flow/hemstitch_rrs/setup.tcl
source flow/lib/port_timing.tcl
set_thread_count $thread_count

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $handoff_dir/work
set tolerance $::env(MODEL_TOLERANCE_PS)
set model_lib [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$handoff_dir/${design}_${mode}_${corner}.lib"}]
set label [file rootname [file tail $model_lib]]

# WRAPPER
# The model is instantiated under a top of the same ports, as a chip would use it.
set netlist [open $handoff_dir/$design.v]
set declarations {}
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+);} $line -> direction range name]} {
        lappend declarations [list $direction $range $name]
    }
}
close $netlist
if {[llength $declarations] == 0} {
    puts "FAIL $label: no port declarations in $handoff_dir/$design.v"
    exit 1
}
set wrapper_file $work_dir/${label}_top.v
set wrapper [open $wrapper_file w]
puts $wrapper "module model_top ([join [lmap declaration $declarations { lindex $declaration 2 }] {, }]);"
foreach declaration $declarations {
    lassign $declaration direction range name
    puts $wrapper "  $direction $range$name;"
}
puts $wrapper "  $design block ([join [lmap declaration $declarations { format {.%s(%s)} [lindex $declaration 2] [lindex $declaration 2] }] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_lef $tech_lef
read_lef $handoff_dir/$design.lef
read_liberty $model_lib
read_verilog $wrapper_file
link_design model_top

# CONSTRAINTS
# Clocks, uncertainty, case analysis, loads and the design-wide derates are the flat session's own, as it wrote
# them. The clocks are propagated, so the model's clock-tree arcs add the block's insertion delay to its checks.
# The derates stand for the top's own, which the model's output arcs leave to it. Every port gets a zero delay on
# the clock that the flat timing found for it.
set written [open $work_dir/${mode}_${corner}.sdc]
foreach line [split [read $written] \n] {
    if {[regexp {^(create_clock|set_case_analysis|set_load)\s.*get_ports|^(set_clock_uncertainty|set_propagated_clock)\s|^set_timing_derate\s[^[]*$} $line]} {
        eval $line
    }
}
close $written

set flat_rows [dict create]
set flat [open $work_dir/flat_${mode}_${corner}.tsv]
gets $flat
while {[gets $flat line] >= 0} {
    lassign [split $line \t] port kind status clock value
    dict set flat_rows $port $kind [list $status $clock $value]
    if {$status ne "timed"} continue
    if {$kind eq "latest"} {
        set_input_delay 0 -clock $clock [get_ports $port] -add_delay
    } elseif {$kind eq "late"} {
        set_output_delay 0 -clock $clock [get_ports $port] -add_delay
    }
}
close $flat

# COMPARISON
write_port_timing $work_dir/${label}_ports.tsv
set report [open $work_dir/${label}_check.txt w]
set compared 0
set off 0
set missing 0
set excluded 0
set worst [dict create latest 0.0 earliest 0.0 late 0.0 early 0.0]
set model [open $work_dir/${label}_ports.tsv]
gets $model
while {[gets $model line] >= 0} {
    lassign [split $line \t] port kind status clock value
    if {![dict exists $flat_rows $port $kind]} {
        puts $report "$port $kind: not in the flat timing"
        incr missing
        continue
    }
    lassign [dict get $flat_rows $port $kind] flat_status flat_clock flat_value
    dict unset flat_rows $port $kind
    if {$flat_status eq "excluded"} { incr excluded }
    if {$flat_status ne "timed"} {
        if {$status eq "timed"} {
            puts $report "$port $kind: model $value ps on $clock, flat $flat_status"
            incr missing
        }
        continue
    }
    if {$status ne "timed"} {
        puts $report "$port $kind: flat $flat_value ps on $flat_clock, model $status"
        incr missing
        continue
    }
    incr compared
    set difference [expr {$value - $flat_value}]
    if {abs($difference) > abs([dict get $worst $kind])} { dict set worst $kind $difference }
    if {abs($difference) > $tolerance || $clock ne $flat_clock} {
        puts $report [format "%s %s: model %.2f ps on %s, flat %.2f ps on %s, difference %.2f ps" \
            $port $kind $value $clock $flat_value $flat_clock $difference]
        incr off
    }
}
close $model
dict for {port kinds} $flat_rows {
    dict for {kind row} $kinds {
        if {[lindex $row 0] eq "timed"} {
            puts $report "$port $kind: flat [lindex $row 2] ps, not in the model"
            incr missing
        }
    }
}
close $report

set largest [join [lmap kind {latest earliest late early} { format "%s %+.2f" $kind [dict get $worst $kind] }] ", "]
set note "largest differences: $largest; $excluded figures under path-delay bounds not compared"
if {$off == 0 && $missing == 0 && $compared > 0} {
    puts "PASS $label ($mode, $corner): $compared port figures within $tolerance ps of flat timing ($note)"
} else {
    puts "FAIL $label ($mode, $corner): $off of $compared port figures over $tolerance ps from flat timing, $missing on one side only ($note), see $work_dir/${label}_check.txt"
    exit 1
}
