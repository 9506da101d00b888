# The ECO writes the frozen check's exceptions for its own build beside the
# layout (frozen_except.toml), since the names of swept and moved cells change
# with every build of revision A.
include = ["signoff/me_engine.limits.toml", "$frozen_except"]
design = "build/revb/designs/me_engine_revb.json"

# Runs without a layout (CI's lock, design and bench) read no exceptions:
# -D frozen_except=signoff/revb_without_layout.toml
[vars]
frozen_except = "build/revb/me_engine/frozen_except.toml"

[files]
synth = "build/revb/me_engine/synth.v"
def = "build/revb/me_engine/final.def"
gds = "build/revb/me_engine/final.gds"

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

# Port budgets as for revision A

[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["asg_cmd_valid", "asg_cmd_data*", "asg_pix_valid", "asg_pix_data*", "req_ready", "res_ready", "cfg_invalidate"]
input_ns = [0.0, 0.73]

[[timing.port]]
name = ["fill_valid", "fill_tag*", "fill_beat*", "fill_data*"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["req_valid", "req_data*", "req_tag*", "res_valid", "res_data*"]
output_ns = [0.0, 0.58]

[[timing.port]]
name = ["asg_cmd_ready", "asg_pix_ready", "stat_*"]
output_ns = [0.0, 0.71]

[[timing.port]]
name = ["fill_ready"]
output_ns = [0.0, 0.88]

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

# Request bits 63:62 and 39:0 are 0 by the request format.
[[allow]]
what = "constant_output"
names = ["req_data[0]", "req_data[1]", "req_data[2]", "req_data[3]", "req_data[4]", "req_data[5]", "req_data[6]", "req_data[7]", "req_data[8]", "req_data[9]", "req_data[10]", "req_data[11]", "req_data[12]", "req_data[13]", "req_data[14]", "req_data[15]", "req_data[16]", "req_data[17]", "req_data[18]", "req_data[19]", "req_data[20]", "req_data[21]", "req_data[22]", "req_data[23]", "req_data[24]", "req_data[25]", "req_data[26]", "req_data[27]", "req_data[28]", "req_data[29]", "req_data[30]", "req_data[31]", "req_data[32]", "req_data[33]", "req_data[34]", "req_data[35]", "req_data[36]", "req_data[37]", "req_data[38]", "req_data[39]", "req_data[62]", "req_data[63]"]
reason = "the tile request format fixes these bits at 0"

# The engine only receives search commands, whose bits 10:0 are reserved.
[[allow]]
what = "unread_input"
names = ["asg_cmd_data[0]", "asg_cmd_data[1]", "asg_cmd_data[2]", "asg_cmd_data[3]", "asg_cmd_data[4]", "asg_cmd_data[5]", "asg_cmd_data[6]", "asg_cmd_data[7]", "asg_cmd_data[8]", "asg_cmd_data[9]", "asg_cmd_data[10]", "asg_cmd_data[62]", "asg_cmd_data[63]"]
reason = "the dispatcher sends the engine search commands only (kind bits 63:62 always 0), and bits 10:0 are reserved"

# Revision B is an ECO on revision A's final layout: outline, pins, the
# places of the cells that the change leaves alone, and the clock tree stay.
[frozen]
start = "build/me_engine/final.def"
keep = ["outline", "pins", "placement", "clock_tree"]

# At most 300 cells added or moved in the engine
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
