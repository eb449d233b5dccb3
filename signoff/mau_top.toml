# Block top level: implementation
include = "signoff/mau_top.limits.toml"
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

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "tv_monitor"
lef = "views/tv_monitor.lef"
lib = { slow = "views/tv_monitor_ss.lib", typical = "views/tv_monitor_tt.lib", fast = "views/tv_monitor_ff.lib" }
model = ["models/tv_monitor.sv"]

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
