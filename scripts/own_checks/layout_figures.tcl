source flow/hemstitch_rrs/setup.tcl
source flow/lib/stage.tcl
source flow/lib/report.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/$stage.def"}]
set items [expr {[info exists ::env(ITEMS)] ? $::env(ITEMS) : "utilization slvt clock_skew pick_loop"}]
set_thread_count [expr {min($thread_count, 4)}]

set failures 0
set passes 0
proc verdict {name ok detail} {
    if {$ok} { incr ::passes; puts "PASS own_$name: $detail" } else { incr ::failures; puts "FAIL own_$name: $detail" }
}

# LAYOUT
# Every Vt of the kit is read, so that cells which the flow does not choose are still counted and timed.
if {![file exists $def]} {
    verdict layout 0 "no layout $def"
    puts "$passes passed, $failures failed"
    exit 1
}
read_lef $tech_lef
foreach lef [concat [lmap vt {L R SL} { cell_lef $vt }] $macro_lefs] { read_lef $lef }
read_def $def
set block [ord::get_db_block]

# UTILIZATION
# The specification's 62% holds at the first placement, so this item is judged on the placement stage alone.
if {"utilization" in $items} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} continue
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set percent [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
    set specified 62.0
    verdict utilization [expr {$stage eq "place" && abs($percent - $specified) <= 4.0}] \
        [format "%.1f%% of the core at %s, the specification's %.0f%% at the first placement (within 4 points)" \
        $percent $stage $specified]
}

# THRESHOLD VOLTAGES
if {"slvt" in $items} {
    set cells 0
    set slvt 0
    set area 0.0
    set slvt_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
        set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr cells
        set area [expr {$area + $cell_area}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
            set slvt_area [expr {$slvt_area + $cell_area}]
        }
    }
    set by_count [expr {100.0 * $slvt / max($cells, 1)}]
    set by_area [expr {100.0 * $slvt_area / max($area, 1e-9)}]
    verdict slvt [expr {$cells > 0 && $by_count <= 25.0 && $by_area <= 25.0}] \
        [format "%d of %d cells SLVT (%.1f%% by count, %.1f%% by area), at most 25%%" $slvt $cells $by_count $by_area]
}

if {"clock_skew" ni $items && "pick_loop" ni $items} {
    puts "$passes passed, $failures failed"
    exit [expr {$failures > 0}]
}

# TIMING
set saved_tags $vt_tags
set vt_tags {L R SL}
foreach lib [corner_libs ss] { read_liberty $lib }
set vt_tags $saved_tags
source $platform_dir/setRC.tcl
set spef $build_dir/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement, no $stage.spef"
    puts "note: parasitics are estimated from placement, since $spef does not exist"
}

# A tree is built when no clock port drives register clock pins directly.
set direct 0
foreach port {clk timer_clk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr direct }
    }
}
set ::clock_tree_built [expr {$direct == 0}]
read_sdc $sdc_func

# CLOCK SKEW AT PORT REGISTERS
# Arrival at a clock pin is taken midway between its early and late values. The mean is over every rising-edge
# register of clk, and the bound on a register at a port is 5% of the period or 30 ps, whichever is larger.
if {"clock_skew" in $items} {
    if {!$::clock_tree_built} {
        verdict clock_skew 0 "no clock tree in $stage: $direct register clock pins hang on a clock port"
    } else {
        set period [get_property [get_clocks clk] period]
        set arrivals {}
        foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] is_macro]} continue
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
        }
        set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
        set inputs [lmap port [all_inputs] { if {[get_full_name $port] in {clk timer_clk}} continue; set port }]
        set at_ports {}
        foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [get_property $path_end endpoint_clock_pin]
            if {$pin ne "" && [dict exists $arrivals [get_full_name $pin]]} { dict set at_ports [get_full_name $pin] 1 }
        }
        foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
            if {[dict exists $arrivals [get_full_name $pin]]} { dict set at_ports [get_full_name $pin] 1 }
        }
        set bound [expr {max(0.05 * $period, 30.0)}]
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach pin [dict keys $at_ports] {
            set apart [expr {abs([dict get $arrivals $pin] - $mean)}]
            if {$apart > $bound} { incr over }
            if {$apart > $worst} { lassign [list $apart $pin] worst worst_pin }
        }
        set values [dict values $arrivals]
        verdict clock_skew [expr {[dict size $at_ports] > 0 && $over == 0}] [format \
            "%d port registers of clk at ss, worst %.1f ps from the mean insertion delay of %.1f ps (%s), bound %.0f ps, %d over; skew over all %d registers %.1f ps; parasitics %s" \
            [dict size $at_ports] $worst $mean $worst_pin $bound $over [dict size $arrivals] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $parasitics]
    }
}

# PICK LOOP
# The loop is timed at the A0 period and again with clk redefined at the B0 period, with the same uncertainty.
if {"pick_loop" in $items} {
    set a0 [pick_loop_slack]
    create_clock -name clk -period 952 [get_ports clk]
    set_clock_uncertainty -setup 30 [get_clocks clk]
    set_clock_uncertainty -hold 8 [get_clocks clk]
    if {$::clock_tree_built} { set_propagated_clock [get_clocks clk] }
    set b0 [pick_loop_slack]
    set conditions [format "ss, %s clocks, parasitics %s" [expr {$::clock_tree_built ? "propagated" : "ideal"}] $parasitics]
    verdict pick_loop_a0 [expr {$a0 >= 0}] [format "slack %.1f ps at 1.000 ns, %s" $a0 $conditions]
    verdict pick_loop_b0 [expr {$b0 >= 0}] [format "slack %.1f ps at 0.952 ns, %s" $b0 $conditions]
}

puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
