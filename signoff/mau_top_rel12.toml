# Block top level after the read-back ECO
include = ["signoff/mau_top.limits.toml", "signoff/mau_top.power.toml"]
name = "mau_top-eco"
design = "build/eco/src/design.json"
patience = 3

[files]
synth = "build/eco/mau_top/synth.v"
def = "build/eco/mau_top/final.def"
gds = "build/eco/mau_top/final.gds"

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
model = ["build/eco/src/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "tv_monitor"
lef = "views/tv_monitor.lef"
lib = { slow = "views/tv_monitor_ss.lib", typical = "views/tv_monitor_tt.lib", fast = "views/tv_monitor_ff.lib" }
model = ["build/eco/src/tb/tv_monitor_env.sv", "build/eco/src/models/tv_monitor.sv"]

[[macro]]
name = "mau_stage"
lef = "build/eco/mau_stage/abstract/mau_stage.lef"
report = "build/signoff/mau_stage-eco/report.json"
gds = "build/eco/mau_stage/final.gds"
lib = { slow = "build/eco/mau_stage/abstract/mau_stage_SS.lib", typical = "build/eco/mau_stage/abstract/mau_stage_TT.lib", fast = "build/eco/mau_stage/abstract/mau_stage_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties the top's scan_out bits low"

# The block's views of release 1.1, written by make handoff-eco
[[rebuilt]]
committed = "views/1.1/mau_top.lef"
built = "build/eco/handoff/mau_top.lef"

[[rebuilt]]
committed = "views/1.1/mau_top_*.lib"
built = "build/eco/handoff/mau_top_*.lib"

# The released routed layout, which the ECO changes in place
# The removed cells drove only the replaced cones (flow/eco/patch.tcl lists
# them in reports/11_patch/removed.txt).
[frozen]
start = "build/mau_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_12523_",
  "_12522_",
  "load_slew14253",
  "_12520_",
  "_12519_",
  "_12518_",
  "load_slew10841",
  "_12517_",
  "_11595_",
  "_11587_"
]
reason = "the listed cells drove only the cones that the ECO replaced, and the ECO sweeps them"

# ECO targets: the cells that the ECO adds stay within 1.5 times the 14 cells
# that it copies from the patched synthesis, and no start cell moves
[[goal]]
figure = "cells_added"
max = 21

[[goal]]
figure = "cells_moved"
max = 0
