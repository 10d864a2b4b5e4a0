include = ["signoff/tmu.limits.toml", "signoff/feed_points.toml"]
name = "tmu-revc"
design = "designs/tmu-revc.json"

[vars]
build = "build"

# the metal-only change of revision C, on revision B's routed database
[files]
synth = "$build/revc/synth/tmu.v"
def = "$build/revc/flow/6_final.def"
gds = "$build/revc/flow/6_final.gds"

# cells, their places and fill stay as routed in revision B, and so do ports, pins, pin order, outline and the clock
# tree; the new nets and branches route on M2 and M3, and the changed nets' old wires are cut back or routed again on
# M1 to M5 alone, so M6 to M9 and V5 to V9 are left alone
[frozen]
start = "$build/revb/flow/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]

# a metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/tmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tmu_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["hdr_data[110]", "hdr_data[111]", "hdr_data[112]", "hdr_data[113]", "hdr_data[114]", "hdr_data[115]", "hdr_data[116]", "hdr_data[117]", "hdr_data[118]", "hdr_data[119]", "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]", "hdr_data[124]", "hdr_data[125]", "hdr_data[126]", "hdr_data[127]", "cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "reserved fields of the header and command beats, which the interface specification says are ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "the block reset is asynchronous at the pin and enters only the two-flop synchroniser, in both modes since scan_en is timed free in scan shift"

# scan shift: the north ports and the scan ports get the same 2 ns budget at 10 ns,
# so that no port is left unconstrained in that mode
[[timing.port]]
name = "hdr_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "pld_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "crd_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "cpl_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "dlv_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
