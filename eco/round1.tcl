source eco/setup.tcl
set_thread_count $thread_count
set round round1
read_round_start $a0_dir/final.odb free
extract_round
set before [cell_records]
write_records $before $b0_dir/a0_cells.tcl

# SIZING AND VT SWAPS
# The worst paths are long logic into the context slices, egress and the pick loop, which sizes alone shorten
# without touching the loop's netlist.
set fill [remove_fill]
global_route -start_incremental
keep_netlist_logic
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
