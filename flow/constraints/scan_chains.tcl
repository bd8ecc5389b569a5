set scan_chain_count 24
set scan_timer_chains {23}                       ;# clocked by timer_clk, every other chain by clk
