# Block top level: implementation
include = ["signoff/mau_top.limits.toml", "signoff/mau_top.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/mau_top/synth.v"
def = "build/mau_top/final.def"
gds = "build/mau_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mau_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mau_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Vector ports keep their budgets in shift, scan ports get a quarter period in func
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 25]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin into the two-flop synchronizer u_reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_monitor/done"]
modes = ["func"]
reason = "done comes from the monitor's own oscillator"

[[allow]]
what = "unread_input"
names = ["in_flags[1]", "in_flags[8]", "in_flags[9]", "in_flags[10]", "in_flags[11]"]
reason = "pass arbitration clears resubmit (flag 1) and the four hit flags (8 to 11) of every vector that it sends to stage 1, so these inputs are never read"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "tv_monitor"
lef = "views/tv_monitor.lef"
lib = { slow = "views/tv_monitor_ss.lib", typical = "views/tv_monitor_tt.lib", fast = "views/tv_monitor_ff.lib" }
model = ["tb/tv_monitor_env.sv", "models/tv_monitor.sv"]

[[macro]]
name = "mau_stage"
lef = "build/mau_stage/abstract/mau_stage.lef"
gds = "build/mau_stage/final.gds"
lib = { slow = "build/mau_stage/abstract/mau_stage_SS.lib", typical = "build/mau_stage/abstract/mau_stage_TT.lib", fast = "build/mau_stage/abstract/mau_stage_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the top's scan_out bits low"

# Power of release 2.0 at TT on the workload, with every SRAM clock gated
# by its own enable (1.1: 301.5 mW)
[[goal]]
figure = "power_mw"
max = 290.0

# The block's views for the chip, written by make handoff
[[rebuilt]]
committed = "views/mau_top.lef"
built = "build/handoff/mau_top.lef"

[[rebuilt]]
committed = "views/mau_top_*.lib"
built = "build/handoff/mau_top_*.lib"
