# Detailed route on M2 to M7 from the global route, and the antenna check
source flow/setup.tcl
set ::clock_tree_built 1
read_design $build/6_1_global_route.odb
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports test_mode]
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $build/reports

# The router runs on more threads than the other stages, fixed as well, since it takes
# most of the flow's time and nothing else runs beside it.
set_thread_count $::env(ROUTE_THREADS)
set start [clock seconds]
detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter 64 -verbose 1
puts [format "time detailed_route: %d s" [expr {[clock seconds] - $start}]]

# The kit has no antenna rules, so this only confirms that nothing is flagged.
check_antennas -report_file $reports/6_route_antenna.rpt

write_db $build/6_route.odb
