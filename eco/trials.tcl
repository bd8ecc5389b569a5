source eco/setup.tcl
set_thread_count $thread_count

# START
# Setup repair with buffers, tried at several aims on a round's database and each taken back, to see what
# buffering would cost in changed cells.
set odb [expr {[info exists ::env(TRIAL_ODB)] ? $::env(TRIAL_ODB) : "$b0_dir/round2.odb"}]
read_round_start $odb free
extract_round
set before [cell_records]
global_route -start_incremental
keep_netlist_logic
price_area_per_period 20
set_dont_touch [pick_loop_nets]

# TRIALS
set out [open $b0_dir/trials.txt w]
puts $out [format "%-12s %10s %12s %14s" aim_ps changed wns_ps tns_ps]
foreach aim {-85 -70 -60 0} {
    open_trial
    repair_setup_by_buffering $aim 100
    set line [format "%-12s %10d %12.1f %14.0f" $aim [llength [changed_cells $before]] [worst_slack -max] \
        [total_negative_slack -max]]
    puts $out $line
    puts "eco: trial $line"
    close_trial 0
}
close $out
