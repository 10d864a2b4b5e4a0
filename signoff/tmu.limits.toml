# Tiber-TMU, one flat block: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                  # planned logic cells, "about 50,000"

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "M7"               # signal and clock nets on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x128 = 5.0 # each SRAM at full activity, an estimate

# core clock, 937.5 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.06667
uncertainty_ns = [0.008, 0.032]

# scan shift, 100 MHz on the same port
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# north interfaces, each budget on the interface's inputs and outputs alike
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "pld_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "crd_*"
modes = ["func"]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "dlv_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# south ports in both modes, and the north ports in scan shift: driver and load only
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# figures printed by the testbench's workload run at the functional period
[[goal]]
figure = "bench_match_mops"              # one match every two cycles, 468.75 M/s
min = 468.7

[[goal]]
figure = "bench_payload_gbps"            # one 512-bit beat a cycle in and out, 480 Gb/s
min = 479.9

[[goal]]
figure = "bench_header_latency_cycles"   # header accepted to completion valid, no contention
max = 8

# outline at RTL freeze: cells and macros of the frozen netlist at 46% of the core, 1.8:1
[[goal]]
figure = "die_area_um2"                  # die 325.57 x 181.71 um, core 323.41 x 179.55 um
max = 59160
