# Global route, with repair on its parasitics
source flow/setup.tcl
set ::clock_tree_built 1
read_design $build/5_cts.odb
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports test_mode]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set reports $build/reports

proc stage_time {name start} {
  puts [format "time %s: %d s" $name [expr {[clock seconds] - $start}]]
}

# Ties
# Synthesis leaves one tie-high cell for every constant input, a net of 769 pins across
# the die (mostly the register files' write masks) with a slew of 3 ns, so each load gets
# a tie cell of its own beside it.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  set tie_cell [lindex [get_lib_cells */[lindex [split $tie /] 0]] 0]
  repair_tie_fanout -separation 1 [get_name [get_property $tie_cell library]]/$tie
}
detailed_placement

# Global route
set start [clock seconds]
pin_access
global_route -congestion_report_file $reports/6_route_congestion.rpt -verbose
stage_time global_route $start

# Repair on global-route parasitics
# Routed wires are longer than this estimate. Flow run 6 lost 9.7 ps of hold at SS and
# broke the slew limit on one wide net after detailed routing, so slew and capacitance
# keep 20% and hold keeps 10 ps here, and the repair stage after routing has little left
# to buffer. Hold repair is bounded, because a hold miss that buffers cannot mend comes
# from the clock arrivals and belongs to the tree stage.
set start [clock seconds]
estimate_parasitics -global_routing
# Fanout: two nets broke the 320 ps slew limit once routed in flow run 10, where this
# estimate had read them at 208 and 236 ps: net2943, 103 loads behind a BUFx10, routed as
# 145 um of M2 to M5 with 414 vias and reached 428 ps, and net3206, 61 loads. The estimate
# misses the via stacks of a net with many loads, so each net keeps to 32 loads here.
set_max_fanout 32 [current_design]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100

# The kit's hold cells fall under the *xp* pattern. They are freed by name for hold
# repair only, since repair_design took HB1xp67 as a slew repeater (flow run 7).
#
# The margin comes from the measured spread of this estimate against the routed
# extraction (runs/hold_correlation_run13.rst): hold at FF fell by 10.6 ps at worst and
# 7.5 ps at the 1st percentile over the 3,829 endpoints within 20 ps of the margin in
# flow run 13, and by 7.3 ps at worst at SRAM inputs. A hold buffer after detailed
# routing costs a second detailed route of every signal net, so the margin is the worst
# loss and 1.4 ps more, 12 ps, for every class. SRAM inputs lost up to 16.3 ps in flow
# run 9, on an earlier clock tree, and had 6 ps more through a hold uncertainty on their
# clock pins until flow run 18; run 13's spread does not ask for it.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 12 -max_buffer_percent 8
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_route_congestion_repair.rpt
stage_time repair $start

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
write_db $build/6_1_global_route.odb
