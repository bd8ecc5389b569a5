source eco/setup.tcl
set_thread_count $thread_count
set round round3
read_round_start $b0_dir/round2.odb free
extract_round
set before [cell_records]

# HOLD
# Delay cells go in front of the inputs that miss hold at FF, or meet it too narrowly for the repair's own
# margin, with setup kept. The repair's cap of 3% of cells only warns, and the budget check counts the round.
set fill [remove_fill]
global_route -start_incremental
keep_netlist_logic
repair_hold_by_buffering 0.0 3

# PLACEMENT AND ROUTING
set changed [changed_cells $before]
puts "eco: [llength $changed] cells resized or added in $round"
place_changed_cells $changed
set nets [unroute_changed_nets $changed]
puts "eco: $nets nets to route again in $round"
global_route -end_incremental
route_in_detail $b0_dir/${round}_drc.rpt M2 $top_signal_layer $eco_route_seconds
puts "eco: [restore_fill $fill FILLER_B0_${round}_] fillers back in their places"
global_connect
check_placement

save_round $round
