# Sign-off of tess_out, refresh revision at 1.04 GHz after the timing ECO rounds
include = "signoff/tess_out.limits.toml"
name = "tess_out-eco"
design = "design.json"
# The flat block has 66,000 cells, so every tool gets four times its usual time
patience = 4

# The last round by default; -D round=roundN signs off one round
[vars]
round = "last"

[files]
synth = "build/tess_out/synth.v"
odb = "build/tess_out_eco/$round/final.odb"
gds = "build/tess_out_eco/$round/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tess_out_func.sdc", "eco/tess_out_func_eco.sdc"]
vars = { PERIOD_PS = "962" }

# Power and IR drop are judged at the refresh revision's clock, so the workload run gets
# its period.
[power]
workload = "test=workload +period_ns=0.962"

[[mode]]
name = "shift"
sdc = ["constraints/tess_out_shift.sdc"]

# Core clock, functional mode: 1.04 GHz, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.962
uncertainty_ns = [0.008, 0.0289]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan swaps every flop for a scan flop and placement stitches the sixteen chains by location"

# Rounds may size cells, swap threshold voltages and add buffers, and move only those
[frozen]
start = "build/tess_out/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# The AXI4-Lite port answers every access with OKAY (Interface of tess_out, Registers), so
# both response codes are constant zero.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite access completes with the OKAY response, as the interface specifies"

# Registers are 32-bit words at word addresses, and address bits 1:0 are ignored
# (Interface of tess_out, Registers); no register depends on the protection bits.
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "registers are word aligned and the block grants every protection level, so these bits select nothing"
