source flow/hemstitch_rrs/setup.tcl
source flow/lib/stage.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/$stage.def"}]

# Every Vt of the kit is read, so that a layout with cells the flow does not choose is still judged.
read_lef $tech_lef
foreach lef [concat [lmap vt {L R SL} { cell_lef $vt }] $macro_lefs] { read_lef $lef }
read_def $def
set block [ord::get_db_block]
source flow/constraints/scan_chains.tcl

set failures 0
set passes 0
proc verdict {name ok detail} {
    if {$ok} { incr ::passes; puts "PASS $name: $detail" } else { incr ::failures; puts "FAIL $name: $detail" }
}
proc name_of {object} { string map {\\ {}} [$object getName] }
proc box_um {box} { lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value } }

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_llx core_lly core_urx core_ury
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]

# UTILIZATION
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set percent [expr {100.0 * $used / $core_area}]
verdict utilization [expr {abs($percent - 100 * $utilization) <= 4.0}] \
    [format "%.1f%% of the core against %.0f%% planned (within 4 points)" $percent [expr {100 * $utilization}]]
set ratio [expr {($core_urx - $core_llx) / ($core_ury - $core_lly)}]
verdict outline [expr {abs($ratio - $aspect) <= 0.5}] [format "core %.1f x %.1f um, %.2f:1" \
    [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $ratio]

# THRESHOLD VOLTAGES
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set percent [expr {100.0 * $slvt / max($cells, 1)}]
verdict slvt_share [expr {$percent <= $slvt_max_pct}] [format "%d of %d cells SLVT (%.1f%%, at most %.0f%%)" $slvt $cells $percent $slvt_max_pct]

# MACROS
set payload [instances_by_name $payload_master {u_bank_gen\[(\d+)\]\.u_bank\.u_sram_(lo|hi)\.u_macro}]
set state [instances_by_name $regfile_master {u_engine_gen\[(\d+)\]\.u_engine\.u_state_gen\[(\d+)\]\.u_sram\.u_macro}]
set context [instances_by_name $regfile_master {u_context\.u_slice_gen\[(\d+)\]\.u_word_(a|b)\.u_macro}]
verdict macro_count [expr {[llength $macros] == 48 && [dict size $payload] == 16 && [dict size $state] == 16 && [dict size $context] == 16}] \
    "[llength $macros] macros: [dict size $payload] payload, [dict size $state] rate state, [dict size $context] context"

set bad {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY} || ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { lappend bad "[name_of $inst] [$inst getOrient]" }
}
verdict macro_orientation [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "every macro R0 or MY and fixed"}]

set bad {}
set previous_x -1
for {set bank 0} {$bank < 8} {incr bank} {
    if {![dict exists $payload [list $bank lo]] || ![dict exists $payload [list $bank hi]]} { lappend bad "bank $bank missing"; continue }
    set lo [dict get $payload [list $bank lo]]
    set hi [dict get $payload [list $bank hi]]
    lassign [box_um [$lo getBBox]] lo_llx lo_lly lo_urx
    lassign [box_um [$hi getBBox]] hi_llx hi_lly
    if {[$lo getOrient] ne "MY" || [$hi getOrient] ne "R0"} { lappend bad "bank $bank not MY then R0" }
    if {abs(($hi_llx - $lo_urx) - $payload_channel) > 0.06} { lappend bad [format "bank %d channel %.2f um" $bank [expr {$hi_llx - $lo_urx}]] }
    if {$lo_llx <= $previous_x || abs($lo_lly - $hi_lly) > 0.001} { lappend bad "bank $bank out of row order" }
    set previous_x $lo_llx
}
verdict payload_row [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "banks 0 to 7 west to east, MY and R0 about a $payload_channel um channel"}]

set bad {}
set middle_x [expr {($core_llx + $core_urx) / 2}]
set west_edge $core_urx
set east_edge $core_llx
foreach inst [concat [dict values $state] [dict values $context]] {
    lassign [box_um [$inst getBBox]] llx lly urx ury
    if {abs($lly - $core_lly) > 0.001} { lappend bad "[name_of $inst] not in the south band" }
}
dict for {key inst} $context {
    lassign $key slice word
    lassign [box_um [$inst getBBox]] llx lly urx
    if {($slice < 4) != ($urx < $middle_x)} { lappend bad "[name_of $inst] in the wrong half" }
    if {$slice == 3 && $urx > $east_edge} { set east_edge $urx }
    if {$slice == 4 && $llx < $west_edge} { set west_edge $llx }
}
set free [expr {$west_edge - $east_edge}]
if {$free < $middle_min} { lappend bad [format "%.1f um between the halves" $free] }
verdict register_file_groups [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : [format "south band, slices 0 to 3 west, 4 to 7 east, %.1f um free in the middle" $free]}]

# PICK CLUSTER
set bad {}
set region [$block findRegion pick_cluster]
if {$region eq "NULL" || ![llength [$region getBoundaries]]} {
    lappend bad "no pick_cluster region"
} else {
    lassign [box_um [lindex [$region getBoundaries] 0]] rllx rlly rurx rury
    if {$rlly > $core_lly + 0.001 || ($rllx + $rurx) / 2 < $east_edge || ($rllx + $rurx) / 2 > $west_edge} {
        lappend bad [format "region %.1f..%.1f um not in the middle of the south band" $rllx $rurx]
    }
    set outside 0
    foreach inst [$block getInsts] {
        if {![string match u_drr.* [name_of $inst]]} continue
        lassign [box_um [$inst getBBox]] llx lly urx ury
        if {$llx < $rllx - 0.001 || $lly < $rlly - 0.001 || $urx > $rurx + 0.001 || $ury > $rury + 0.001} { incr outside }
    }
    if {$outside} { lappend bad "$outside u_drr registers outside the region" }
}
verdict pick_cluster [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : \
    [format "every u_drr register inside %.1f x %.1f um at x = %.1f um" [expr {$rurx - $rllx}] [expr {$rury - $rlly}] $rllx]}]

# KEEP-OUTS
set bad {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL" || [microns [$halo xMin]] < $macro_halo - 0.001 || [microns [$halo yMin]] < $macro_halo - 0.001 ||
        [microns [$halo xMax]] < $macro_halo - 0.001 || [microns [$halo yMax]] < $macro_halo - 0.001} {
        lappend bad "[name_of $inst] halo"
    }
}
set keepouts [lmap inst $macros {
    lassign [box_um [$inst getBBox]] llx lly urx ury
    list [expr {$llx - $macro_halo + 0.001}] [expr {$lly - $macro_halo + 0.001}] [expr {$urx + $macro_halo - 0.001}] [expr {$ury + $macro_halo - 0.001}]
}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_um [$inst getBBox]] llx lly urx ury
    foreach keepout $keepouts {
        lassign $keepout kllx klly kurx kury
        if {$llx < $kurx && $urx > $kllx && $lly < $kury && $ury > $klly} { incr intruders; break }
    }
}
if {$intruders} { lappend bad "$intruders cells inside macro keep-outs" }
set short_rows 0
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] llx lly urx ury
    if {$urx - $llx < $min_row} { incr short_rows }
}
if {$short_rows} { lappend bad "$short_rows rows shorter than $min_row um" }
verdict keepouts [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad ", "] : "every macro has a $macro_halo um halo free of cells and rows, no row under $min_row um"}]

# CHANNELS
# Between two facing macro edges there is either no room for a row or room for full rows and both halos.
set bad {}
set boxes [lmap inst $macros { list [name_of $inst] {*}[box_um [$inst getBBox]] }]
foreach a $boxes {
    lassign $a name_a allx ally aurx aury
    foreach b $boxes {
        lassign $b name_b bllx blly burx bury
        if {$name_a >= $name_b} continue
        set gaps {}
        if {$ally < $bury && $blly < $aury} { lappend gaps [expr {max($bllx - $aurx, $allx - $burx)}] }
        if {$allx < $burx && $bllx < $aurx} { lappend gaps [expr {max($blly - $aury, $ally - $bury)}] }
        foreach gap $gaps {
            if {$gap >= $row_height && $gap < $min_row + 2 * $macro_halo && $gap < 60} {
                lappend bad [format "%s to %s %.2f um" $name_a $name_b $gap]
            }
        }
    }
    foreach gap [list [expr {$allx - $core_llx}] [expr {$core_urx - $aurx}] [expr {$ally - $core_lly}] [expr {$core_ury - $aury}]] {
        if {$gap >= $row_height && $gap < $min_row + $macro_halo} { lappend bad [format "%s to the core edge %.2f um" $name_a $gap] }
    }
}
verdict channels [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 5] ", "] : "every channel closed or at least [expr {$min_row + 2 * $macro_halo}] um"}]

# PINS
lassign $die die_llx die_lly die_urx die_ury
set sides {dma_* top tx_* bottom rx_* left timer_* left scan_* left clk top rst_n top}
set bad {}
set top_layer_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {pattern wanted} $sides { if {[string match $pattern $name]} { set side $wanted; break } }
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend bad "$name unplaced"; continue }
    foreach bpin $pins {
        foreach shape [$bpin getBoxes] {
            lassign [box_um $shape] llx lly urx ury
            set found [expr {$ury >= $die_ury - 0.001 ? "top" : $lly <= $die_lly + 0.001 ? "bottom" : $llx <= $die_llx + 0.001 ? "left" : $urx >= $die_urx - 0.001 ? "right" : "inside"}]
            if {$found ne $side} { lappend bad "$name on $found" }
            if {[[$shape getTechLayer] getRoutingLevel] > $top_layer_level} { lappend bad "$name on [[$shape getTechLayer] getName]" }
            if {$llx < $die_llx || $lly < $die_lly || $urx > $die_urx || $ury > $die_ury} { lappend bad "$name outside the die" }
            if {$name in {clk rst_n} && abs(($llx + $urx) / 2 - ($die_llx + $die_urx) / 2) > 0.05 * ($die_urx - $die_llx)} { lappend bad "$name off the middle" }
        }
    }
}
verdict pin_sides [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 5] ", "] : "north dma_*, clk and rst_n; south tx_*; west rx_*, timer_*, scan_*; all on $top_signal_layer or below"}]

# ROUTING LAYERS
set bad {}
if {[lindex [split $signal_layers -] end] ne $top_signal_layer || $top_signal_layer ne "M7"} { lappend bad "signal layers $signal_layers" }
if {[lindex [split $clock_layers -] end] ne $top_signal_layer} { lappend bad "clock layers $clock_layers" }
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set layers {}
    foreach bterm [$net getBTerms] { foreach bpin [$bterm getBPins] { foreach shape [$bpin getBoxes] { lappend layers [[$shape getTechLayer] getName] } } }
    if {[lsort -unique $layers] ne "M9"} { lappend bad "$supply pins on [lsort -unique $layers]" }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_layer_level} { lappend bad "[name_of $net] on [[$shape getTechLayer] getName]"; break }
    }
}
verdict routing_layers [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 5] ", "] : "signals $signal_layers, clocks $clock_layers, supply pins on M9"}]

# SCAN CHAINS
proc is_pass_through {inst} { regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName] }
proc is_inverter {inst} { regexp {^(INV|CKINV)} [[$inst getMaster] getName] }
# The next stage of a chain: every SI pin or scan output reached from a net through buffers, inverters and the
# data input of the gate that holds a scan output low outside shift.
proc is_output_gate {iterm} {
    expr {[string match scan_out_gate_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "A"}
}
proc chain_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] } }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list flop $inst] }
            if {[is_pass_through $inst] || [is_inverter $inst] || [is_output_gate $iterm]} {
                foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] } }
            }
        }
    }
    return $found
}
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set gate [$driver getInst]
        if {[regexp {^ICG} [[$gate getMaster] getName]]} { set net [[$gate findITerm CLK] getNet]; continue }
        set input [lindex [lmap term [$gate getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0]
        set net [$input getNet]
    }
    return unknown
}

set bad {}
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL"} { lappend bad "no scan_in\[$chain\]"; continue }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    set ended ""
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} { lappend bad "chain $chain forks or stops after [expr {$last eq {} ? {its input} : $last}] ([llength $loads] loads)"; break }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} { set ended $target; break }
        set name [name_of $target]
        if {[dict exists $on_chain $name]} { lappend bad "chain $chain loops at $name"; break }
        dict set on_chain $name $chain
        lappend clocks [clock_of $target]
        set last $name
        incr length
        set net [[$target findITerm QN] getNet]
    }
    lappend lengths $length
    if {$ended ne "scan_out\[$chain\]"} { lappend bad "chain $chain ends at '$ended'" }
    set domains [lsort -unique $clocks]
    set expected [expr {$chain in $scan_timer_chains ? "timer_clk" : "clk"}]
    if {$domains ne $expected} { lappend bad "chain $chain clocked by $domains" }
    if {$length > $scan_max_chain || $length == 0} { lappend bad "chain $chain holds $length flops" }
    foreach pattern $scan_never_last { if {$last ne "" && [string match $pattern $last]} { lappend bad "chain $chain ends on $last" } }
}
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
        incr scan_flops
        if {![dict exists $on_chain [name_of $inst]]} { lappend bad "[name_of $inst] on no chain" }
        if {[[$inst findITerm SE] getNet] eq "NULL"} { lappend bad "[name_of $inst] has no scan enable" }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        set excluded 0
        foreach pattern $scan_excluded { if {[string match $pattern [name_of $inst]]} { set excluded 1 } }
        if {!$excluded} { lappend plain [name_of $inst] }
    }
}
if {[llength $plain]} { lappend bad "[llength $plain] flops without scan, such as [lindex $plain 0]" }
verdict scan_chains [expr {![llength $bad]}] [expr {[llength $bad] ? [join [lrange $bad 0 5] ", "] : \
    "$scan_chain_count chains, $scan_flops scan flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] a chain, one clock each"}]

puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
