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

[[allow]]
what = "constant_output"
names = ["axi_awid*", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_awsize*", "axi_awburst*", "axi_awcache*", "axi_awprot*"]
reason = "fixed attributes of every burst: ID 0, one or two 32-byte beats, INCR, cache 0011, prot 0, and word-aligned addresses (interface, AXI write port)"

[[allow]]
what = "unread_input"
names = ["axi_bid*"]
reason = "every burst goes out with ID 0, so the response ID carries nothing (interface, AXI write port)"
