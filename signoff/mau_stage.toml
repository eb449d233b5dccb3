# Stage partition: implementation
include = "signoff/mau_stage.limits.toml"
design = "designs/mau_stage.json"

[files]
synth = "build/mau_stage/synth.v"
def = "build/mau_stage/final.def"
gds = "build/mau_stage/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mau_stage.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/mau_stage.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Stage port budgets: 60% of the period outside each port for setup, and
# inputs that change 14 ps after the stage's mean clock at the earliest, the
# boundary hold budget of the stage's constraints
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.014, 0.5658]
output_ns = [0.0, 0.5658]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.014, 2.4]
output_ns = [0.0, 2.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
