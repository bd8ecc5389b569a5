set scan_chain_count [llength [get_ports {scan_in[*]}]]
set scan_timer_chains [list [expr {$scan_chain_count - 1}]]   ;# clocked by timer_clk, every other chain by clk
