# Functional mode of tess_out (times in ps, loads in fF)

# Core clock
set clock_period [expr {[info exists ::env(PERIOD_PS)] ? $::env(PERIOD_PS) : 1000.0}]
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clock_period}] [get_clocks clk]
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
# Scan shift and test mode stay off in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Patch input stream
set patch_budget [expr {0.40 * $clock_period}]
set patch_inputs [get_ports {patch_valid patch_data[*]}]
set_input_delay {*}$outside -max $patch_budget $patch_inputs
set_input_delay {*}$outside -min 0 $patch_inputs
set_output_delay {*}$outside -max $patch_budget [get_ports patch_ready]
set_output_delay {*}$outside -min 0 [get_ports patch_ready]

# Batch output streams
set batch_budget [expr {0.50 * $clock_period}]
set batch_inputs [get_ports {batch*_ready}]
set batch_outputs [get_ports {batch*_valid batch*_data[*] batch*_last}]
set_input_delay {*}$outside -max $batch_budget $batch_inputs
set_input_delay {*}$outside -min 0 $batch_inputs
set_output_delay {*}$outside -max $batch_budget $batch_outputs
set_output_delay {*}$outside -min 0 $batch_outputs

# AXI4-Lite port, 45% of the AXI clock period (two core periods)
set axi_budget [expr {0.45 * 2 * $clock_period}]
set axi_inputs [get_ports {s_axi_*} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_*} -filter "direction == output"]
set_input_delay {*}$outside -max $axi_budget $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max $axi_budget $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# The AXI side runs on clk but moves only at edges where axi_aclken is high, which are
# the AXI clock's rising edges, so a transfer launched at one AXI edge is captured at the
# next, two core cycles later. The testbench asserts, with AXI driven from a real clk/2,
# that AXI inputs are sampled only at AXI rising edges (axi_aclken high).
set_multicycle_path 2 -setup -from $axi_inputs
# Hold of the AXI inputs stays at the launch edge.
set_multicycle_path 1 -hold -from $axi_inputs
# The same testbench assertion holds AXI outputs steady between AXI rising edges, so the
# master samples them at the next AXI edge, two core cycles after they change.
set_multicycle_path 2 -setup -to $axi_outputs
# Hold of the AXI outputs stays at the launch edge.
set_multicycle_path 1 -hold -to $axi_outputs

# Resets, clock enable and scan
set control_budget [expr {0.40 * $clock_period}]
set control_inputs [get_ports {rst_n axi_aclken scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $control_budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $control_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
