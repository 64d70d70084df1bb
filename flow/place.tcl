# Placement: port buffers, timing-driven global placement, scan chains, repair, legalisation
source flow/setup.tcl
read_design $build/3_pdn.odb

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global placement
# The density leaves room for the cells that repair and the timing ECO will add.
set density 0.60
global_placement -timing_driven -routability_driven -density $density
source flow/macro_clock_gates.tcl

# Scan chains and port buffers
source flow/scan_stitch.tcl
buffer_ports
source flow/scan_enable_tree.tcl

# Electrical repair
estimate_parasitics -placement
repair_design

# Legalisation
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/4_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/4_place_hold.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_route -allow_congestion -verbose -congestion_report_file $reports/4_place_congestion.rpt

# Buffers added since the grid was built take their supplies from the same rules.
global_connect
write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
