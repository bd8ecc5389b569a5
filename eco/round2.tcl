source eco/setup.tcl
set_thread_count $thread_count
set round round2
read_round_start $b0_dir/round1.odb free
extract_round
set before [cell_records]

# SIZING AND VT SWAPS AT A LOW PRICE OF AREA
# Round 1 stopped where a percent of period cost more than 1.2% of area. The die is a third full and only the
# count of changed cells is bounded, so area is priced at 20% here. Buffering is left out, because from round 1
# its bulk step changed 16,000 to 52,000 cells at once on the study layout.
set fill [remove_fill]
global_route -start_incremental
keep_netlist_logic
price_area_per_period 20
repair_setup_by_sizing 0.0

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
