# Jaipur-SFG sign-off limits from the specification

kind = "block"
kit = "asap7"

# Planned at about 50,000 cells, with room for synthesis settings. The frozen
# RTL synthesizes to about 67,000 with its tracker depth at the smallest that
# the completion latency allows.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power assumed for IR analysis
[power]
macro_mw.fakeram_256x128 = 4.0

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Clock pins
[[timing.port]]
name = "*_clk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"

# DCOH interfaces on the south edge
[[timing.port]]
name = "req_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rsp_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "cmd_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "cmp_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Register ring on the north edge
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_ns = [0.0, 4.5]
load_ff = 10.0

# Scan on the north edge
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Throughput and latency from the testbench
[[goal]]
figure = "bench_spread_per_cycle"
min = 1.0

[[goal]]
figure = "bench_alloc30_per_cycle"
min = 0.9

[[goal]]
figure = "bench_max_latency_cycles"
max = 7

# Outline fixed at RTL freeze: 53% utilization of cells and SRAMs at 1.6:1,
# die 322.272 x 203.040 um
[[goal]]
figure = "die_area_um2"
max = 65435
