include = "signoff/skd.limits.toml"
design = "design.json"

[files]
synth = "build/synth/skd_top.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# line buffer memory
# The platform's model ORs each write into the stored word and starts as X, so
# the project's own model stands for the macro.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into 16 chains after the first global placement"

# port drivers and loads
[[timing.port]]
name = ["clk", "rst_n", "s_axis_*", "m_axis_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["ring_*", "scan_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
