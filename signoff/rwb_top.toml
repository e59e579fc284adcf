# Onida-RWB top level: the implementation's side of sign-off
include = ["signoff/rwb_top.limits.toml", "signoff/rwb_top.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/rwb_top/1_synth.v"
odb = "build/backend/rwb_top/final.odb"
gds = "build/backend/rwb_top/final.gds"

[[macro]]
name = "rwb_slice"
lef = "build/backend/rwb_slice/views/rwb_slice.lef"
gds = "build/backend/rwb_slice/final.gds"
lib = { slow = "build/backend/rwb_slice/views/rwb_slice_SS.lib", typical = "build/backend/rwb_slice/views/rwb_slice_TT.lib", fast = "build/backend/rwb_slice/views/rwb_slice_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/rwb_top.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/rwb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rwb_top.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/rwb_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock branches"
