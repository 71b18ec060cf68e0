# Valencia-PFA sign-off configuration
include = ["signoff/valencia_pfa.limits.toml", "signoff/valencia_pfa.sources.toml"]
design = "design.json"

# The timing audit of the routed block (138,000 cells, 2,948 ports) was still writing its report when it
# reached the 60-minute limit of patience 3 in run 16, so every time-out is raised eightfold
patience = 8

[files]
synth = "build/flow/synth/valencia_pfa.v"
def = "build/flow/final/valencia_pfa.def"
gds = "build/flow/final/valencia_pfa.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros with own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains are stitched after global placement"

[power]
mode = "func"
workload = "test=workload,seed=1"

# The parent's M7 feed points (power.sources) come from the final layout, by make power-sources
[[rebuilt]]
committed = "signoff/valencia_pfa.sources.toml"
built = "build/flow/final/power_sources.toml"

# Seven-metal copy of the kit, made by make kit
[platform]
lef = ["build/kit/asap7/lef/asap7_tech_1x_201209.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
       "build/kit/asap7/lef/fakeram_256x64.lef",
       "build/kit/asap7/lef/fakeram7_128x64.lef",
       "build/kit/asap7/lef/fakeram7_64x256.lef"]
gds = ["build/kit/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "build/kit/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
       "build/kit/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"]
