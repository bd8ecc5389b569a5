kind = "block"
kit = "asap7"
cells = 170000                 # twice the estimated 85,000 placed cells

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["timer_clk"]
modes = ["func"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["dma_*", "tx_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# POWER
[limits]
ir_drop_pct = 3

[power.macro_mw]
fakeram7_256x256 = 8.0
fakeregfile_128x64 = 2.0

# ROUTING
[routing]
top_layer = "M7"

# GOALS
[[goal]]
figure = "bench_ingress_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_egress_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_cnp_to_grant_cycles"
max = 12

# OUTLINE
# The 62% starting utilization of the frozen netlist, as a die of 807.3 x 165.2 um (run r08), rounded up.
[[goal]]
figure = "die_area_um2"
max = 133400
