include = "signoff/me_engine.limits.toml"
design = "designs/me_engine.json"

[files]
synth = "build/me_engine/synth.v"
def = "build/me_engine/final.def"
gds = "build/me_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/me_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/me_engine.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.sv"]

# Port budgets from the top's timing

[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["asg_cmd_valid", "asg_cmd_data*", "asg_pix_valid", "asg_pix_data*", "req_ready", "res_ready", "cfg_invalidate"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["fill_valid", "fill_tag*", "fill_beat*", "fill_data*"]
input_ns = [0.0, 0.53]

[[timing.port]]
name = ["asg_cmd_ready", "asg_pix_ready", "stat_*"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["fill_ready"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
