# Scan shift mode of tess_out at 100 MHz (times in ps, loads in fF)

# Core clock
set clock_period 10000.0
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock transition
# Every clock net, gated branches and SRAM clock pins included, is held to 100 ps at each
# corner. The macros' clock pins are characterised only up to 227 ps.
set_max_transition -clock_path 100 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register-file views are characterised at the typical corner only,
# so their delays get twice the derate of the standard cells at every corner.
set typical_only [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Test controls
# Every flop shifts and every clock gate is held open while the chains are loaded.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port, 40% of the shift period
set port_budget [expr {0.40 * $clock_period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
