source flow/hemstitch_rrs/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
set_thread_count $thread_count

read_kit_views
read_corner ss
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]

# AREA
# The outline is sized for the netlist as it will be placed, with every flop already swapped to its scan twin.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![scan_excluded [$inst getName]]} { set master [$db findMaster $twin] }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}

# OUTLINE
# A strip of the set aspect and utilization. The height must still hold the register files, the row channel, the
# payload row and an ingress band.
set core_margin [expr {8 * $row_height}]
set payload [$db findMaster $payload_master]
set regfile [$db findMaster $regfile_master]
set payload_width [microns [$payload getWidth]]
set payload_height [microns [$payload getHeight]]
set regfile_width [microns [$regfile getWidth]]
set regfile_height [microns [$regfile getHeight]]
set min_channel [expr {$min_row + 2 * $macro_halo}]
set bank_width [expr {2 * $payload_width + $payload_channel}]
set south_band [snap $regfile_height $row_height up]

set core_target [expr {($macro_area + $cell_area) / $utilization}]
set core_height [snap [expr {sqrt($core_target / $aspect)}] $row_height up]
set core_height [expr {max($core_height, [snap [expr {$south_band + $row_channel + $payload_height + $north_band_min}] $row_height up])}]
set core_width [snap [expr {$core_target / $core_height}] $site_width up]
set core_width [expr {max($core_width, [snap [expr {8 * $bank_width + $west_end_min}] $site_width up])}]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.1f%% planned)" \
    $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_urx $die_ury] -core_area [list $core_llx $core_lly $core_urx $core_ury] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# SCAN FLOPS
swap_scan_flops scan_en
read_sdc $sdc_func

# PAYLOAD ROW
# Banks 0 to 3 run west to east from the west strip, banks 4 to 7 end flush with the east edge. The space
# between the halves is a column open from the south band to the north edge, where ingress, egress, the pick
# cluster and the context's central logic spread out; with one closed row they crowded the south band. In each
# bank the low half is mirrored (MY) and the high half is not, so that both pin edges face the shared channel,
# and neighbouring banks meet back to back.
set payload_y [snap [expr {$core_lly + $south_band + $row_channel}] $row_height up]
set west_end [expr {$core_width - 8 * $bank_width}]
set payload_gap [expr {$payload_split ? $west_end - $west_end_min : 0.0}]
set gap_llx [expr {$core_llx + ($payload_split ? $west_end_min : $west_end) + 4 * $bank_width}]
set gap_urx [expr {$gap_llx + $payload_gap}]
if {$payload_split} { puts [format "floorplan: payload row open from x = %.1f to %.1f um" $gap_llx $gap_urx] }
set payload_macros [instances_by_name $payload_master {u_bank_gen\[(\d+)\]\.u_bank\.u_sram_(lo|hi)\.u_macro}]
if {[dict size $payload_macros] != 16} { error "floorplan: found [dict size $payload_macros] payload macros, not 16" }
dict for {key inst} $payload_macros {
    lassign $key bank half
    set x [expr {$core_llx + ($bank >= 4 || !$payload_split ? $west_end : $west_end_min) + $bank * $bank_width}]
    if {$half eq "lo"} {
        place_macro -macro_name [$inst getName] -location [list $x $payload_y] -orientation MY
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$x + $payload_width + $payload_channel}] $payload_y] -orientation R0
    }
}

# REGISTER FILE GROUPS
# Eight groups of four macros. The outer pair of each group faces the gaps between groups, the inner pair faces
# the group's own channel. Groups 0 to 3 fill the west half and 4 to 7 the east half, so the middle of the
# south band stays free for the pick cluster and egress.
set state_macros [instances_by_name $regfile_master {u_engine_gen\[(\d+)\]\.u_engine\.u_state_gen\[(\d+)\]\.u_sram\.u_macro}]
set context_macros [instances_by_name $regfile_master {u_context\.u_slice_gen\[(\d+)\]\.u_word_(a|b)\.u_macro}]
if {[dict size $state_macros] != 16 || [dict size $context_macros] != 16} {
    error "floorplan: found [dict size $state_macros] rate-state and [dict size $context_macros] context macros, not 16 each"
}
# The router reaches a register file's pins cleanly only from some offsets to the M3 and M5 tracks, and left a
# marker at nearly every pin of the macros placed at others (run r16). Each back-to-back pair moves east by
# less than the two pitches' common period, so that its west-facing pins sit 9 nm past an M3 track and 6 nm
# past an M5 track, and its east-facing pins, one pair's width further, at the offsets seen clean there too.
set track_origins {}
foreach layer {M3 M5} {
    lassign [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternX 0] origin count pitch
    lappend track_origins [list $origin $pitch [dict get {M3 9 M5 6} $layer]]
}
proc pin_track_shift {macro_x} {
    for {set shift 0} {$shift < 1000} {incr shift} {
        set aligned 1
        foreach grid $::track_origins {
            lassign $grid origin pitch offset
            if {($macro_x + $shift - $origin) % $pitch != $offset} { set aligned 0 }
        }
        if {$aligned} { return $shift }
    }
    error "floorplan: no register-file offset fits both track grids"
}
# A pair's shift can take up to one common track period out of the channel beside it, so channels get it in hand.
set pair_channel [expr {$min_channel + 0.144}]
set group_width [expr {4 * $regfile_width + $pair_channel}]
set group_pitch [snap [expr {$group_width + $pair_channel}] $site_width up]
set slots {}
foreach key [lsort -dictionary [dict keys $state_macros]] { lappend slots [dict get $state_macros $key] }
# Each engine reads all eight of its state macros, so they form the two outer groups of their half, and the
# context slices take the four groups next to the middle, where their central logic is placed.
set slot_order [lrange $slots 0 7]
for {set slice 0} {$slice < 8} {incr slice} {
    lappend slot_order [dict get $context_macros [list $slice a]] [dict get $context_macros [list $slice b]]
}
lappend slot_order {*}[lrange $slots 8 15]
# With an open payload row, the halves end at the column's edges, so that the context slices sit under it.
# A column narrower than the middle needs leaves the halves at the core's edges.
set groups_at_gap [expr {$payload_split && $payload_gap >= $middle_min}]
set west_groups_end [expr {$groups_at_gap ? $gap_llx : $core_llx + 4 * $group_pitch}]
set east_groups_start [expr {$groups_at_gap ? $gap_urx : $core_urx - 4 * $group_pitch}]
for {set group 0} {$group < 8} {incr group} {
    if {$group < 4} {
        set x [expr {$west_groups_end - (4 - $group) * $group_pitch + $pair_channel}]
    } else {
        set x [expr {$east_groups_start + ($group - 4) * $group_pitch}]
    }
    set x [snap $x $site_width]
    set offsets [list 0 $regfile_width [expr {2 * $regfile_width + $pair_channel}] [expr {3 * $regfile_width + $pair_channel}]]
    foreach slot {0 1 2 3} orient {R0 MY R0 MY} offset $offsets {
        set inst [lindex $slot_order [expr {4 * $group + $slot}]]
        set macro_x [dbu [expr {$x + $offset}]]
        # A back-to-back pair moves as one, so its second macro takes the first one's shift.
        if {$orient eq "R0"} { set shift [pin_track_shift $macro_x] }
        place_macro -macro_name [$inst getName] -location [list [microns [expr {$macro_x + $shift}]] $core_lly] -orientation $orient
    }
}
set middle [expr {$east_groups_start - $west_groups_end}]
if {$middle < $middle_min} { error [format "floorplan: only %.1f um left between the register-file halves" $middle] }
# The halo is stored as margins, so that the DEF carries it beside each macro.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
    }
}

# REGISTER-FILE MASKS
# Synthesis gives each of the 64 wmask_in pins of a register file a tie cell of its own, and 2,048 such cells
# crowd the pin channels. One tie cell a macro, in front of the middle of its mask pins, drives all 64 through
# a short vertical spine.
set mask_ties 0
foreach inst [concat [dict values $state_macros] [dict values $context_macros]] {
    set mask_iterms [lsearch -all -inline -glob -index 0 [lmap iterm [$inst getITerms] { list [[$iterm getMTerm] getName] $iterm }] {wmask_in*}]
    if {[llength $mask_iterms] != 64} { error "floorplan: [$inst getName] has [llength $mask_iterms] mask pins" }
    # The net and its tie take the macro's name with every run of other characters than letters and digits as one
    # underscore, and differ from each other: a tie and a net of one name made the netlist that sign-off writes
    # from the layout unreadable to its readers (run r20).
    set name "[regsub -all {[^A-Za-z0-9]+} [string map {\\ {}} [$inst getName]] _]_mask"
    set net [odb::dbNet_create $block $name]
    set mask_low 1e9
    set mask_high -1e9
    foreach pair $mask_iterms {
        set iterm [lindex $pair 1]
        set old_net [$iterm getNet]
        $iterm disconnect
        set ties [lsearch -all -inline -regexp [lmap other [$old_net getITerms] { list [[[$other getInst] getMaster] getName] [$other getInst] }] {^TIEHI}]
        if {[llength $ties] != 1} { error "floorplan: [$iterm getName] is not tied high by one cell" }
        # The tie may also hold flops' set or reset pins, and then it stays.
        if {[llength [$old_net getITerms]] == 1} {
            odb::dbInst_destroy [lindex $ties 0 1]
            odb::dbNet_destroy $old_net
        }
        $iterm connect $net
        set box [$iterm getBBox]
        set mask_low [expr {min($mask_low, [$box yMin])}]
        set mask_high [expr {max($mask_high, [$box yMax])}]
    }
    set tie [odb::dbInst_create $block [$db findMaster $tie_high] ${name}_tie]
    [$tie findITerm H] connect $net
    set box [$inst getBBox]
    set x [expr {[$inst getOrient] eq "R0" ? [$box xMin] - [dbu [expr {$macro_halo + 2.0}]] : [$box xMax] + [dbu [expr {$macro_halo + 1.0}]]}]
    $tie setLocation $x [expr {($mask_low + $mask_high) / 2}]
    $tie setPlacementStatus PLACED
    # Placement's repair gives every load of a tie net a tie cell of its own, unless the net is held.
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr mask_ties
}
puts "floorplan: one mask tie cell for each of $mask_ties register files"

# PICK CLUSTER
# The map flops, the pick tree and the pointer form one loop, so they are fenced into the middle of the south
# band between the register-file halves. The fence takes the u_drr registers and every cell in their fan-in
# that belongs to no other unit, and is sized for the plan's 70% local density.
set drr_registers [get_cells u_drr.*]
set drr_cells {}
set drr_area 0.0
foreach cell [get_fanin -to [get_pins -of_objects $drr_registers -filter "direction == input"] -only_cells] {
    set name [get_full_name $cell]
    if {[regexp {^u_} $name] && ![string match u_drr.* $name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    lappend drr_cells $inst
    set drr_area [expr {$drr_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}
set cluster_height [expr {$pick_tall ? [snap [expr {$payload_y - $core_lly - $macro_halo}] $row_height] : $south_band}]
set cluster_width [snap [expr {$drr_area / ($pick_density * $cluster_height)}] $site_width up]
if {$cluster_width > $middle - 2 * $min_channel} {
    error [format "floorplan: the pick cluster needs %.1f um, the middle holds %.1f um" $cluster_width $middle]
}
set cluster_llx [snap [expr {($core_llx + $core_urx - $cluster_width) / 2}] $site_width]
set cluster [odb::dbRegion_create $block pick_cluster]
odb::dbBox_create $cluster [dbu $cluster_llx] [dbu $core_lly] [dbu [expr {$cluster_llx + $cluster_width}]] [dbu [expr {$core_lly + $cluster_height}]]
set cluster_group [odb::dbGroup_create $cluster pick_cluster]
foreach inst $drr_cells { $cluster_group addInst $inst }
puts [format "floorplan: pick cluster of %d cells, %.0f um2, in %.1f x %.1f um at x = %.1f um" \
    [llength $drr_cells] $drr_area $cluster_width $cluster_height $cluster_llx]

# ROWS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row

# NARROW CHANNELS
# Any row piece left shorter than a tap needs is closed to cells.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [expr {[$box xMax] - [$box xMin]}]] < $min_row} {
        create_blockage -region [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

# REGISTER-FILE PIN EDGES
# Each register file has 210 pins on one edge, next to its own M4 supply stripes. The router reaches them on M4
# and turns up within a micron or two, so global placement keeps cells out of a strip in front of the pin edge.
# The blockage is soft, because the edge taps beside the macro stand in it.
if {$pin_keepout > 0} {
    foreach inst [concat [dict values $state_macros] [dict values $context_macros]] {
        set box [$inst getBBox]
        set llx [microns [$box xMin]]
        set urx [microns [$box xMax]]
        set lly [microns [$box yMin]]
        set ury [microns [$box yMax]]
        if {[$inst getOrient] eq "R0"} {
            create_blockage -soft -region [list [expr {$llx - $macro_halo - $pin_keepout}] $lly $llx $ury]
        } else {
            create_blockage -soft -region [list $urx $lly [expr {$urx + $macro_halo + $pin_keepout}] $ury]
        }
    }
}

# PINS
# Payload in along the north edge, payload out next to egress in the middle of the south edge, and the event,
# timer and scan ports on the west edge. The clock and reset enter at the middle of the north edge on M7, as pins
# of the layer's least width: 0.064 um is not in M7's width table, and the router marked both pins (run r19).
set middle_x [snap [expr {$die_urx / 2}] 0.064]
place_pin -pin_name clk -layer M7 -location [list $middle_x $die_ury] -pin_size {0.032 0.64} -force_to_die_boundary
place_pin -pin_name rst_n -layer M7 -location [list [expr {$middle_x + 1.28}] $die_ury] -pin_size {0.032 0.64} -force_to_die_boundary
set north_pins [get_ports {dma_*}]
set south_pins [get_ports {tx_*}]
set west_pins [get_ports {rx_* timer_* scan_*}]
set tx_left $west_groups_end
set tx_right $east_groups_start
if {$payload_split} {
    # The payload pins take every second M5 track, so a narrow column gets a wider span centred on it.
    set north_span [expr {max($gap_urx - $gap_llx, 0.1 * [llength $north_pins] + 10.0)}]
    set north_middle [expr {($gap_llx + $gap_urx) / 2}]
    set_io_pin_constraint -pin_names $north_pins -region [format "top:%.2f-%.2f" [expr {$north_middle - $north_span / 2}] [expr {$north_middle + $north_span / 2}]]
} else {
    set_io_pin_constraint -pin_names $north_pins -region top:*
}
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.2f-%.2f" $tx_left $tx_right]
set_io_pin_constraint -pin_names $west_pins -region left:*
set pin_exclusions [list -exclude [format "top:%.2f-%.2f" [expr {$middle_x - 4}] [expr {$middle_x + 5.28}]]]
if {$pick_tall} {
    # Egress's outputs stay clear of the pick cluster, whose wiring fills the ground under it.
    lappend pin_exclusions -exclude [format "bottom:%.2f-%.2f" $cluster_llx [expr {$cluster_llx + $cluster_width}]]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$pin_exclusions

# POWER GRID
source flow/hemstitch_rrs/pdn.tcl

save_stage floorplan
