include = "signoff/seacliff_me.limits.toml"
design = "designs/seacliff_me.json"
patience = 4

[files]
synth = "build/seacliff_me/synth.v"
def = "build/seacliff_me/final.def"
gds = "build/seacliff_me/final.gds"

# The kit's models OR a write into the old word: these write plainly.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.sv"]

[[macro]]
name = "me_engine"
lef = "build/me_engine/views/me_engine.lef"
gds = "build/me_engine/final.gds"
lib = { slow = "build/me_engine/views/me_engine_SS.lib", typical = "build/me_engine/views/me_engine_TT.lib", fast = "build/me_engine/views/me_engine_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/seacliff_me.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seacliff_me.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and chained by location after placement"

# Crossings between ring_clk and core_clk, and asynchronous inputs

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cross_request", "u_config.cross_acknowledge", "u_config.core_running"]
reason = "the access request enters the core domain, and its acknowledge and the core's running state enter the ring domain, each through a two-flop me_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cross_register", "u_ring_node.cross_write", "u_ring_node.cross_write_data"]
reason = "the ring node holds register number, write flag and write data while its request is high, and the configuration registers take them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.cross_read_data", "u_config.cross_error"]
reason = "the configuration registers hold read data and error while their acknowledge is high, and the ring node takes them only behind the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.r1"]
modes = ["func"]
reason = "the asynchronous core reset enters me_reset_sync, whose first two flops take both edges into core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.r1"]
modes = ["func"]
reason = "the asynchronous ring reset enters me_reset_sync, whose first two flops take both edges into ring_clk"

[[crossing]]
scheme = "static"
from = [
  "u_engine*.req_data[0]", "u_engine*.req_data[1]", "u_engine*.req_data[2]", "u_engine*.req_data[3]", "u_engine*.req_data[4]", "u_engine*.req_data[5]",
  "u_engine*.req_data[6]", "u_engine*.req_data[7]", "u_engine*.req_data[8]", "u_engine*.req_data[9]", "u_engine*.req_data[10]", "u_engine*.req_data[11]",
  "u_engine*.req_data[12]", "u_engine*.req_data[13]", "u_engine*.req_data[14]", "u_engine*.req_data[15]", "u_engine*.req_data[16]", "u_engine*.req_data[17]",
  "u_engine*.req_data[18]", "u_engine*.req_data[19]", "u_engine*.req_data[20]", "u_engine*.req_data[21]", "u_engine*.req_data[22]", "u_engine*.req_data[23]",
  "u_engine*.req_data[24]", "u_engine*.req_data[25]", "u_engine*.req_data[26]", "u_engine*.req_data[27]", "u_engine*.req_data[28]", "u_engine*.req_data[29]",
  "u_engine*.req_data[30]", "u_engine*.req_data[31]", "u_engine*.req_data[32]", "u_engine*.req_data[33]", "u_engine*.req_data[34]", "u_engine*.req_data[35]",
  "u_engine*.req_data[36]", "u_engine*.req_data[37]", "u_engine*.req_data[38]", "u_engine*.req_data[39]", "u_engine*.req_data[62]", "u_engine*.req_data[63]",
]
reason = "bits 63:62 and 39:0 of a tile request are zero by format, and the engine drives them from tie cells, so its timing model gives them no clock"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_engine*.scan_in"]
modes = ["func"]
reason = "the engines take scan data only while scan_en is high, and functional mode holds it low"
