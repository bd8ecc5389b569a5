include = "signoff/hemstitch_rrs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/hemstitch_rrs/synth.v"
def = "build/hemstitch_rrs/final.def"
gds = "build/hemstitch_rrs/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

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
