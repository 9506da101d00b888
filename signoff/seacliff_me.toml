include = "signoff/seacliff_me.limits.toml"
design = "designs/seacliff_me.json"
patience = 4

[files]
synth = "build/seacliff_me/synth.v"
def = "build/seacliff_me/placed.def"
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
