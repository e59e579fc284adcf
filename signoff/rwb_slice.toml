# Onida-RWB slice: the implementation's side of sign-off
include = "signoff/rwb_slice.limits.toml"
design = "designs/rwb_slice.json"

[files]
synth = "build/flow/rwb_slice/1_synth.v"
odb = "build/backend/rwb_slice/final.odb"
gds = "build/backend/rwb_slice/final.gds"

# Port budgets: every slice port is registered on both sides, and the top's wire
# between the two registers gets 0.6 ns of the cycle, leaving 0.4 ns inside.
# Scan ports take the top's 45% plus the spine wire, so 60% lies outside.
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the rest of the engine around the slice in the top's bench
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/rwb_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/rwb_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rwb_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/rwb_slice.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock branches"
