# SWAP
proc scan_twin {master_name} {
    foreach {plain scan} $::scan_twins {
        if {[regexp "^${plain}(x\\d+_ASAP7_75t_\\w+)\$" $master_name -> tail]} { return $scan$tail }
    }
    return ""
}

proc scan_excluded {name} {
    foreach pattern $::scan_excluded {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc scan_never_last {name} {
    foreach pattern $::scan_never_last {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# odb cannot swap masters of different pin counts, so each flop is rebuilt under its own name.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    return $inst
}

proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(DFF|DHL|DLL)} $master_name]} continue
        if {[scan_excluded [string map {\\ {}} $name]]} { lappend kept $name; continue }
        set twin [scan_twin $master_name]
        if {$twin eq ""} { error "scan: $name ($master_name) has no scan twin" }
        set inst [replace_master $inst [$db findMaster $twin]]
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops, [llength $kept] kept without scan: $kept"
    return $swapped
}

# CLOCK DOMAINS
# The port that clocks a pin, traced back through clock gates, buffers and inverters.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[lindex [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0] getNet]
        } else break
    }
    error "scan: no clock port behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# STITCH
# Each domain's flops are cut into horizontal bands of equal count, one chain a band, south to north. A chain
# runs east through the lower half of its band and back west through the upper half, so both of its ends lie
# at the west edge beside the scan ports, which are timed in the functional mode too.
proc order_chains {flops count} {
    set sorted [lsort -real -index 2 $flops]
    set chains {}
    set total [llength $sorted]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set band [lrange $sorted $first $last]
        set middle [expr {[llength $band] / 2}]
        set outward [lsort -real -index 1 [lrange $band 0 [expr {$middle - 1}]]]
        set homeward [lsort -decreasing -real -index 1 [lrange $band $middle end]]
        lappend chains [lmap entry [concat $outward $homeward] { lindex $entry 0 }]
    }
    return $chains
}

proc stitch_scan_chains {report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set domains {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set port [clock_port [$inst findITerm CLK]]
        dict lappend domains $port [list $inst [microns [$box xMin]] [microns [$box yMin]]]
    }
    set core_chains {}
    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        if {$chain ni $::scan_timer_chains} { lappend core_chains $chain }
    }
    set plan [dict create clk $core_chains timer_clk $::scan_timer_chains]
    foreach port [dict keys $domains] {
        if {![dict exists $plan $port]} { error "scan: flops clocked from $port have no chains" }
    }
    set gate [$db findMaster $::scan_out_gate]
    set enable_net [[$block findBTerm scan_en] getNet]
    set out [open $report w]
    dict for {port chains} $plan {
        if {![dict exists $domains $port]} { error "scan: no flops clocked from $port" }
        set orders [order_chains [dict get $domains $port] [llength $chains]]
        foreach chain $chains order $orders {
            # An over-long chain is stitched all the same and left to the floorplan check to fail.
            if {[llength $order] > $::scan_max_chain} { puts "scan: warning, chain $chain holds [llength $order] flops" }
            # A chain never ends on a synchronizer's first stage, so that flop trades places with the last other one.
            for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
                if {![scan_never_last [string map {\\ {}} [[lindex $order $index] getName]]]} break
            }
            if {$index < 0} { error "scan: chain $chain holds only synchronizer flops" }
            set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

            set previous [[$block findBTerm scan_in\[$chain\]] getNet]
            foreach inst $order {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                    [$inst findITerm QN] connect $previous
                }
            }

            # The scan output is the last flop ANDed with scan_en, in place of the RTL's tie cell, so that it
            # stays low in the functional mode as the RTL has it, whatever the flop holds after reset.
            set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
            foreach iterm [$port_net getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                if {[regexp {^TIE} [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
            }
            set driver [odb::dbInst_create $block $gate "scan_out_gate_$chain"]
            [$driver findITerm A] connect $previous
            [$driver findITerm B] connect $enable_net
            [$driver findITerm Y] connect $port_net
            set last_box [[lindex $order end] getBBox]
            $driver setLocation [$last_box xMin] [$last_box yMin]
            $driver setPlacementStatus PLACED

            puts $out "chain $chain $port [llength $order] [join [lmap inst $order { string map {\\ {}} [$inst getName] }]]"
        }
    }
    close $out
    puts "scan: stitched [llength [concat {*}[dict values $plan]]] chains, listed in $report"
}
