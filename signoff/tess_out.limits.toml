# Tessellator output stage, base revision at 1.00 GHz.
# Limits from the specification. Utilization, skew, insertion delay and the
# SLVT share are measured by the project's own scripts.

kind = "block"
kit = "asap7"
# Ceiling at twice the planned 48,000 cells, since synthesis settings alone
# move the count by half
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5

# Core clock, functional mode: 1.00 GHz, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Core clock, scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Patch input stream: 40% of the period outside the block
[[timing.port]]
name = "patch_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Batch output streams: 50% of the period outside the block
[[timing.port]]
name = "batch*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# AXI4-Lite: 45% of the AXI clock period (2 x 1.000 ns)
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# Control inputs and everything else in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Scan shift: 40% of the shift period on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Sustained factor-16 quad stream: under 128 cycles a patch at four lanes,
# scaling with the lane count (cycles x lanes under 512)
[[goal]]
figure = "quad16_cycles_x_lanes"
value = "bench_quad16_cycles * bench_lanes"
max = 511

# Outline at the 52% starting utilization of the frozen netlist: die 241.92 x 120.96 um,
# 2:1 with the long edge south (29,262.6 um2). The outline is frozen from the RTL freeze
# on, for the base and the refresh revision alike.
[[goal]]
figure = "die_area_um2"
max = 29300
