source flow/hemstitch_rrs/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source $::env(PNR_HOOKS)
set_thread_count $thread_count
set start [clock seconds]

read_stage floorplan
read_timing ss $sdc_func
source flow/constraints/scan_chains.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
free_scan_enable
if {$estimate_by_rules} { use_extraction_rules $platform_dir/rcx_patterns.rules }
price_area_per_period $area_per_period
keep_port_buffers
if {$repair_harder} { repair_harder }

# DENSITY CAP
# Global routing overflowed by 15,000 tracks, nearly all horizontal, over the register files of context slices 2
# and 3 and the rows between them and the payload row, where the page manager's search and the slices' own logic
# packed densest (run r18). Global placement keeps the cells there under a density cap, from 25 um west of slice
# 2's first register file to 46 um east of slice 3's last, and from the core's south edge to the payload row.
set density_blockages {}
if {$slice_cap_percent > 0} {
    set regfiles [instances_by_name $regfile_master {u_context\.u_slice_gen\[(\d+)\]\.u_word_(a|b)\.u_macro}]
    set payload [instances_by_name $payload_master {u_bank_gen\[(\d+)\]\.u_bank\.u_sram_(lo|hi)\.u_macro}]
    if {![dict exists $regfiles {2 a}] || ![dict exists $regfiles {3 b}] || [dict size $payload] == 0} {
        error "density cap: the register files of slices 2 and 3 or the payload macros are missing"
    }
    set cap_west [expr {[microns [[[dict get $regfiles {2 a}] getBBox] xMin]] - 25.0}]
    set cap_east [expr {[microns [[[dict get $regfiles {3 b}] getBBox] xMax]] + 46.0}]
    set cap_north 1e9
    dict for {key macro} $payload { set cap_north [expr {min($cap_north, [microns [[$macro getBBox] yMin]])}] }
    set cap_south [microns [[[ord::get_db_block] getCoreArea] yMin]]
    puts [format "density cap %s%% over %.1f %.1f %.1f %.1f um" $slice_cap_percent $cap_west $cap_south $cap_east $cap_north]
    lappend density_blockages [create_blockage -region [list $cap_west $cap_south $cap_east [expr {$cap_north - 1.0}]] \
        -max_density $slice_cap_percent]
}

# FIRST GLOBAL PLACEMENT
set density $place_density
set routability [expr {$routability_driven ? "-routability_driven" : ""}]
global_placement -density $density {*}$routability

# SCAN CHAINS
stitch_scan_chains $build_dir/scan_chains.txt
# The scan output gates are new instances, so their supply pins join the grid's nets here.
global_connect

# TIMING-DRIVEN PLACEMENT
# More nets than the default tenth get weights, and heavier ones, because the failing paths cross the strip
# between units rather than sitting in one cone.
global_placement -timing_driven {*}$routability -skip_initial_place -density $density \
    -timing_driven_nets_percentage 30 -timing_driven_net_weight_max 10
# The cap steers global placement only; the taps under it are fixed and legal.
foreach blockage $density_blockages { odb::dbBlockage_destroy $blockage }
# Every switching port gets a buffer of its own, which sign-off's electrical check asks for, and the repairs keep
# them (keep_port_buffers above).
buffer_ports -inputs -outputs -buffer_cell $port_driver
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# LEGALIZATION
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# REPORTS
estimate_parasitics -placement
set summary [placement_summary]
dict set summary setup_wns_ps [format %.1f [worst_slack -max]]
dict set summary setup_tns_ps [format %.0f [total_negative_slack -max]]
dict set summary hold_wns_ps [format %.1f [worst_slack -min]]
dict set summary pick_loop_ps [format %.1f [pick_loop_slack]]
dict set summary runtime_s [expr {[clock seconds] - $start}]
write_summary $build_dir/place_summary.txt $summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_electrical.txt
report_unit_paths $build_dir/place_units.txt

save_stage place
