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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are decoded on apb_paddr[11:2], and apb_paddr[1:0] is ignored (interface, APB)"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ctrl.u_core_reset.stage"]
modes = ["func", "bist"]
reason = "rst_n asserts the core reset chain at once and is released through its two flops of clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ctrl.u_core_reset.count", "u_ctrl.u_core_reset.released"]
modes = ["func", "bist"]
reason = "rst_n clears the core reset's hold count and its release flop at once; both leave reset with a low D, because the count starts only after the two-flop chain has released"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_axi_port_reset.rst_n", "u_axi_port_reset.unit_seen", "u_pixel_port_reset.rst_n", "u_pixel_port_reset.unit_seen"]
modes = ["func", "bist"]
reason = "rst_n clears the pixel and AXI port flops at once, so that no port takes a transfer while the logic behind it is in reset; a port flop leaves reset with a low D and opens only after its unit_seen flop has recorded the unit's registered reset low, and unit_seen, which can leave reset while that reset is already low, loads 1 again on the next edge, as the core reset stays low for 64 more cycles"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in scan the tester drives the reset pin straight through the reset chains' test bypass, as it drives every other pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_bist.done_core", "u_ctrl.u_bist.u_dst.ack", "u_ctrl.u_bist.u_src.req", "u_ctrl.u_start.u_dst.ack", "u_ctrl.u_start.u_src.req", "u_ctrl.u_status.u_dst.ack", "u_ctrl.u_status.u_src.req"]
gated_by = ["u_ctrl.u_core_reset.released"]
reason = "request and acknowledge levels of the start, status and BIST handshakes, and the BIST done level, each into a two-flop synchroniser; the clk-side synchronisers are cleared by the core reset, which leaves the hold count's flop (released) on clk and is listed in gated_by"

[[crossing]]
scheme = "qualified"
modes = ["func", "bist"]
from = ["u_ctrl.u_regs.width", "u_ctrl.u_regs.height", "u_ctrl.u_regs.rotation", "u_ctrl.u_regs.out_base", "u_ctrl.u_regs.out_pitch", "u_ctrl.u_regs.hdr_base", "u_ctrl.u_regs.hdr_pitch", "u_ctrl.u_regs.delta_en"]
reason = "frame registers, held by the APB side while the start request is in flight and loaded into the core's shadows on the synchronised request"

[[crossing]]
scheme = "qualified"
modes = ["func", "bist"]
from = ["u_ctrl.u_status.status_core_reset", "u_ctrl.u_status.status_counts", "u_ctrl.u_status.status_busy"]
reason = "status words, held on the core side while the status request is in flight and loaded on the APB side on the synchronised request"

[[crossing]]
scheme = "qualified"
modes = ["func", "bist"]
from = ["u_ctrl.u_bist.fail_core"]
reason = "BIST fail bits, static once done is set, loaded into the TAP's capture register after done has passed its synchroniser"

[[crossing]]
scheme = "other"
from = ["u_ctrl.u_status.*", "u_ctrl.u_bist.fail_core"]
modes = ["shift", "capture"]
reason = "in test mode the APB-side and TAP-side registers behind the status and BIST crossings take values made from pattern data, which no scan flop captures, and their own resets (apb_presetn, tap_trst_n) clear them before functional use; the start crossing's staging set holds its scanned value (specification, Test, Modes)"
