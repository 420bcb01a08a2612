# Falcon-RPL sign-off limits

kind = "block"
kit = "asap7"

# size ceiling, twice the first 50,000-instance estimate; the corrected plan of about
# 66,000 stays well under it
cells = 100000

[limits]
ir_drop_pct = 2.5

# signals up to M7, M8 and M9 for power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power at full load
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0
macro_mw.fakeregfile_128x64 = 1.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ingress and copy list, west edge
[[timing.port]]
name = ["in_*", "cl_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# egress, east edge
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

# APB3, north edge
[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# test ports outside shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# every port in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads
[[timing.port]]
name = ["core_clk", "apb_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["out_*"]
load_ff = 8.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput in the workload run
[[goal]]
figure = "bench_sustained_cycles"
min = 10000

[[goal]]
figure = "egress_beats_per_cycle"
value = "bench_egress_beats / bench_sustained_cycles"
min = 1.0

[[goal]]
figure = "ingress_beats_per_cycle"
value = "bench_ingress_beats / bench_sustained_cycles"
min = 1.0

# outline fixed at RTL freeze: 264.60 x 179.28 um die from 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 47437
max = 47438
