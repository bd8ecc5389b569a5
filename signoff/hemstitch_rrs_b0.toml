include = "signoff/hemstitch_rrs.limits.toml"
patience = 3

# DESIGN
# design.json with clk at 952 ps and that period passed to every testbench run, so that the bench, gate-level
# simulation and the power workload run at B0's clock. make writes it into B0's folder (scripts/b0_design).
design = "$b0/design.json"

# DATABASES
# A0 is the finished layout that make builds, B0 the last ECO round on it.
[vars]
a0 = "build/hemstitch_rrs"
b0 = "build/hemstitch_rrs_b0"
start = "$a0/final.def"
layout = "$b0/final.def"

[files]
synth = "$a0/synth.v"
def = "$layout"
gds = "$b0/final.gds"

[frozen]
start = "$start"
keep = ["logic", "pins", "outline", "clock_tree"]
reason = "B0 is a timing ECO on the routed A0 layout: cells may be resized, swapped to another Vt, buffered and moved"

# CLOCKS
# The B0 stepping raises the core clock to 1.05 GHz with A0's uncertainty.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "952" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "952" }

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# CHANGE BUDGET
# Cells added, removed, resized and moved against A0's cells, taps and fill aside. A0's count is B0's less
# what was added and plus what was removed.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5

# RESERVED AND FIXED PORT BITS
# Interface of hemstitch_rrs, North port and West port: these descriptor and event bits are reserved and ignored.
[[allow]]
what = "unread_input"
names = ["dma_tuser[10]", "dma_tuser[11]", "dma_tuser[12]", "dma_tuser[13]", "dma_tuser[14]", "dma_tuser[15]", "dma_tuser[16]", "dma_tuser[17]", "dma_tuser[18]", "dma_tuser[19]", "dma_tuser[20]", "dma_tuser[21]", "dma_tuser[22]", "dma_tuser[23]", "dma_tuser[24]", "dma_tuser[25]", "dma_tuser[26]", "dma_tuser[27]", "dma_tuser[28]", "dma_tuser[29]", "dma_tuser[30]", "dma_tuser[31]", "dma_tuser[32]", "dma_tuser[33]", "dma_tuser[34]", "dma_tuser[35]", "dma_tuser[36]", "dma_tuser[37]", "dma_tuser[38]", "dma_tuser[39]", "dma_tuser[40]", "dma_tuser[41]", "dma_tuser[42]", "dma_tuser[43]", "dma_tuser[44]", "dma_tuser[45]", "dma_tuser[46]", "dma_tuser[47]", "dma_tuser[48]", "dma_tuser[49]", "dma_tuser[50]", "dma_tuser[51]", "dma_tuser[52]", "dma_tuser[53]", "dma_tuser[54]", "dma_tuser[55]", "dma_tuser[56]", "dma_tuser[57]", "dma_tuser[58]", "dma_tuser[59]", "dma_tuser[60]", "dma_tuser[61]", "dma_tuser[62]"]
reason = "bits 62:10 of the message descriptor are reserved and ignored; bits 63 and 9:0 (sof, qp) are read"

[[allow]]
what = "unread_input"
names = ["rx_evt_data[32]", "rx_evt_data[33]", "rx_evt_data[34]", "rx_evt_data[35]", "rx_evt_data[36]", "rx_evt_data[37]", "rx_evt_data[38]", "rx_evt_data[39]", "rx_evt_data[40]", "rx_evt_data[41]", "rx_evt_data[42]", "rx_evt_data[43]"]
reason = "bits 43:32 of an event are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["rx_evt_data[24]", "rx_evt_data[25]", "rx_evt_data[26]", "rx_evt_data[27]", "rx_evt_data[28]", "rx_evt_data[29]", "rx_evt_data[30]", "rx_evt_data[31]"]
reason = "an ACK or NAK carries its PSN in bits 23:0, and no configuration register that can be written is wider than 24 bits"

# Interface of hemstitch_rrs, South port and West port: reserved bits are sent as 0, and some fields have few values.
[[allow]]
what = "constant_output"
names = ["tx_tuser[63]", "tx_tuser[10]", "tx_tuser[11]", "tx_tuser[12]", "tx_tuser[13]", "tx_tuser[14]", "tx_tuser[15]"]
reason = "bits 63 and 15:10 of the packet descriptor are reserved and 0"

[[allow]]
what = "constant_output"
names = ["tx_tuser[45]", "tx_tuser[46]", "tx_tuser[47]"]
reason = "the opcode is 0x0D to 0x10 (RDMA READ response first, middle, last, only), so its bits 7:5 are always 0"

[[allow]]
what = "constant_output"
names = ["rx_rsp_data[33]", "rx_rsp_data[34]", "rx_rsp_data[35]", "rx_rsp_data[36]", "rx_rsp_data[37]", "rx_rsp_data[38]", "rx_rsp_data[39]", "rx_rsp_data[40]", "rx_rsp_data[41]", "rx_rsp_data[42]", "rx_rsp_data[43]"]
reason = "bits 43:33 of a reply are reserved and 0"

[[allow]]
what = "constant_output"
names = ["rx_rsp_data[61]", "rx_rsp_data[62]", "rx_rsp_data[63]"]
reason = "a reply's type is 4 or 5, so its bits 63:61 are always 0, 1, 0"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_timer.toggle_q"]
reason = "the timer toggle enters the core clock only through u_timer.u_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "timer_rst_n"]
reason = "each reset is released through its own two-flop synchronizer"
