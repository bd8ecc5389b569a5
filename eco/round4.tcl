source eco/setup.tcl
set_thread_count $thread_count
set round round4
read_round_start $b0_dir/round3.odb free
extract_round
set before [cell_records]

# BUDGET LEFT
# What the rounds before changed against A0, and what is left of the budget. The cap keeps an eighth of it back
# for the cells that legalization moves.
set a0_cells [read_records $b0_dir/a0_cells.tcl]
set budget [expr {int($change_budget_pct / 100.0 * [dict size $a0_cells])}]
set used [changes_against $a0_cells]
set round_cap [expr {max(0, int(0.88 * ($budget - $used)))}]
puts "eco: $used of $budget cells changed before $round, at most $round_cap in it"

# SIZING A FEW CELLS AT A TIME
# Sizing steps that each change a few cells and are timed one by one go on where round 2's steps stopped,
# without a buffer. The aim is eased until the changes fit the cap, each try taken back if they do not. The
# first aim keeps 10 ps: on run r22, B0 read +0.7 ps here and -1.8 ps in the sign-off command's timing.
set fill [remove_fill]
global_route -start_incremental
keep_netlist_logic
price_area_per_period 20
foreach aim {10 0 -10 -20 -30 -40 -60} {
    open_trial
    repair_setup_few_cells $aim
    set count [llength [changed_cells $before]]
    puts "eco: aiming at $aim ps changes $count cells, at most $round_cap"
    close_trial [expr {$count <= $round_cap}]
    if {$count <= $round_cap} break
}

# PLACEMENT AND ROUTING
set changed [changed_cells $before]
puts "eco: [llength $changed] cells resized or swapped in $round"
place_changed_cells $changed
set nets [unroute_changed_nets $changed]
puts "eco: $nets nets to route again in $round"
global_route -end_incremental
route_in_detail $b0_dir/${round}_drc.rpt M2 $top_signal_layer $eco_route_seconds
puts "eco: [restore_fill $fill FILLER_B0_${round}_] fillers back in their places"
global_connect
check_placement

save_round $round
